# Cluster top ECO revision targets

TOP_ECO_THREADS ?= 4
TOP_ECO_START ?= build/top/results/asap7/ahc_cluster/base/6_final.odb
TOP_ECO_WORK ?= build/top_eco
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/asap7/ahc_cluster/base
TOP_ECO_REPORTS = $(TOP_ECO_WORK)/reports/eco
TOP_ECO_SDC = constraints/ahc_cluster_eco.sdc
TOP_ECO_SLICE_VIEWS ?= build/slice
TOP_ECO_SLICE_ABSTRACT ?= build/top/ahc_slice.lef

# A start that was never detail routed (a tree-stage database, to try the
# stages) sets TOP_ECO_ROUTED=0: the stages then route globally from scratch,
# leave the fill out and repair on the placement estimate.
TOP_ECO_ROUTED ?= 1
TOP_ECO_PARASITICS ?= placement

# Stage databases
TOP_ECO_PINS_GRT = $(TOP_ECO_WORK)/1_pins_grt.odb
TOP_ECO_PINS_ROUTE = $(TOP_ECO_WORK)/2_pins_route.odb
TOP_ECO_PINS_SPEF = $(TOP_ECO_REPORTS)/2_pins_route.spef
TOP_ECO_REPAIR_INPUT ?= $(TOP_ECO_PINS_ROUTE)
TOP_ECO_REPAIR_GRT = $(TOP_ECO_WORK)/3_repair_grt.odb
TOP_ECO_HOLD_FUNC = $(TOP_ECO_WORK)/4_hold_func.odb
TOP_ECO_HOLD_GRT = $(TOP_ECO_WORK)/4_hold_grt.odb
TOP_ECO_ROUTE = $(TOP_ECO_WORK)/5_route_eco.odb
TOP_ECO_SWAP = $(TOP_ECO_WORK)/5_swap.odb
TOP_ECO_SWAP_SPEF = $(TOP_ECO_REPORTS)/5_swap.spef
TOP_ECO_ELECTRICAL_GRT = $(TOP_ECO_WORK)/5_electrical_grt.odb
TOP_ECO_ELECTRICAL_ROUTE = $(TOP_ECO_WORK)/5_electrical_route.odb
TOP_ECO_PORTS_GRT = $(TOP_ECO_WORK)/5_ports_grt.odb
TOP_ECO_PORTS_ROUTE = $(TOP_ECO_WORK)/5_ports_route.odb
TOP_ECO_PORTS_SPEF = $(TOP_ECO_REPORTS)/5_ports_route.spef
TOP_ECO_LAST_GRT = $(TOP_ECO_WORK)/5_last_electrical_grt.odb
TOP_ECO_LAST_ROUTE = $(TOP_ECO_WORK)/5_last_electrical_route.odb
TOP_ECO_LAST_SPEF = $(TOP_ECO_REPORTS)/5_last_electrical_route.spef
TOP_ECO_FINAL_HOLD_FUNC = $(TOP_ECO_WORK)/5_final_hold_func.odb
TOP_ECO_FINAL_HOLD_GRT = $(TOP_ECO_WORK)/5_final_hold_grt.odb
TOP_ECO_FINAL_HOLD_ROUTE = $(TOP_ECO_WORK)/5_final_hold_route.odb
TOP_ECO_KEEPOUT = $(TOP_ECO_WORK)/5_keepout.odb
TOP_ECO_KEEPOUT_ROUTE = $(TOP_ECO_WORK)/5_keepout_route.odb
TOP_ECO_SHIELD = $(TOP_ECO_WORK)/5_shield.odb

TOP_ECO_OPENROAD = openroad -no_init -threads $(TOP_ECO_THREADS) -exit
# Detailed routes run at the base top's fixed route thread count
TOP_ECO_ROUTE_OPENROAD = openroad -no_init -threads 12 -exit
TOP_ECO_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  MIN_CLK_ROUTING_LAYER=$(or $(MIN_CLK_ROUTING_LAYER),M5) TOP_ECO_REPORTS=$(TOP_ECO_REPORTS) \
  TOP_ECO_ROUTED=$(TOP_ECO_ROUTED) FILL_CELLS="$(TOP_FILL_CELLS)" ECO_DONT_USE="$(TOP_DONT_USE)"

