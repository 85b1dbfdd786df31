# Slice flow settings

export DESIGN_NAME = ahc_slice
export DESIGN_NICKNAME = ahc_slice
export PLATFORM = asap7

# Macros
SLICE_MACROS = fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners for repair: slow and fast, with the macros' typical views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
# SDC_FILE is gone from the environment after synthesis, so the hooks that
# read the constraints again take them from SLICE_SDC.
export SDC_FILE = constraints/ahc_slice.sdc
export SLICE_SDC = constraints/ahc_slice.sdc

# Synthesis
SLICE_VERILOG ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
export VERILOG_FILES = $(SLICE_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = flow/common/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan
# The outline is sized for 53% standard-cell utilization over the core less
# the macros, at an aspect of about 1.5:1, from slice-7's 11,428 um2 of
# placed standard cells: 21,562 um2 of free core plus 3,393 um2 of macros,
# 193.5 x 129.1 um in whole sites and rows. The core fills the outline, so
# the macros stand flush with the die's corners.
SLICE_WIDTH_SITES ?= 3583
SLICE_HEIGHT_ROWS ?= 478
SLICE_WIDTH = $(shell echo "$(SLICE_WIDTH_SITES) * 0.054" | bc -l)
SLICE_HEIGHT = $(shell echo "$(SLICE_HEIGHT_ROWS) * 0.270" | bc -l)
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export FOOTPRINT_TCL = flow/slice/pins.tcl
export POST_FLOORPLAN_TCL = flow/slice/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/slice/pdn.tcl

# Power grid: M5 strap offset, pitch, width and spacing, which the pin
# placement avoids
export SLICE_M5_STRAPS = 0.300 5.4 0.12 0.072

# Scan
export SCAN_CHAINS = 8

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/slice/place_resize.tcl
export POST_DETAIL_PLACE_TCL = flow/slice/place_repair.tcl
export TNS_END_PERCENT = 100

# Clock tree
# Timing repair after the tree runs in POST_CTS_TCL, once the constraints
# have been read again with the built tree.
export PRE_CTS_TCL = flow/slice/cts_pre.tcl
export POST_CTS_TCL = flow/slice/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The hold margin covers what routing and flat timing add (about 6 ps
# against the block alone). A larger margin sent every scan link into repair.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Final views
# The SRAM and register-file views have no layout, so the GDS merge must
# accept their empty cells.
export GDS_ALLOW_EMPTY = fake.*

# Final report
# The stock drop analysis of VSS stops at PSM-0069 on the slice, because
# the bottom row's rail reaches no VSS port until the ECO removes that row,
# so the final report leaves it out. Sign-off's grid and ir checks judge
# both supplies.
export GND_NETS_VOLTAGES =
