# Cluster top flow targets

TOP_THREADS := 4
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
  $(if $(TOP_VERILOG),TOP_VERILOG="$(TOP_VERILOG)")

TOP_OPENROAD = openroad -no_init -threads $(TOP_THREADS) -exit

.PHONY: top-synth top-floorplan top-place top-report top-route-trial top-restart top-clean-place top-clean-floorplan

# Synthesize with the slices as black boxes
top-synth:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

# Floorplan, slices, pins, power grid and scan flops
top-floorplan: top-synth
	$(TOP_FLOW) floorplan

# Global and detailed placement with scan stitching and timing repair
top-place: top-floorplan
	$(TOP_FLOW) place
	$(TOP_FLOW) place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_WORK)/placed.odb

# Placed timing at the slow corner, cell counts and pictures
top-report:
	mkdir -p $(TOP_REPORTS)
	set -o pipefail; env $(TOP_REPORT_ENV) $(TOP_OPENROAD) flow/top/report.tcl 2>&1 | tee $(TOP_REPORTS)/placed.log

# Trial global route with the congestion map of the spine
top-route-trial:
	mkdir -p $(TOP_REPORTS)
	set -o pipefail; env $(TOP_REPORT_ENV) $(TOP_OPENROAD) flow/top/route_trial.tcl 2>&1 | tee $(TOP_REPORTS)/route_trial.log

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

TOP_REPORT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) \
  TOP_SLICE_LIB=$(or $(TOP_SLICE_LIB),build/slice/ahc_slice_slow.lib) \
  QT_QPA_PLATFORM=offscreen