# The stock flow finishes the revision in its own folder, with the base's
# settings and copy of the slice abstract
TOP_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_ECO_WORK) \
  NUM_CORES=$(TOP_ECO_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  $(if $(TOP_SLICE_LEF),TOP_SLICE_LEF=$(TOP_SLICE_LEF)) $(if $(TOP_SLICE_LIB),TOP_SLICE_LIB=$(TOP_SLICE_LIB)) \
  $(if $(TOP_SLICE_GDS),TOP_SLICE_GDS=$(TOP_SLICE_GDS))

.PHONY: top-eco-rev top-eco-rev-pins top-eco-rev-pins-route top-eco-rev-extract top-eco-rev-repair \
  top-eco-rev-hold top-eco-rev-route top-eco-rev-flat-setup top-eco-rev-electrical top-eco-rev-ports top-eco-rev-last-electrical top-eco-rev-final-hold top-eco-rev-clock-neighbours top-eco-rev-pin-width top-eco-rev-final top-eco-rev-clean top-eco-rev-layout-view

# Every stage in order, from the base's routed database
top-eco-rev:
	for stage in pins pins-route extract repair hold route flat-setup electrical ports last-electrical final-hold clock-neighbours pin-width final; do \
	  $(MAKE) --no-print-directory top-eco-rev-$$stage || exit 1; \
	done

# Move the memory-side pins to the north edge and their port buffers under
# them, and route the changed nets globally
top-eco-rev-pins:
	test -f $(TOP_ECO_START)
	mkdir -p $(TOP_ECO_REPORTS)
	set -o pipefail; env $(TOP_ECO_ENV) TOP_ECO_INPUT=$(TOP_ECO_START) TOP_ECO_OUTPUT=$(TOP_ECO_PINS_GRT) \
	  $(TOP_ECO_OPENROAD) flow/top_eco/pins.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/pins.log

# Detailed route of the moved bus
top-eco-rev-pins-route:
	rm -f $(TOP_ECO_REPORTS)/pins_route_pins.txt
	env $(TOP_ECO_ENV) ECO_ROUTE_INPUT=$(TOP_ECO_PINS_GRT) ECO_ROUTE_OUTPUT=$(TOP_ECO_PINS_ROUTE) \
	  ECO_ROUTE_DRC=$(TOP_ECO_REPORTS)/pins_route_drc.rpt ECO_ROUTE_LOG=$(TOP_ECO_REPORTS)/pins_route.log \
	  ECO_ROUTE_PINS=$(TOP_ECO_REPORTS)/pins_route_pins.txt \
	  flow/common/eco_route.sh $(TOP_ECO_ROUTE_OPENROAD)

# Parasitics of the routed bus, in a session of its own
top-eco-rev-extract:
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_INPUT=$(TOP_ECO_PINS_ROUTE) \
	  EXTRACT_OUTPUT=$(TOP_ECO_PINS_SPEF) $(TOP_ECO_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/extract.log

# Repair slew, setup and hold in both modes with the ECO constraints, on data
# nets only, and route the changed nets globally
top-eco-rev-repair:
	mkdir -p $(TOP_ECO_REPORTS)
	set -o pipefail; env $(TOP_ECO_ENV) TOP_ECO_INPUT=$(TOP_ECO_REPAIR_INPUT) TOP_ECO_OUTPUT=$(TOP_ECO_REPAIR_GRT) \
	  TOP_ECO_SDC=$(TOP_ECO_SDC) TOP_ECO_SLICE_VIEWS=$(TOP_ECO_SLICE_VIEWS) SCAN_ENABLE_FREE=1 \
	  TOP_ECO_PARASITICS=$(TOP_ECO_PARASITICS) TOP_ECO_SPEF=$(TOP_ECO_PINS_SPEF) \
	  $(TOP_ECO_OPENROAD) flow/top_eco/repair.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/repair.log

# Hold repaired again at the fast corner alone, in func and then in shift
# The repair session loads every corner, and so chooses each port budget's
# reference register as a compromise between them; sign-off loads one corner
# at a time. On the base top, that left -7.8 ps of hold at FF where the
# three-corner session read +10.0 ps. Each mode gets a session of its own,
# in sign-off's order (parasitics, then constraints), and the second routes
# the changed nets of both globally. Parasitics are those of the routed bus,
# before the repair.
top-eco-rev-hold:
	set -o pipefail; env $(TOP_ECO_ENV) TOP_ECO_SLICE_VIEWS=$(TOP_ECO_SLICE_VIEWS) TOP_SDC=$(TOP_ECO_SDC) \
	  TOP_HOLD_MODE=func TOP_HOLD_INPUT=$(TOP_ECO_REPAIR_GRT) TOP_HOLD_SPEF=$(TOP_ECO_PINS_SPEF) \
	  TOP_HOLD_OUTPUT=$(TOP_ECO_HOLD_FUNC) $(TOP_ECO_OPENROAD) flow/top/eco_hold.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/hold_func.log
	set -o pipefail; env $(TOP_ECO_ENV) TOP_ECO_SLICE_VIEWS=$(TOP_ECO_SLICE_VIEWS) TOP_SDC=$(TOP_ECO_SDC) \
	  TOP_HOLD_MODE=shift TOP_HOLD_ROUTE=1 TOP_HOLD_INPUT=$(TOP_ECO_HOLD_FUNC) TOP_HOLD_SPEF=$(TOP_ECO_PINS_SPEF) \
	  TOP_HOLD_OUTPUT=$(TOP_ECO_HOLD_GRT) $(TOP_ECO_OPENROAD) flow/top/eco_hold.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/hold_shift.log

# Detailed route of the repair
top-eco-rev-route:
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_REPORTS)/route_pins.txt
	env $(TOP_ECO_ENV) ECO_ROUTE_INPUT=$(TOP_ECO_HOLD_GRT) ECO_ROUTE_OUTPUT=$(TOP_ECO_ROUTE) \
	  ECO_ROUTE_DRC=$(TOP_ECO_REPORTS)/route_drc.rpt ECO_ROUTE_LOG=$(TOP_ECO_REPORTS)/route.log \
	  ECO_ROUTE_PINS=$(TOP_ECO_REPORTS)/route_pins.txt \
	  flow/common/eco_route.sh $(TOP_ECO_ROUTE_OPENROAD)

# The revision's own flat setup swaps, listed from its routed database with
# its constraints as the base's stage does (top_flat_setup_list in
# flow/top/top.mk). The base's swaps are already in the start.
# flow/top_eco/flat_setup_eco.txt is the list that top-eco-rev-5 to -11
# took, kept as their record.
TOP_ECO_FLAT_SETUP_LIST = $(TOP_ECO_REPORTS)/flat_setup/flat_setup_cells.txt
TOP_ECO_SWAP_LISTS ?= $(TOP_ECO_FLAT_SETUP_LIST)
top-eco-rev-flat-setup:
	$(call top_flat_setup_list,$(TOP_ECO_ROUTE),$(TOP_ECO_SDC),$(TOP_ECO_FLAT_SETUP_LIST),$(TOP_ECO_REPORTS)/flat_setup)
	set -o pipefail; env TOP_SWAP_STRICT=0 TOP_SWAP_INPUT=$(TOP_ECO_ROUTE) TOP_SWAP_OUTPUT=$(TOP_ECO_SWAP) \
	  TOP_SWAP_LISTS="$(TOP_ECO_SWAP_LISTS)" $(TOP_ECO_OPENROAD) flow/top/eco_vt_swap.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/flat_setup.log

# Slew at the slow corner on the extracted route, as the base's slew session
# does it (flow/top/eco_electrical.tcl): top-eco-rev-4's final report read
# 16 pins over 320 ps, the north bus outputs driven by a BUFx2 through 130 um
# of M7 over the slices (up to 427 ps) and a few long input nets. Then the
# detailed route.
top-eco-rev-electrical:
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_INPUT=$(TOP_ECO_SWAP) \
	  EXTRACT_OUTPUT=$(TOP_ECO_SWAP_SPEF) $(TOP_ECO_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/swap_extract.log
	set -o pipefail; env $(TOP_ECO_ENV) TOP_ECO_SLICE_VIEWS=$(TOP_ECO_SLICE_VIEWS) TOP_SDC=$(TOP_ECO_SDC) \
	  TOP_ELECTRICAL_INPUT=$(TOP_ECO_SWAP) TOP_HOLD_SPEF=$(TOP_ECO_SWAP_SPEF) TOP_ELECTRICAL_OUTPUT=$(TOP_ECO_ELECTRICAL_GRT) \
	  TOP_ECO_REPORTS=$(TOP_ECO_REPORTS)/electrical MACRO_ROWS_HALO_Y=$(TOP_ROWS_HALO_Y) \
	  $(TOP_ECO_OPENROAD) flow/top/eco_electrical.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/electrical.log
	rm -f $(TOP_ECO_REPORTS)/electrical_route_pins.txt
	env $(TOP_ECO_ENV) ECO_ROUTE_INPUT=$(TOP_ECO_ELECTRICAL_GRT) ECO_ROUTE_OUTPUT=$(TOP_ECO_ELECTRICAL_ROUTE) \
	  ECO_ROUTE_DRC=$(TOP_ECO_REPORTS)/electrical_route_drc.rpt ECO_ROUTE_LOG=$(TOP_ECO_REPORTS)/electrical_route.log \
	  ECO_ROUTE_PINS=$(TOP_ECO_REPORTS)/electrical_route_pins.txt \
	  flow/common/eco_route.sh $(TOP_ECO_ROUTE_OPENROAD)

# The north port nets (flow/top_eco/ports.tcl), then their detailed route
top-eco-rev-ports:
	set -o pipefail; env $(TOP_ECO_ENV) TOP_PORTS_INPUT=$(TOP_ECO_ELECTRICAL_ROUTE) TOP_PORTS_OUTPUT=$(TOP_ECO_PORTS_GRT) \
	  $(TOP_ECO_OPENROAD) flow/top_eco/ports.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/ports.log
	rm -f $(TOP_ECO_REPORTS)/ports_route_pins.txt
	env $(TOP_ECO_ENV) ECO_ROUTE_INPUT=$(TOP_ECO_PORTS_GRT) ECO_ROUTE_OUTPUT=$(TOP_ECO_PORTS_ROUTE) \
	  ECO_ROUTE_DRC=$(TOP_ECO_REPORTS)/ports_route_drc.rpt ECO_ROUTE_LOG=$(TOP_ECO_REPORTS)/ports_route.log \
	  ECO_ROUTE_PINS=$(TOP_ECO_REPORTS)/ports_route_pins.txt \
	  flow/common/eco_route.sh $(TOP_ECO_ROUTE_OPENROAD)

# The slew session again on the extracted route of the port stage, whose
# BUFx12f drivers load the nets before them more (top-eco-rev-6's final
# report: 8 pins over 320 ps, up to 371.6 ps at an output buffer's input),
# then its detailed route
top-eco-rev-last-electrical:
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_INPUT=$(TOP_ECO_PORTS_ROUTE) \
	  EXTRACT_OUTPUT=$(TOP_ECO_PORTS_SPEF) $(TOP_ECO_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/ports_extract.log
	set -o pipefail; env $(TOP_ECO_ENV) TOP_ECO_SLICE_VIEWS=$(TOP_ECO_SLICE_VIEWS) TOP_SDC=$(TOP_ECO_SDC) \
	  TOP_ELECTRICAL_INPUT=$(TOP_ECO_PORTS_ROUTE) TOP_HOLD_SPEF=$(TOP_ECO_PORTS_SPEF) TOP_ELECTRICAL_OUTPUT=$(TOP_ECO_LAST_GRT) \
	  TOP_ECO_REPORTS=$(TOP_ECO_REPORTS)/last_electrical MACRO_ROWS_HALO_Y=$(TOP_ROWS_HALO_Y) \
	  $(TOP_ECO_OPENROAD) flow/top/eco_electrical.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/last_electrical.log
	rm -f $(TOP_ECO_REPORTS)/last_electrical_route_pins.txt
	env $(TOP_ECO_ENV) ECO_ROUTE_INPUT=$(TOP_ECO_LAST_GRT) ECO_ROUTE_OUTPUT=$(TOP_ECO_LAST_ROUTE) \
	  ECO_ROUTE_DRC=$(TOP_ECO_REPORTS)/last_electrical_route_drc.rpt ECO_ROUTE_LOG=$(TOP_ECO_REPORTS)/last_electrical_route.log \
	  ECO_ROUTE_PINS=$(TOP_ECO_REPORTS)/last_electrical_route_pins.txt \
	  flow/common/eco_route.sh $(TOP_ECO_ROUTE_OPENROAD)

# Hold again at the fast corner alone, in func and then in shift, on the
# extracted route of the slew sessions, which moved port buffers to the
# channel mouths and sized up drivers after the first hold sessions
# (signoff-eco-1 on top-eco-rev-7: shift hold -14.6 ps at FF and -5.3 ps at
# TT on csr_addr[2] to u_register_port.command_address[0]). Then the detailed
# route.
top-eco-rev-final-hold:
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_INPUT=$(TOP_ECO_LAST_ROUTE) \
	  EXTRACT_OUTPUT=$(TOP_ECO_LAST_SPEF) $(TOP_ECO_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/final_hold_extract.log
	set -o pipefail; env $(TOP_ECO_ENV) TOP_ECO_SLICE_VIEWS=$(TOP_ECO_SLICE_VIEWS) TOP_SDC=$(TOP_ECO_SDC) \
	  TOP_HOLD_MODE=func TOP_HOLD_INPUT=$(TOP_ECO_LAST_ROUTE) TOP_HOLD_SPEF=$(TOP_ECO_LAST_SPEF) \
	  TOP_HOLD_OUTPUT=$(TOP_ECO_FINAL_HOLD_FUNC) TOP_ECO_REPORTS=$(TOP_ECO_REPORTS)/final_hold \
	  $(TOP_ECO_OPENROAD) flow/top/eco_hold.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/final_hold_func.log
	set -o pipefail; env $(TOP_ECO_ENV) TOP_ECO_SLICE_VIEWS=$(TOP_ECO_SLICE_VIEWS) TOP_SDC=$(TOP_ECO_SDC) \
	  TOP_HOLD_MODE=shift TOP_HOLD_ROUTE=1 TOP_HOLD_INPUT=$(TOP_ECO_FINAL_HOLD_FUNC) TOP_HOLD_SPEF=$(TOP_ECO_LAST_SPEF) \
	  TOP_HOLD_OUTPUT=$(TOP_ECO_FINAL_HOLD_GRT) TOP_ECO_REPORTS=$(TOP_ECO_REPORTS)/final_hold \
	  $(TOP_ECO_OPENROAD) flow/top/eco_hold.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/final_hold_shift.log
	rm -f $(TOP_ECO_REPORTS)/final_hold_route_pins.txt
	env $(TOP_ECO_ENV) ECO_ROUTE_INPUT=$(TOP_ECO_FINAL_HOLD_GRT) ECO_ROUTE_OUTPUT=$(TOP_ECO_FINAL_HOLD_ROUTE) \
	  ECO_ROUTE_DRC=$(TOP_ECO_REPORTS)/final_hold_route_drc.rpt ECO_ROUTE_LOG=$(TOP_ECO_REPORTS)/final_hold_route.log \
	  ECO_ROUTE_PINS=$(TOP_ECO_REPORTS)/final_hold_route_pins.txt \
	  flow/common/eco_route.sh $(TOP_ECO_ROUTE_OPENROAD)

# The clock wires' neighbours as in the base (flow/top_eco/clock_neighbours.py)
# The revision keeps every clock wire, but it removed the signal wires that
# ran beside some of them and routed new ones beside others, and the changed
# coupling moved the flat clock arrivals by up to 20.1 ps at SS (eco-flat-1).
# First the nets that the revision routed beside a clock wire are taken off
# and routed again with the free tracks beside that wire kept out; then,
# with the keepouts removed, a grounded VSS shield goes on each track beside
# a clock wire that the base used and the revision left empty.
TOP_ECO_NEIGHBOURS_ENV = CLOCK_NEIGHBOURS_BASE=$(TOP_ECO_START) CLOCK_NEIGHBOURS_KEEPOUTS=$(TOP_ECO_REPORTS)/clock_keepouts.txt
top-eco-rev-clock-neighbours:
	set -o pipefail; env $(TOP_ECO_NEIGHBOURS_ENV) CLOCK_NEIGHBOURS_MODE=keepout CLOCK_NEIGHBOURS_INPUT=$(TOP_ECO_FINAL_HOLD_ROUTE) \
	  CLOCK_NEIGHBOURS_OUTPUT=$(TOP_ECO_KEEPOUT) CLOCK_NEIGHBOURS_REPORT=$(TOP_ECO_REPORTS)/clock_keepout.rpt \
	  openroad -python -no_init -exit flow/top_eco/clock_neighbours.py 2>&1 | tee $(TOP_ECO_REPORTS)/clock_keepout.log
	rm -f $(TOP_ECO_REPORTS)/keepout_route_pins.txt
	env $(TOP_ECO_ENV) ECO_ROUTE_INPUT=$(TOP_ECO_KEEPOUT) ECO_ROUTE_OUTPUT=$(TOP_ECO_KEEPOUT_ROUTE) \
	  ECO_ROUTE_DRC=$(TOP_ECO_REPORTS)/keepout_route_drc.rpt ECO_ROUTE_LOG=$(TOP_ECO_REPORTS)/keepout_route.log \
	  ECO_ROUTE_PINS=$(TOP_ECO_REPORTS)/keepout_route_pins.txt \
	  flow/common/eco_route.sh $(TOP_ECO_ROUTE_OPENROAD)
	set -o pipefail; env $(TOP_ECO_NEIGHBOURS_ENV) CLOCK_NEIGHBOURS_MODE=shield CLOCK_NEIGHBOURS_INPUT=$(TOP_ECO_KEEPOUT_ROUTE) \
	  CLOCK_NEIGHBOURS_OUTPUT=$(TOP_ECO_SHIELD) CLOCK_NEIGHBOURS_REPORT=$(TOP_ECO_REPORTS)/clock_shield.rpt \
	  openroad -python -no_init -exit flow/top_eco/clock_neighbours.py 2>&1 | tee $(TOP_ECO_REPORTS)/clock_shield.log

# The north pins at M7's minimum width (flow/top_eco/pin_width.tcl)
# The pins stage made them 64 nm wide, which sign-off's deck rejects
# (M7.W.3 in signoff-eco-2). The result is the stock flow's routed database,
# whose later stages read the constraints through 5_route.sdc (the ECO
# constraints with the built tree).
top-eco-rev-pin-width:
	mkdir -p $(TOP_ECO_RESULTS)
	set -o pipefail; env TOP_PIN_WIDTH_INPUT=$(TOP_ECO_SHIELD) TOP_PIN_WIDTH_OUTPUT=$(TOP_ECO_RESULTS)/5_route.odb \
	  $(TOP_ECO_OPENROAD) flow/top_eco/pin_width.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/pin_width.log
	printf '%s\n' '# Constraints of the ECO revision, written by make top-eco-rev-pin-width' \
	  'set ::clock_tree_built 1' 'source $(TOP_ECO_SDC)' > $(TOP_ECO_RESULTS)/5_route.sdc

# Final report, supply connections and the GDS merged with the slice's
top-eco-rev-final:
	test -f $(TOP_ECO_SLICE_ABSTRACT)
	test -f $(or $(TOP_SLICE_GDS),build/slice/ahc_slice.gds)
	cp $(TOP_ECO_SLICE_ABSTRACT) $(TOP_ECO_WORK)/ahc_slice.lef
	$(TOP_ECO_FLOW) do-finish
	env TOP_CONNECT_ODB=$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_OPENROAD) flow/top/connect.tcl
	$(TOP_ECO_FLOW) do-gds

top-eco-rev-clean:
	rm -rf $(TOP_ECO_WORK)

# Pictures of the revision, whole and at the north-east corner with the moved bus
top-eco-rev-layout-view:
	mkdir -p $(TOP_ECO_REPORTS)
	env TOP_PICTURE_ODB=$(TOP_ECO_RESULTS)/6_final.odb TOP_PICTURE_BOXES=$(TOP_ECO_REPORTS)/layout_view_boxes.txt TOP_PICTURE_BUS=1 \
	  openroad -python -no_init -exit flow/top/picture_boxes.py
	$(or $(PYTHON_EXE),python3) flow/top/picture.py $(TOP_ECO_REPORTS)/layout_view_boxes.txt $(TOP_ECO_REPORTS)/layout_view.png
	$(or $(PYTHON_EXE),python3) flow/top/picture.py $(TOP_ECO_REPORTS)/layout_view_boxes.txt $(TOP_ECO_REPORTS)/layout_view_north_east.png \
	  470 250 810 405
