# Slice flow targets

SLICE_THREADS := 8
# Detailed routing runs alone on the machine (about 31 GB at 8 threads, 3.5 h
# in slice-7), so it takes 14 of the 15 cores.
SLICE_ROUTE_THREADS := 14
SLICE_WORK = build/slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/ahc_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports

# Keep DFFHQx4 out of synthesis, because it has no scan twin. The platform
# sets DONT_USE_CELLS itself, so the list is given on the command line.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/slice/config.mk WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  $(if $(SLICE_VERILOG),SLICE_VERILOG="$(SLICE_VERILOG)")

SLICE_OPENROAD = openroad -no_init -threads $(SLICE_THREADS) -exit
# The ECO's sessions run alone like detailed routing, on its thread count
SLICE_ECO_OPENROAD = openroad -no_init -threads $(SLICE_ROUTE_THREADS) -exit

SLICE_PYTHON = $(or $(PYTHON_EXE),python3)
SLICE_REPORT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  SLICE_RESULTS=$(SLICE_RESULTS) SLICE_REPORTS=$(SLICE_REPORTS) \
  SLICE_SDC=constraints/ahc_slice.sdc

.PHONY: slice-layout-view slice-clock-levels slice-early-views slice-synth slice-floorplan slice-place slice-report slice-cts slice-check slice-grt slice-route slice-eco slice-eco-route slice-final slice-clock-final slice-views

# Each stage restarts from the saved database of the stage before, so run
# them in order: synth, floorplan, place, cts.

# Synthesize with the SRAM macros as black boxes
# The stock target goes by file dates only, so an earlier netlist is cleared
# first and a changed synthesis script always takes effect.
slice-synth:
	$(SLICE_FLOW) clean_synth
	$(SLICE_FLOW) synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_WORK)/synth.v

# Outline, pins, macros, scan flops, taps and power grid
slice-floorplan:
	$(SLICE_FLOW) do-floorplan

# Global placement, scan stitching, port buffering, detailed placement and
# setup repair
slice-place:
	$(SLICE_FLOW) do-place
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_WORK)/placed.odb

# Placed timing at the slow corner, cell counts, utilization and picture
slice-report:
	mkdir -p $(SLICE_REPORTS)
	env $(SLICE_REPORT_ENV) $(SLICE_OPENROAD) flow/slice/report.tcl 2>&1 | tee $(SLICE_REPORTS)/placed.log
	$(SLICE_PYTHON) flow/slice/picture.py $(SLICE_REPORTS)/placed_boxes.txt $(SLICE_REPORTS)/placed.png

# Clock tree with insertion and skew at every corner
slice-cts:
	$(SLICE_FLOW) do-cts
	cp $(SLICE_RESULTS)/4_cts.odb $(SLICE_WORK)/cts.odb
	mkdir -p $(SLICE_REPORTS)
	for corner in slow typical fast; do \
	  env $(SLICE_REPORT_ENV) SLICE_CORNER=$$corner $(SLICE_OPENROAD) flow/slice/clock_report.tcl; \
	done 2>&1 | tee $(SLICE_REPORTS)/clock.log

# Global route, with repair margins for what detailed routing costs
# slice-7 went from setup -6.5 ps at global route to -50.4 ps with extracted
# parasitics after detailed routing, and sign-off found 70 pins over the
# 320 ps transition limit, which repair_design with a 15% slew margin
# cleared in the ECO (slice-eco-1). Both margins apply to this stage only.
slice-grt:
	$(SLICE_FLOW) SETUP_SLACK_MARGIN=40 SLEW_MARGIN=15 do-5_1_grt

# Detailed route and fill cells
slice-route:
	$(SLICE_FLOW) NUM_CORES=$(SLICE_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_WORK)/routed.odb

# Sign-off ECO on the routed database: the bottom row, scan port buffers,
# clock slew, electrical and timing repair, and the changed nets routed again
SLICE_FILL_CELLS = $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

