# Cluster top flow targets

MIN_CLK_ROUTING_LAYER ?= M5

TOP_THREADS := 4
# Detailed routing runs alone on the machine, at a fixed thread count
TOP_ROUTE_THREADS := 12
TOP_ROWS_HALO_Y := $(shell sed -n 's/^export MACRO_ROWS_HALO_Y = //p' flow/top/config.mk)
TOP_WORK = build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/ahc_cluster/base
TOP_REPORTS = $(TOP_WORK)/reports

# Keep DFFHQx4 out of synthesis, because it has no scan twin. The platform
# sets DONT_USE_CELLS itself, so the list is given on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  $(if $(TOP_SLICE_LEF),TOP_SLICE_LEF=$(TOP_SLICE_LEF)) $(if $(TOP_SLICE_LIB),TOP_SLICE_LIB=$(TOP_SLICE_LIB)) \
  $(if $(TOP_SLICE_GDS),TOP_SLICE_GDS=$(TOP_SLICE_GDS)) \
  $(if $(TOP_VERILOG),TOP_VERILOG="$(TOP_VERILOG)")

TOP_OPENROAD = openroad -no_init -threads $(TOP_THREADS) -exit

.PHONY: top-synth top-floorplan top-place top-report top-route-trial top-restart top-clean-place top-clean-floorplan \
  top-slice-views top-cts top-clock-report top-trunk-trial top-trunk-report top-grt top-route top-route-eco top-eco top-eco-route top-eco-channels top-eco-clock-split top-eco-hold top-eco-balance top-eco-final-hold top-eco-flat-setup top-eco-flat-setup-selftest top-final top-final-report top-connect top-gds top-layout-picture top-layout-view top-route-north

# Copy the slice abstract with its obstructions clipped to the outline and
# without its M6 obstructions, which flow/top/keepouts.tcl replaces
# Synthesis runs without it until the slice's views exist.
TOP_ABSTRACT = $(or $(TOP_SLICE_LEF),build/slice/ahc_slice.lef)
$(TOP_WORK)/ahc_slice.lef: $(TOP_ABSTRACT) flow/top/slice_lef.tcl
	mkdir -p $(TOP_WORK)
	tclsh flow/top/slice_lef.tcl $(TOP_ABSTRACT) $@ M6

# Synthesize with the slices as black boxes
top-synth: $(if $(wildcard $(TOP_ABSTRACT)),$(TOP_WORK)/ahc_slice.lef)
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

# Floorplan, slices, pins, power grid and scan flops
top-floorplan: top-synth
	$(TOP_FLOW) floorplan

# Global and detailed placement with scan stitching and timing repair
# The stock clock-tree step reads 3_place.odb, the copy made before the
# repair, so the repaired database takes its place.
top-place: top-floorplan
	$(TOP_FLOW) place
	$(TOP_FLOW) place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_WORK)/placed.odb

# Placed timing at the slow corner, cell counts and the placement picture
TOP_STAGE ?= 3_6_place_repair_timing
top-report:
	mkdir -p $(TOP_REPORTS)
	set -o pipefail; env $(TOP_REPORT_ENV) TOP_STAGE=$(TOP_STAGE) $(TOP_OPENROAD) flow/top/report.tcl 2>&1 | tee $(TOP_REPORTS)/placed.log
	$(or $(PYTHON_EXE),python3) flow/slice/picture.py $(TOP_REPORTS)/placement_$(TOP_STAGE).txt $(TOP_REPORTS)/placement_$(TOP_STAGE).png

# Trial global route with the congestion map of the spine
top-route-trial:
	mkdir -p $(TOP_REPORTS)
	set -o pipefail; env $(TOP_REPORT_ENV) $(TOP_OPENROAD) flow/top/route_trial.tcl 2>&1 | tee $(TOP_REPORTS)/route_trial.log

# Clock trunk, trees below the taps and repair, from the placed database
top-cts:
	$(TOP_FLOW) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/cts.odb
	$(MAKE) --no-print-directory top-clock-report

