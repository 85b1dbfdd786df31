# Cluster top flow settings

export DESIGN_NAME = ahc_cluster
export DESIGN_NICKNAME = ahc_cluster
export PLATFORM = asap7

# Slice abstract
# Until the slice's views exist, synthesis reads the slice RTL as a black box,
# with the SRAM views to resolve its contents, so that it can run before the
# slice is built. TOP_SLICE_LIB names the slow view, and the fast view sits
# beside it.
TOP_SLICE_LEF ?= build/slice/ahc_slice.lef
export TOP_SLICE_LIB ?= build/slice/ahc_slice_slow.lib
TOP_SLICE_GDS ?= build/slice/ahc_slice.gds
TOP_SLICE_FAST_LIB = $(subst _slow.lib,_fast.lib,$(TOP_SLICE_LIB))
TOP_SLICE_SOURCES = $(if $(wildcard $(TOP_SLICE_LIB)),,$(sort $(wildcard rtl/slice/*.sv)))
TOP_SRAM_LIBS = $(if $(TOP_SLICE_SOURCES),$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib)
# The flow reads a copy of the abstract with its obstructions clipped to the
# outline, which top-synth writes with flow/top/slice_lef.tcl.
export ADDITIONAL_LEFS = $(wildcard $(WORK_HOME)/ahc_slice.lef)
export ADDITIONAL_LIBS = $(wildcard $(TOP_SLICE_LIB)) $(TOP_SRAM_LIBS)

# Corners for repair: slow and fast, each with its own slice view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(TOP_SLICE_FAST_LIB)) $(TOP_SRAM_LIBS)

# Constraints
export SDC_FILE = constraints/ahc_cluster.sdc
export SCAN_ENABLE_FREE = 1

# Synthesis
TOP_VERILOG ?= $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) $(TOP_SLICE_SOURCES)
export VERILOG_FILES = $(TOP_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ahc_slice
export SYNTH_CANONICALIZE_TCL = flow/top/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan
# The outline follows from the slice abstract. Four columns of slices stand
# about SLICE_CHANNEL apart, with the column pitch on a 0.432 um grid so that
# every slice's M3 and M5 pins and its cell sites land on the top's tracks.
# The spine takes the height left by a 2:1 outline, in whole rows, with
# CORE_MARGIN_UM to the die edge.
export SLICE_CHANNEL = 10.0
export CORE_MARGIN_UM = 2.16
TOP_COLUMN_GRID = 0.432
TOP_ROW_HEIGHT = 0.27
TOP_SLICE_SIZE := $(shell awk '/^ *SIZE / {print $$2, $$4; exit}' $(TOP_SLICE_LEF) 2>/dev/null)
TOP_OUTLINE := $(shell echo $(TOP_SLICE_SIZE) | awk -v channel=$(SLICE_CHANNEL) -v margin=$(CORE_MARGIN_UM) \
  -v grid=$(TOP_COLUMN_GRID) -v row=$(TOP_ROW_HEIGHT) \
  '{ pitch = int(($$1 + channel) / grid + 0.5) * grid; width = 3 * pitch + $$1 + 2 * margin; \
     spine = int((width / 2 - 2 * margin - 2 * $$2) / row + 0.5) * row; height = 2 * $$2 + spine + 2 * margin; \
     printf "%.3f %.3f %.3f %.3f %.3f %.3f", width, height, width - margin, height - margin, spine, pitch }')
export SPINE_HEIGHT = $(word 5,$(TOP_OUTLINE))
export COLUMN_PITCH = $(word 6,$(TOP_OUTLINE))
export DIE_AREA = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(word 3,$(TOP_OUTLINE)) $(word 4,$(TOP_OUTLINE))
export FOOTPRINT_TCL = flow/top/pins.tcl
export POST_FLOORPLAN_TCL = flow/top/floorplan.tcl
export SCAN_SWAP_TCL ?= flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/top/slices.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/top/pdn.tcl
export POST_PDN_TCL = flow/top/keepouts.tcl
export SLICE_STRAP_WIDTH = 0.544
export SLICE_STRAP_SPACING = 0.5
export SLICE_STRAP_PITCH = 10.8
export SLICE_STRAP_OFFSET = 2.0

# Placement
export PLACE_DENSITY = 0.40
export PRE_GLOBAL_PLACE_TCL = flow/top/place.tcl
export POST_GLOBAL_PLACE_TCL = flow/top/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/top/resize.tcl
export TOP_SCAN_CHAINS = 8
export TNS_END_PERCENT = 100

# Clock tree
# The trunk from the pin to the four column taps is built by script, and the
# tree builder builds only the trees below the taps, the clock gates and the
# test clock mux. Timing repair after the tree runs in POST_CTS_TCL, once the
# constraints have been read again with the built tree.
export TOP_SDC = constraints/ahc_cluster.sdc
export PRE_CTS_TCL = flow/top/clock_trunk.tcl
export POST_CTS_TCL = flow/top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The trunk's repeater, its greatest spacing in um and the spacing of its
# wires in multiples of the minimum. Buffer and spacing come from
# flow/top/trunk_sizing.py. The step is shorter than the script's 160 um,
# because the extracted trunk wire has about 0.094 fF/um against the
# script's 0.080, and at 160 um the runs to the spine centre reached the
# repeaters with 52.5 to 67.3 ps of slew (trunk-4 and trunk-5).
export TOP_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export TOP_TRUNK_STEP = 120
export TOP_TRUNK_SPACING = 4
# The trunk's share of the insertion delay at SS and the slew limit at its
# repeaters' inputs, which flow/top/trunk_report.tcl judges
export TOP_TRUNK_SHARE = 330
export TOP_TRUNK_SLEW = 50
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export TOP_CTS_ARGS = -apply_ndr none -balance_levels
# After the tree, every gated branch and each tap's register tree is delayed
# to the latency of its slices' registers in steps of one balance buffer,
# whose delay at SS is about 16 ps.
export TOP_BALANCE_BUFFER = BUFx2_ASAP7_75t_SL
export TOP_BALANCE_STEP = 16
# The hold margin covers what routing adds, as in the slice.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# Keep the timing repair from removing buffers. At global routing it took a
# buffer out of the scan_en tree, and the 93 scan enables then on one net saw
# up to 590 ps of transition.
export SKIP_BUFFER_REMOVAL = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets route on M5 to M7, so that the trunk's horizontal runs take M6,
# whose wire the trunk's sizing assumes. On M4 the trunk reaches the slice
# clock pins about 65 ps later.
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = flow/top/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/top/route_pre.tcl
# The trunk's guides are written again on M6 and M7 after global routing,
# because the clock layer range covers the whole block.
export POST_GLOBAL_ROUTE_TCL = flow/top/trunk_guides.tcl

# Final report and GDS
# The platform gives M8 and M9 no resistance, which stops the final report's
# power-grid analysis, so the hook sets them.
export PRE_FINAL_REPORT_TCL = flow/top/final_rc.tcl
export ADDITIONAL_GDS = $(wildcard $(TOP_SLICE_GDS))
export GDS_ALLOW_EMPTY = fake.*
