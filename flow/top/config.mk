# Cluster top flow settings

export DESIGN_NAME = ahc_cluster
export DESIGN_NICKNAME = ahc_cluster
export PLATFORM = asap7

# Slice abstract
# Until the slice's views exist, synthesis reads the slice RTL as a black box,
# with the SRAM views to resolve its contents, so that it can run before the
# slice is built.
TOP_SLICE_LEF ?= build/slice/ahc_slice.lef
TOP_SLICE_LIB ?= build/slice/ahc_slice_slow.lib
TOP_SLICE_SOURCES = $(if $(wildcard $(TOP_SLICE_LIB)),,$(sort $(wildcard rtl/slice/*.sv)))
export ADDITIONAL_LEFS = $(wildcard $(TOP_SLICE_LEF))
export ADDITIONAL_LIBS = $(wildcard $(TOP_SLICE_LIB)) \
  $(if $(TOP_SLICE_SOURCES),$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib)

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
# The outline follows from the slice abstract: four columns of slices at
# SLICE_CHANNEL apart, two rows with the spine between them, and
# CORE_MARGIN_UM to the die edge.
export SPINE_HEIGHT = 110.0
export SLICE_CHANNEL = 10.0
export CORE_MARGIN_UM = 2.16
TOP_SLICE_SIZE := $(shell awk '/^ *SIZE / {print $$2, $$4; exit}' $(TOP_SLICE_LEF) 2>/dev/null)
TOP_OUTLINE := $(shell echo $(TOP_SLICE_SIZE) | awk -v spine=$(SPINE_HEIGHT) -v channel=$(SLICE_CHANNEL) -v margin=$(CORE_MARGIN_UM) \
  '{ width = 4 * $$1 + 3 * channel; height = 2 * $$2 + spine; printf "%.3f %.3f %.3f %.3f", width + 2 * margin, height + 2 * margin, width + margin, height + margin }')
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

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = flow/top/route_layers.tcl