# Insertion and skew at every corner
top-clock-report:
	mkdir -p $(TOP_REPORTS)
	set -o pipefail; for corner in slow typical fast; do \
	  env $(TOP_REPORT_ENV) TOP_CORNER=$$corner $(TOP_OPENROAD) flow/top/clock_report.tcl || exit 1; \
	done 2>&1 | tee $(TOP_REPORTS)/clock.log

# Trunk alone on a placed database: built, routed and extracted
# The trial routes only the trunk nets, so their wires see no signal
# neighbours. TOP_TRIAL_INPUT defaults to the placed database.
TOP_TRIAL_INPUT ?= $(TOP_WORK)/placed.odb
TOP_TRIAL_BUILD ?= 1
TOP_TRIAL = $(TOP_WORK)/trunk_trial
top-trunk-trial:
	mkdir -p $(TOP_TRIAL)
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) $(foreach name,TOP_TRUNK_BUFFER TOP_TRUNK_STEP TOP_TRUNK_SPACING CTS_BUF_LIST TOP_CTS_ARGS,$(name)="$(shell sed -n 's/^export $(name) = //p' flow/top/config.mk)") \
	  TOP_TRIAL_INPUT=$(TOP_TRIAL_INPUT) TOP_TRIAL_BUILD=$(TOP_TRIAL_BUILD) TOP_TRIAL_GUIDES=1 \
	  TOP_TRIAL_OUTPUT=$(TOP_TRIAL)/trunk.odb TOP_TRIAL_DRC=$(TOP_TRIAL)/trunk_drc.rpt \
	  $(TOP_OPENROAD) flow/top/trunk_trial.tcl 2>&1 | tee $(TOP_TRIAL)/trial.log
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_INPUT=$(TOP_TRIAL)/trunk.odb \
	  EXTRACT_OUTPUT=$(TOP_TRIAL)/trunk.spef $(TOP_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(TOP_TRIAL)/extract.log
	$(MAKE) --no-print-directory top-trunk-report TOP_TRUNK_ODB=$(TOP_TRIAL)/trunk.odb TOP_TRUNK_SPEF=$(TOP_TRIAL)/trunk.spef \
	  TOP_TRUNK_REPORT=$(TOP_TRIAL)/trunk.log

# Trunk stages at SS on a routed database and its parasitics
TOP_TRUNK_ODB ?= $(TOP_WORK)/repaired.odb
TOP_TRUNK_SPEF ?= $(TOP_REPORTS)/eco/routed.spef
TOP_TRUNK_REPORT ?= $(TOP_REPORTS)/trunk.log
top-trunk-report:
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_SDC=constraints/ahc_cluster.sdc \
	  TOP_SLICE_LIB=$(or $(TOP_SLICE_LIB),build/slice/ahc_slice_slow.lib) \
	  TOP_TRUNK_SHARE=$(shell sed -n 's/^export TOP_TRUNK_SHARE = //p' flow/top/config.mk) \
	  TOP_TRUNK_SLEW=$(shell sed -n 's/^export TOP_TRUNK_SLEW = //p' flow/top/config.mk) \
	  TOP_TRUNK_ODB=$(TOP_TRUNK_ODB) TOP_TRUNK_SPEF=$(TOP_TRUNK_SPEF) TOP_TRUNK_TABLE=$(basename $(TOP_TRUNK_REPORT)).csv \
	  $(TOP_OPENROAD) flow/top/trunk_report.tcl 2>&1 | tee $(TOP_TRUNK_REPORT)

# Global route and repair, from the clock tree database
top-grt:
	$(TOP_FLOW) do-5_1_grt

# Detailed route and fill cells, from the global route
top-route:
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/routed.odb

# Repair of the detailed router's last violations, from the routed database
top-route-eco:
	set -o pipefail; env MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	  TOP_ROUTED=$(TOP_WORK)/routed.odb TOP_ROUTE_DRC=$(TOP_WORK)/reports/asap7/ahc_cluster/base/5_route_drc.rpt \
	  TOP_ROUTE_ECO=$(TOP_RESULTS)/5_route.odb TOP_ROUTE_ECO_DRC=$(TOP_WORK)/reports/asap7/ahc_cluster/base/5_route_eco_drc.rpt \
	  $(TOP_OPENROAD) flow/top/route_eco.tcl 2>&1 | tee $(TOP_WORK)/route_eco.log
	cp $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/repaired.odb

# Sign-off ECO on the repaired database with the slice's routed views:
# supply connections, electrical, setup and hold repair in func and hold in
# shift, and the changed nets routed again
TOP_FILL_CELLS = $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

top-eco:
	mkdir -p $(TOP_REPORTS)/eco
	rm -f $(TOP_REPORTS)/eco/route_pins.txt
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_INPUT=$(TOP_WORK)/repaired.odb EXTRACT_VIA_RESISTANCE=0 \
	  EXTRACT_OUTPUT=$(TOP_REPORTS)/eco/routed.spef $(TOP_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(TOP_REPORTS)/eco/extract.log
	set -o pipefail; env $(TOP_BASE_ECO_ENV) TOP_ROUTED=$(TOP_WORK)/repaired.odb \
	  $(TOP_OPENROAD) flow/top/eco_shift.tcl 2>&1 | tee $(TOP_REPORTS)/eco/eco_shift.log
	set -o pipefail; env $(TOP_BASE_ECO_ENV) TOP_ECO_OUTPUT=$(TOP_REPORTS)/eco/global_route.odb \
	  $(TOP_OPENROAD) flow/top/eco.tcl 2>&1 | tee $(TOP_REPORTS)/eco/eco.log
	$(MAKE) --no-print-directory top-eco-route top-eco-channels top-eco-clock-split top-eco-hold top-eco-balance top-eco-final-hold top-eco-flat-setup

# Both ECO sessions: shift hold first, then func, each with one mode loaded
TOP_BASE_ECO_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) TOP_ECO_SPEF=$(TOP_REPORTS)/eco/routed.spef \
  TOP_ECO_SLICE_VIEWS=$(or $(TOP_ECO_SLICE_VIEWS),build/slice) TOP_SDC=constraints/ahc_cluster.sdc \
  TOP_ECO_REPORTS=$(TOP_REPORTS)/eco FILL_CELLS="$(TOP_FILL_CELLS)" ECO_DONT_USE="$(TOP_DONT_USE)" \
  TOP_ECO_SNAPSHOT=$(TOP_REPORTS)/eco/routed_snapshot.tcl TOP_ECO_SHIFT_OUTPUT=$(TOP_REPORTS)/eco/shift.odb

# Detailed route of the ECO, from its global route
top-eco-route:
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	  ECO_ROUTE_INPUT=$(TOP_REPORTS)/eco/global_route.odb ECO_ROUTE_OUTPUT=$(TOP_REPORTS)/eco/route_round1.odb \
	  ECO_ROUTE_DRC=$(TOP_REPORTS)/eco/route_drc.rpt ECO_ROUTE_LOG=$(TOP_REPORTS)/eco/route.log \
	  ECO_ROUTE_PINS=$(TOP_REPORTS)/eco/route_pins.txt \
	  flow/common/eco_route.sh openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit

# Port nets at the channel mouths routed again above M4, and their detailed route
top-eco-channels:
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	  TOP_CHANNELS_INPUT=$(TOP_REPORTS)/eco/route_round1.odb TOP_CHANNELS_OUTPUT=$(TOP_REPORTS)/eco/channels_grt.odb \
	  TOP_CHANNELS_REPORTS=$(TOP_REPORTS)/eco $(TOP_OPENROAD) flow/top/eco_channels.tcl 2>&1 | tee $(TOP_REPORTS)/eco/channels.log
	rm -f $(TOP_REPORTS)/eco/channels_route_pins.txt
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	  ECO_ROUTE_INPUT=$(TOP_REPORTS)/eco/channels_grt.odb ECO_ROUTE_OUTPUT=$(TOP_REPORTS)/eco/channels_route.odb \
	  ECO_ROUTE_DRC=$(TOP_REPORTS)/eco/channels_route_drc.rpt ECO_ROUTE_LOG=$(TOP_REPORTS)/eco/channels_route.log \
	  ECO_ROUTE_PINS=$(TOP_REPORTS)/eco/channels_route_pins.txt \
	  flow/common/eco_route.sh openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit

# Clock nets over 150 um split in two, register clock nets routed again on
# M4 to M7, and their detailed route
top-eco-clock-split:
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	  TOP_SPLIT_INPUT=$(TOP_REPORTS)/eco/channels_route.odb TOP_SPLIT_OUTPUT=$(TOP_REPORTS)/eco/clock_split_grt.odb \
	  FILL_CELLS="$(TOP_FILL_CELLS)" $(TOP_OPENROAD) flow/top/eco_clock_split.tcl 2>&1 | tee $(TOP_REPORTS)/eco/clock_split.log
	rm -f $(TOP_REPORTS)/eco/clock_split_route_pins.txt
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	  ECO_ROUTE_INPUT=$(TOP_REPORTS)/eco/clock_split_grt.odb ECO_ROUTE_OUTPUT=$(TOP_REPORTS)/eco/clock_split_route.odb \
	  ECO_ROUTE_DRC=$(TOP_REPORTS)/eco/clock_split_route_drc.rpt ECO_ROUTE_LOG=$(TOP_REPORTS)/eco/clock_split_route.log \
	  ECO_ROUTE_PINS=$(TOP_REPORTS)/eco/clock_split_route_pins.txt \
	  flow/common/eco_route.sh openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit

# Hold repaired again at the fast corner in func and then in shift, each mode
# in a session of its own, then slew at the slow corner, on the extracted
# final route, and their detailed route
top-eco-hold:
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_INPUT=$(TOP_REPORTS)/eco/clock_split_route.odb \
	  EXTRACT_OUTPUT=$(TOP_REPORTS)/eco/clock_split_route.spef $(TOP_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(TOP_REPORTS)/eco/hold_extract.log
	set -o pipefail; env $(TOP_BASE_ECO_ENV) TOP_HOLD_MODE=func TOP_HOLD_INPUT=$(TOP_REPORTS)/eco/clock_split_route.odb \
	  TOP_HOLD_SPEF=$(TOP_REPORTS)/eco/clock_split_route.spef TOP_HOLD_OUTPUT=$(TOP_REPORTS)/eco/hold_func.odb \
	  $(TOP_OPENROAD) flow/top/eco_hold.tcl 2>&1 | tee $(TOP_REPORTS)/eco/hold_func.log
	set -o pipefail; env $(TOP_BASE_ECO_ENV) TOP_HOLD_MODE=shift TOP_HOLD_INPUT=$(TOP_REPORTS)/eco/hold_func.odb \
	  TOP_HOLD_SPEF=$(TOP_REPORTS)/eco/clock_split_route.spef TOP_HOLD_OUTPUT=$(TOP_REPORTS)/eco/hold.odb \
	  $(TOP_OPENROAD) flow/top/eco_hold.tcl 2>&1 | tee $(TOP_REPORTS)/eco/hold.log
	set -o pipefail; env $(TOP_BASE_ECO_ENV) TOP_ELECTRICAL_INPUT=$(TOP_REPORTS)/eco/hold.odb \
	  TOP_HOLD_SPEF=$(TOP_REPORTS)/eco/clock_split_route.spef TOP_ELECTRICAL_OUTPUT=$(TOP_REPORTS)/eco/hold_grt.odb \
	  MACRO_ROWS_HALO_Y=$(TOP_ROWS_HALO_Y) $(TOP_OPENROAD) flow/top/eco_electrical.tcl 2>&1 | tee $(TOP_REPORTS)/eco/electrical.log
	rm -f $(TOP_REPORTS)/eco/hold_route_pins.txt
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	  ECO_ROUTE_INPUT=$(TOP_REPORTS)/eco/hold_grt.odb ECO_ROUTE_OUTPUT=$(TOP_REPORTS)/eco/hold_route.odb \
	  ECO_ROUTE_DRC=$(TOP_REPORTS)/eco/hold_route_drc.rpt ECO_ROUTE_LOG=$(TOP_REPORTS)/eco/hold_route.log \
	  ECO_ROUTE_PINS=$(TOP_REPORTS)/eco/hold_route_pins.txt \
	  flow/common/eco_route.sh openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit

# Early top registers delayed toward the slices' window, then hold
# in func and shift and slew again on its extracted route, and the detailed
# route
top-eco-balance:
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_INPUT=$(TOP_REPORTS)/eco/hold_route.odb \
	  EXTRACT_OUTPUT=$(TOP_REPORTS)/eco/hold_route.spef $(TOP_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(TOP_REPORTS)/eco/balance_extract.log
	set -o pipefail; env $(TOP_BASE_ECO_ENV) TOP_BALANCE_INPUT=$(TOP_REPORTS)/eco/hold_route.odb \
	  TOP_BALANCE_SPEF=$(TOP_REPORTS)/eco/hold_route.spef TOP_BALANCE_OUTPUT=$(TOP_REPORTS)/eco/balance.odb \
	  TOP_BALANCE_SLICE_CLOCK=$(SLICE_REPORTS)/clock_final.log \
	  $(TOP_OPENROAD) flow/top/eco_clock_balance.tcl 2>&1 | tee $(TOP_REPORTS)/eco/balance.log
	set -o pipefail; env $(TOP_BASE_ECO_ENV) TOP_HOLD_MODE=func TOP_HOLD_INPUT=$(TOP_REPORTS)/eco/balance.odb \
	  TOP_HOLD_SPEF=$(TOP_REPORTS)/eco/hold_route.spef TOP_HOLD_OUTPUT=$(TOP_REPORTS)/eco/balance_hold_func.odb \
	  TOP_ECO_REPORTS=$(TOP_REPORTS)/eco/balance $(TOP_OPENROAD) flow/top/eco_hold.tcl 2>&1 | tee $(TOP_REPORTS)/eco/balance_hold_func.log
	set -o pipefail; env $(TOP_BASE_ECO_ENV) TOP_HOLD_MODE=shift TOP_HOLD_INPUT=$(TOP_REPORTS)/eco/balance_hold_func.odb \
	  TOP_HOLD_SPEF=$(TOP_REPORTS)/eco/hold_route.spef TOP_HOLD_OUTPUT=$(TOP_REPORTS)/eco/balance_hold.odb \
	  TOP_ECO_REPORTS=$(TOP_REPORTS)/eco/balance $(TOP_OPENROAD) flow/top/eco_hold.tcl 2>&1 | tee $(TOP_REPORTS)/eco/balance_hold.log
	set -o pipefail; env $(TOP_BASE_ECO_ENV) TOP_ELECTRICAL_INPUT=$(TOP_REPORTS)/eco/balance_hold.odb \
	  TOP_HOLD_SPEF=$(TOP_REPORTS)/eco/hold_route.spef TOP_ELECTRICAL_OUTPUT=$(TOP_REPORTS)/eco/balance_grt.odb \
	  TOP_ECO_REPORTS=$(TOP_REPORTS)/eco/balance MACRO_ROWS_HALO_Y=$(TOP_ROWS_HALO_Y) \
	  $(TOP_OPENROAD) flow/top/eco_electrical.tcl 2>&1 | tee $(TOP_REPORTS)/eco/balance_electrical.log
	rm -f $(TOP_REPORTS)/eco/balance_route_pins.txt
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	  ECO_ROUTE_INPUT=$(TOP_REPORTS)/eco/balance_grt.odb ECO_ROUTE_OUTPUT=$(TOP_REPORTS)/eco/balance_route.odb \
	  ECO_ROUTE_DRC=$(TOP_REPORTS)/eco/balance_route_drc.rpt ECO_ROUTE_LOG=$(TOP_REPORTS)/eco/balance_route.log \
	  ECO_ROUTE_PINS=$(TOP_REPORTS)/eco/balance_route_pins.txt \
	  flow/common/eco_route.sh openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit

# Registers over 100 um from their clock driver moved to a copy of it, then
# hold in func and shift once more at the fast corner on the extracted route
# of the balance stage, with nothing after it but the route of the hold
# buffers, into the flow's routed database
# Sign-off read -1.0 ps of shift hold at FF on the balance stage's route,
# where its hold session had left +10.0 ps: the slew session and the new
# clock nets' wires came after that session's timing.
top-eco-final-hold:
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_INPUT=$(TOP_REPORTS)/eco/balance_route.odb \
	  EXTRACT_OUTPUT=$(TOP_REPORTS)/eco/balance_route.spef $(TOP_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(TOP_REPORTS)/eco/final_hold_extract.log
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) FILL_CELLS="$(TOP_FILL_CELLS)" \
	  TOP_FAR_INPUT=$(TOP_REPORTS)/eco/balance_route.odb TOP_FAR_OUTPUT=$(TOP_REPORTS)/eco/clock_far.odb \
	  $(TOP_OPENROAD) flow/top/eco_clock_far.tcl 2>&1 | tee $(TOP_REPORTS)/eco/clock_far.log
	set -o pipefail; env $(TOP_BASE_ECO_ENV) TOP_HOLD_MODE=func TOP_HOLD_INPUT=$(TOP_REPORTS)/eco/clock_far.odb \
	  TOP_HOLD_SPEF=$(TOP_REPORTS)/eco/balance_route.spef TOP_HOLD_OUTPUT=$(TOP_REPORTS)/eco/final_hold_func.odb \
	  TOP_ECO_REPORTS=$(TOP_REPORTS)/eco/final_hold $(TOP_OPENROAD) flow/top/eco_hold.tcl 2>&1 | tee $(TOP_REPORTS)/eco/final_hold_func.log
	set -o pipefail; env $(TOP_BASE_ECO_ENV) TOP_HOLD_MODE=shift TOP_HOLD_ROUTE=1 TOP_HOLD_INPUT=$(TOP_REPORTS)/eco/final_hold_func.odb \
	  TOP_HOLD_SPEF=$(TOP_REPORTS)/eco/balance_route.spef TOP_HOLD_OUTPUT=$(TOP_REPORTS)/eco/final_hold_grt.odb \
	  TOP_ECO_REPORTS=$(TOP_REPORTS)/eco/final_hold $(TOP_OPENROAD) flow/top/eco_hold.tcl 2>&1 | tee $(TOP_REPORTS)/eco/final_hold_shift.log
	rm -f $(TOP_REPORTS)/eco/final_hold_route_pins.txt
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	  ECO_ROUTE_INPUT=$(TOP_REPORTS)/eco/final_hold_grt.odb ECO_ROUTE_OUTPUT=$(TOP_REPORTS)/eco/final_hold_route.odb \
	  ECO_ROUTE_DRC=$(TOP_REPORTS)/eco/final_hold_route_drc.rpt ECO_ROUTE_LOG=$(TOP_REPORTS)/eco/final_hold_route.log \
	  ECO_ROUTE_PINS=$(TOP_REPORTS)/eco/final_hold_route_pins.txt \
	  flow/common/eco_route.sh openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit

# List the top cells on flat setup paths below 15 ps that have an SLVT twin
# Flat timing of both levels in func at SS, with the flow's extraction and
# netlist of the routed top and the slice's final netlist and parasitics.
# The list must come from the database being built: one written from
# another build names other cells, or the same names on other masters.
# $(1) routed database, $(2) constraints, $(3) list written, $(4) folder for
# the parasitics, netlist and logs
define top_flat_setup_list
	mkdir -p $(4)
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_INPUT=$(1) EXTRACT_OUTPUT=$(4)/flat_setup.spef \
	  $(TOP_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(4)/flat_setup_extract.log
	set -o pipefail; env NETLIST_INPUT=$(1) NETLIST_OUTPUT=$(4)/flat_setup.v $(TOP_OPENROAD) flow/common/netlist.tcl \
	  2>&1 | tee $(4)/flat_setup_netlist.log
	set -o pipefail; ulimit -v 32000000; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TARGET_MODE=func TARGET_CORNER=slow \
	  TARGET_SWAP_MARGIN_PS=15 TARGET_SWAP_LIST=$(3) TARGET_SDC=$(2) \
	  TARGET_TOP_NETLIST=$(4)/flat_setup.v TARGET_TOP_SPEF=$(4)/flat_setup.spef \
	  TARGET_SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v TARGET_SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  sta -no_init -threads $(TOP_THREADS) -exit scripts/targets/flat_setup_cells.tcl 2>&1 | tee $(4)/flat_setup_cells.log
endef

# Top cells on the flat setup paths moved to SLVT, into the routed database
# The SLVT twins keep each cell's outline and pins, so no net is routed
# again. flow/top/flat_setup_base.txt is the list that top-6 took, kept as
# its record.
TOP_FLAT_SETUP_LIST = $(TOP_REPORTS)/eco/flat_setup/flat_setup_cells.txt
TOP_SWAP_LISTS ?= $(TOP_FLAT_SETUP_LIST)
top-eco-flat-setup:
	$(call top_flat_setup_list,$(TOP_REPORTS)/eco/final_hold_route.odb,constraints/ahc_cluster.sdc,$(TOP_FLAT_SETUP_LIST),$(TOP_REPORTS)/eco/flat_setup)
	set -o pipefail; env TOP_SWAP_INPUT=$(TOP_REPORTS)/eco/final_hold_route.odb TOP_SWAP_OUTPUT=$(TOP_RESULTS)/5_route.odb \
	  TOP_SWAP_LISTS="$(TOP_SWAP_LISTS)" $(TOP_OPENROAD) flow/top/eco_vt_swap.tcl 2>&1 | tee $(TOP_REPORTS)/eco/flat_setup.log

# The swap stage on a list that names a cell with another master must stop
top-eco-flat-setup-selftest:
	mkdir -p $(TOP_REPORTS)/eco/selftest
	set -o pipefail; env SWAP_CASE_INPUT=$(TOP_REPORTS)/eco/final_hold_route.odb SWAP_CASE_OUTPUT=$(TOP_REPORTS)/eco/selftest/wrong_master.txt \
	  $(TOP_OPENROAD) tests/cases/eco/vt_swap_wrong_master.tcl | tee $(TOP_REPORTS)/eco/selftest/case.log
	if env TOP_SWAP_INPUT=$(TOP_REPORTS)/eco/final_hold_route.odb TOP_SWAP_OUTPUT=$(TOP_REPORTS)/eco/selftest/swap.odb \
	  TOP_SWAP_LISTS=$(TOP_REPORTS)/eco/selftest/wrong_master.txt $(TOP_OPENROAD) flow/top/eco_vt_swap.tcl \
	  > $(TOP_REPORTS)/eco/selftest/swap.log 2>&1; then echo "SELFTEST FAIL eco_vt_swap: passed on a wrong master"; exit 1; fi
	grep -q ' is BUFx5_ASAP7_75t_L, not BUFx3_ASAP7_75t_L' $(TOP_REPORTS)/eco/selftest/swap.log
	@echo "SELFTEST PASS eco_vt_swap: stopped on a cell with another master"

# Final report and the GDS merged with the slice's, from the routed database
# The final report does not need the slice's GDS, so it can run first.
top-final: top-final-report top-connect top-gds

# Supply connections of cells added after the grid, in the final database
top-connect:
	env TOP_CONNECT_ODB=$(TOP_RESULTS)/6_final.odb $(TOP_OPENROAD) flow/top/connect.tcl

top-final-report:
	$(TOP_FLOW) do-finish

top-gds:
	test -f $(or $(TOP_SLICE_GDS),build/slice/ahc_slice.gds)
	$(TOP_FLOW) do-gds

# Picture of the final database: cells, slices, M9 straps and the clock trunk
top-layout-view:
	mkdir -p $(TOP_REPORTS)
	env TOP_PICTURE_ODB=$(TOP_RESULTS)/6_final.odb TOP_PICTURE_BOXES=$(TOP_REPORTS)/layout_view_boxes.txt \
	  openroad -python -no_init -exit flow/top/picture_boxes.py
	$(or $(PYTHON_EXE),python3) flow/top/picture.py $(TOP_REPORTS)/layout_view_boxes.txt $(TOP_REPORTS)/layout_view.png

# Picture of the merged final layout
top-layout-picture:
	mkdir -p $(TOP_REPORTS)
	$(or $(PYTHON_EXE),python3) flow/top/layout_picture.py $(TOP_RESULTS)/6_final.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(TOP_REPORTS)/layout_6_final.png

# Trial global route with the memory-side bus on the north edge, as the ECO
# revision moves it, in a folder of its own
top-route-north:
	mkdir -p $(TOP_NORTH_WORK)
	set -o pipefail; env $(TOP_REPORT_ENV) TOP_REPORTS=$(TOP_NORTH_WORK) $(TOP_OPENROAD) flow/top/route_north.tcl 2>&1 | tee $(TOP_NORTH_WORK)/route_north.log

# Interim slice views from an earlier slice build, until the slice's own exist
top-slice-views:
	env TOP_VIEWS_LEF=$(TOP_VIEWS)/ahc_slice.lef TOP_VIEWS_FLOORPLAN=$(TOP_VIEWS_FLOORPLAN) \
	  $(TOP_OPENROAD) flow/top/slice_abstract.tcl
	for corner in SS TT FF; do \
	  env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_VIEWS=$(TOP_VIEWS) TOP_VIEWS_CORNER=$$corner \
	    TOP_VIEWS_DATABASE=$(TOP_VIEWS_DATABASE) $(TOP_OPENROAD) flow/top/slice_timing.tcl || exit 1; \
	done

# Restart from a saved stage database, such as TOP_FROM=3_4_place_resized
TOP_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 3_6_place_repair_timing

top-restart:
	@found=0; \
	for stage in $(TOP_STAGES); do \
	  if [ "$$stage" = "$(TOP_FROM)" ]; then found=1; fi; \
	  if [ $$found = 1 ]; then rm -fv $(TOP_RESULTS)/$$stage.odb; fi; \
	done; \
	if [ $$found = 0 ]; then echo "TOP_FROM must be one of: $(TOP_STAGES)"; exit 1; fi
	$(MAKE) --no-print-directory top-place

top-clean-place:
	rm -f $(TOP_RESULTS)/3_*.odb $(TOP_RESULTS)/3_place.sdc

top-clean-floorplan: top-clean-place
	rm -f $(TOP_RESULTS)/2_*.odb $(TOP_RESULTS)/2_*.sdc

TOP_NORTH_WORK = build/top_north
TOP_VIEWS = build/top_views
TOP_VIEWS_FLOORPLAN ?= build/slice_old/results/asap7/ahc_slice/base/2_floorplan.odb
TOP_VIEWS_DATABASE ?= build/slice_old/cts.odb

TOP_REPORT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) \
  TOP_SLICE_LIB=$(or $(TOP_SLICE_LIB),build/slice/ahc_slice_slow.lib) \
  QT_QPA_PLATFORM=offscreen