slice-eco:
	mkdir -p $(SLICE_REPORTS)/eco
	rm -f $(SLICE_REPORTS)/eco/route_pins.txt
	set -o pipefail; env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_INPUT=$(SLICE_WORK)/routed.odb \
	  EXTRACT_OUTPUT=$(SLICE_REPORTS)/eco/routed.spef EXTRACT_VIA_RESISTANCE=0 $(SLICE_ECO_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(SLICE_REPORTS)/eco/extract.log
	set -o pipefail; env $(SLICE_REPORT_ENV) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	  SLICE_ROUTED=$(SLICE_WORK)/routed.odb SLICE_ECO_SPEF=$(SLICE_REPORTS)/eco/routed.spef \
	  SLICE_ECO_OUTPUT=$(SLICE_REPORTS)/eco/global_route.odb \
	  SLICE_ECO_REPORTS=$(SLICE_REPORTS)/eco FILL_CELLS="$(SLICE_FILL_CELLS)" ECO_DONT_USE="$(SLICE_DONT_USE)" \
	  $(SLICE_ECO_OPENROAD) flow/slice/eco.tcl 2>&1 | tee $(SLICE_REPORTS)/eco/eco.log
	$(MAKE) --no-print-directory slice-eco-route

# Detailed route of the ECO, from its global route
slice-eco-route:
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	  ECO_ROUTE_INPUT=$(SLICE_REPORTS)/eco/global_route.odb ECO_ROUTE_OUTPUT=$(SLICE_RESULTS)/5_route.odb \
	  ECO_ROUTE_DRC=$(SLICE_REPORTS)/eco/route_drc.rpt ECO_ROUTE_LOG=$(SLICE_REPORTS)/eco/route.log \
	  ECO_ROUTE_PINS=$(SLICE_REPORTS)/eco/route_pins.txt \
	  flow/common/eco_route.sh $(SLICE_ECO_OPENROAD)

# Metal fill, final report with parasitics, and GDS
slice-final:
	$(SLICE_FLOW) do-finish
	$(SLICE_FLOW) do-gds

# Insertion and skew of the routed slice at every corner, with the final
# parasitics of one extraction
slice-clock-final:
	mkdir -p $(SLICE_REPORTS)
	set -o pipefail; for corner in slow typical fast; do \
	  env $(SLICE_REPORT_ENV) SLICE_CORNER=$$corner SLICE_CLOCK_ODB=$(SLICE_RESULTS)/6_final.odb \
	    SLICE_CLOCK_SPEF=$(SLICE_RESULTS)/6_final.spef $(SLICE_OPENROAD) flow/slice/clock_report.tcl || exit 1; \
	done 2>&1 | tee $(SLICE_REPORTS)/clock_final.log

# Hand-off views for the top: LEF, GDS, and Liberty written one corner per
# session from the routed database and its parasitics. The abstract's
# obstructions reach past the outline over the pin ends, so the LEF is a
# copy clipped to the outline.
slice-views:
	env $(SLICE_REPORT_ENV) SLICE_VIEWS=$(SLICE_WORK) SLICE_TIMING_VIEWS=1 \
	  $(SLICE_OPENROAD) flow/slice/abstract.tcl 2>&1 | tee $(SLICE_WORK)/views_lef.log
	tclsh flow/top/slice_lef.tcl $(SLICE_WORK)/ahc_slice_abstract.lef $(SLICE_WORK)/ahc_slice.lef
	for corner in slow typical fast; do \
	  env $(SLICE_REPORT_ENV) SLICE_VIEWS=$(SLICE_WORK) SLICE_TIMING_VIEWS=1 SLICE_CORNER=$$corner \
	    $(SLICE_OPENROAD) flow/slice/timing_view.tcl 2>&1 | tee $(SLICE_WORK)/views_$$corner.log || exit 1; \
	done
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_WORK)/ahc_slice.gds

# Floorplan and scan targets on the placed slice
slice-check:
	env CHECK_DATABASE=$(SLICE_WORK)/placed.odb CHECK_CONFIG=flow/slice/config.mk CHECK_MAKE=flow/slice/slice.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(SLICE_REPORTS)/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

# Early views from the slice's clock tree, with placement parasitics, for a
# top that starts before the slice is routed. Their clock latency and
# obstructions are estimates.
SLICE_EARLY_VIEWS = build/slice_early
slice-early-views:
	mkdir -p $(SLICE_EARLY_VIEWS)
	env $(SLICE_REPORT_ENV) SLICE_VIEWS=$(SLICE_EARLY_VIEWS) SLICE_VIEW_ODB=$(SLICE_WORK)/cts.odb \
	  $(SLICE_OPENROAD) flow/slice/abstract.tcl 2>&1 | tee $(SLICE_EARLY_VIEWS)/views_lef.log
	tclsh flow/top/slice_lef.tcl $(SLICE_EARLY_VIEWS)/ahc_slice_abstract.lef $(SLICE_EARLY_VIEWS)/ahc_slice.lef
	for corner in slow typical fast; do \
	  env $(SLICE_REPORT_ENV) SLICE_VIEWS=$(SLICE_EARLY_VIEWS) SLICE_TIMING_VIEWS=1 SLICE_CORNER=$$corner \
	    SLICE_VIEW_ODB=$(SLICE_WORK)/cts.odb $(SLICE_OPENROAD) flow/slice/timing_view.tcl 2>&1 \
	    | tee $(SLICE_EARLY_VIEWS)/views_$$corner.log || exit 1; \
	done

# Clock tree by level at the slow corner, from the tree's database or
# another given as SLICE_CLOCK_ODB
SLICE_CLOCK_ODB ?= $(SLICE_WORK)/cts.odb
slice-clock-levels:
	mkdir -p $(SLICE_REPORTS)
	set -o pipefail; env $(SLICE_REPORT_ENV) SLICE_CORNER=slow SLICE_CLOCK_ODB=$(SLICE_CLOCK_ODB) \
	  $(SLICE_OPENROAD) flow/slice/clock_levels.tcl 2>&1 | grep -v STA-1212 | tee $(SLICE_REPORTS)/clock_levels.log

# Picture of the final layout with the clock tree highlighted
slice-layout-view:
	mkdir -p $(SLICE_REPORTS)
	echo 'read_db $(SLICE_RESULTS)/6_final.odb; gui::show "source flow/slice/layout_view.tcl" false' > $(SLICE_REPORTS)/layout_view_main.tcl
	env QT_QPA_PLATFORM=offscreen SLICE_PICTURE=$(SLICE_REPORTS)/layout_view.png \
	  openroad -no_init -threads 1 -exit $(SLICE_REPORTS)/layout_view_main.tcl
