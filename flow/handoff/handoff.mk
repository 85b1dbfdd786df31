# Hand-off views and pin orders

HANDOFF_THREADS := 2
HANDOFF_WORK = build/handoff
HANDOFF_PINS = handoff/pins
HANDOFF_OPENROAD = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS = slow typical fast

# Each level's database and GDS default to the ones that its sign-off
# configuration judges.
HANDOFF_CONFIG_FILE = $(shell $(HANDOFF_PYTHON) flow/handoff/signoff_config.py $(1) file $(2))
HANDOFF_SLICE_CONFIG = signoff/ahc_slice.toml
HANDOFF_SLICE_ODB = $(call HANDOFF_CONFIG_FILE,$(HANDOFF_SLICE_CONFIG),odb)
HANDOFF_SLICE_GDS = $(call HANDOFF_CONFIG_FILE,$(HANDOFF_SLICE_CONFIG),gds)
HANDOFF_BASE_CONFIG = signoff/ahc_cluster.toml
HANDOFF_BASE_ODB = $(call HANDOFF_CONFIG_FILE,$(HANDOFF_BASE_CONFIG),odb)
HANDOFF_BASE_GDS = $(call HANDOFF_CONFIG_FILE,$(HANDOFF_BASE_CONFIG),gds)
HANDOFF_ECO_CONFIG = signoff/ahc_cluster_eco.toml
HANDOFF_ECO_ODB = $(call HANDOFF_CONFIG_FILE,$(HANDOFF_ECO_CONFIG),odb)
HANDOFF_ECO_GDS = $(call HANDOFF_CONFIG_FILE,$(HANDOFF_ECO_CONFIG),gds)

# The top reads the slice through the views that its flow and sign-off read
HANDOFF_SLICE_VIEWS = build/slice
HANDOFF_SRAM_LIBS = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(HANDOFF_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: handoff handoff-slice handoff-base handoff-eco handoff-pins-slice handoff-pins-base handoff-pins-eco \
  pin-order-check pin-order-selftest

handoff: handoff-slice handoff-base handoff-eco pin-order-check

# Parasitics of every corner
# The kit has one set of extraction rules (rcx_patterns.rules), so each
# corner's SPEF is a copy of the one extraction.
define handoff_spef
	set -o pipefail; env PLATFORM_DIR=$(HANDOFF_PLATFORM) EXTRACT_INPUT=$(2) EXTRACT_OUTPUT=$(3)/$(1)_slow.spef \
	  $(HANDOFF_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(3)/logs/extract.log
	cp $(3)/$(1)_slow.spef $(3)/$(1)_typ.spef
	cp $(3)/$(1)_slow.spef $(3)/$(1)_fast.spef
endef

# Netlist, constraints of every mode and GDS
# Arguments: design, database, folder, sign-off configuration, macro views
define handoff_netlist_sdc_gds
	set -o pipefail; env PLATFORM_DIR=$(HANDOFF_PLATFORM) HANDOFF_CORNER=slow HANDOFF_MACRO_LIBS="$(5)" \
	  HANDOFF_ODB=$(2) HANDOFF_NETLIST=$(3)/$(1).v $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl 2>&1 | tee $(3)/logs/netlist.log
	set -o pipefail; for mode in $$($(HANDOFF_PYTHON) flow/handoff/signoff_config.py $(4) modes); do \
	  env PLATFORM_DIR=$(HANDOFF_PLATFORM) HANDOFF_CORNER=slow HANDOFF_MACRO_LIBS="$(5)" HANDOFF_ODB=$(2) \
	    HANDOFF_SPEF=$(3)/$(1)_slow.spef HANDOFF_CONFIG=$(4) HANDOFF_PYTHON=$(HANDOFF_PYTHON) HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=$(3)/$(1)_$$mode.sdc $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl 2>&1 | tee $(3)/logs/sdc_$$mode.log || exit 1; \
	done
	cp $(6) $(3)/$(1).gds
endef

# Slice: the abstract and timing views are written by the slice's own
# scripts, as make slice-views writes them for the top
handoff-slice: HANDOFF_FOLDER = $(HANDOFF_WORK)/ahc_slice
handoff-slice: handoff-pins-slice
	test -f "$(HANDOFF_SLICE_ODB)" && test -f "$(HANDOFF_SLICE_GDS)"
	test "$(notdir $(HANDOFF_SLICE_ODB))" = 6_final.odb
	mkdir -p $(HANDOFF_FOLDER)/logs
	$(call handoff_spef,ahc_slice,$(HANDOFF_SLICE_ODB),$(HANDOFF_FOLDER))
	set -o pipefail; env PLATFORM_DIR=$(HANDOFF_PLATFORM) SLICE_VIEWS=$(HANDOFF_FOLDER) SLICE_VIEW_ODB=$(HANDOFF_SLICE_ODB) \
	  $(HANDOFF_OPENROAD) flow/slice/abstract.tcl 2>&1 | tee $(HANDOFF_FOLDER)/logs/abstract.log
	tclsh flow/top/slice_lef.tcl $(HANDOFF_FOLDER)/ahc_slice_abstract.lef $(HANDOFF_FOLDER)/ahc_slice.lef
	set -o pipefail; for corner in $(HANDOFF_CORNERS); do \
	  env PLATFORM_DIR=$(HANDOFF_PLATFORM) SLICE_RESULTS=$(dir $(HANDOFF_SLICE_ODB)) SLICE_SDC=constraints/ahc_slice.sdc \
	    SLICE_VIEWS=$(HANDOFF_FOLDER) SLICE_TIMING_VIEWS=1 SLICE_CORNER=$$corner $(HANDOFF_OPENROAD) flow/slice/timing_view.tcl 2>&1 | tee $(HANDOFF_FOLDER)/logs/view_$$corner.log || exit 1; \
	done
	$(call handoff_netlist_sdc_gds,ahc_slice,$(HANDOFF_SLICE_ODB),$(HANDOFF_FOLDER),$(HANDOFF_SLICE_CONFIG),$(HANDOFF_SRAM_LIBS),$(HANDOFF_SLICE_GDS))
	cp $(HANDOFF_PINS)/ahc_slice.pins $(HANDOFF_FOLDER)/

# Top revisions: the abstract is clipped to the outline like the slice's,
# and each timing view is written from the main mode's constraints
handoff-base: HANDOFF_NAME = ahc_cluster_base
handoff-base: HANDOFF_CONFIG = $(HANDOFF_BASE_CONFIG)
handoff-base: HANDOFF_ODB = $(HANDOFF_BASE_ODB)
handoff-base: HANDOFF_GDS = $(HANDOFF_BASE_GDS)
handoff-base: handoff-pins-base
handoff-eco: HANDOFF_NAME = ahc_cluster_eco
handoff-eco: HANDOFF_CONFIG = $(HANDOFF_ECO_CONFIG)
handoff-eco: HANDOFF_ODB = $(HANDOFF_ECO_ODB)
handoff-eco: HANDOFF_GDS = $(HANDOFF_ECO_GDS)
handoff-eco: handoff-pins-eco

handoff-base handoff-eco: HANDOFF_FOLDER = $(HANDOFF_WORK)/$(HANDOFF_NAME)
handoff-base handoff-eco: HANDOFF_TOP_LIBS = $(HANDOFF_SLICE_VIEWS)/ahc_slice_%.lib
handoff-base handoff-eco:
	test -f "$(HANDOFF_ODB)" && test -f "$(HANDOFF_GDS)"
	mkdir -p $(HANDOFF_FOLDER)/logs
	$(call handoff_spef,ahc_cluster,$(HANDOFF_ODB),$(HANDOFF_FOLDER))
	set -o pipefail; env HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_ABSTRACT=$(HANDOFF_FOLDER)/ahc_cluster_abstract.lef \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl 2>&1 | tee $(HANDOFF_FOLDER)/logs/abstract.log
	tclsh flow/top/slice_lef.tcl $(HANDOFF_FOLDER)/ahc_cluster_abstract.lef $(HANDOFF_FOLDER)/ahc_cluster.lef
	set -o pipefail; main_mode=$$($(HANDOFF_PYTHON) flow/handoff/signoff_config.py $(HANDOFF_CONFIG) modes | cut -d' ' -f1); \
	for corner in $(HANDOFF_CORNERS); do \
	  view=$${corner/typical/typ}; \
	  env PLATFORM_DIR=$(HANDOFF_PLATFORM) HANDOFF_CORNER=$$corner HANDOFF_MACRO_LIBS="$(HANDOFF_TOP_LIBS)" \
	    HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_FOLDER)/ahc_cluster_$$view.spef HANDOFF_CONFIG=$(HANDOFF_CONFIG) \
	    HANDOFF_PYTHON=$(HANDOFF_PYTHON) HANDOFF_MODE=$$main_mode HANDOFF_VIEWS=$(HANDOFF_FOLDER) \
	    $(HANDOFF_OPENROAD) flow/handoff/timing_view.tcl 2>&1 | tee $(HANDOFF_FOLDER)/logs/view_$$corner.log || exit 1; \
	done
	$(call handoff_netlist_sdc_gds,ahc_cluster,$(HANDOFF_ODB),$(HANDOFF_FOLDER),$(HANDOFF_CONFIG),$(HANDOFF_TOP_LIBS),$(HANDOFF_GDS))
	cp $(HANDOFF_PINS)/$(HANDOFF_NAME).pins $(HANDOFF_FOLDER)/

# Pin order of each level, committed under handoff/pins
handoff-pins-slice:
	test -f "$(HANDOFF_SLICE_ODB)"
	mkdir -p $(HANDOFF_PINS)
	env PINS_DATABASE=$(HANDOFF_SLICE_ODB) PINS_OUTPUT=$(HANDOFF_PINS)/ahc_slice.pins PINS_TARGET=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/pin_order.tcl

handoff-pins-base:
	test -f "$(HANDOFF_BASE_ODB)"
	mkdir -p $(HANDOFF_PINS)
	env PINS_DATABASE=$(HANDOFF_BASE_ODB) PINS_OUTPUT=$(HANDOFF_PINS)/ahc_cluster_base.pins PINS_TARGET=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/pin_order.tcl

handoff-pins-eco:
	test -f "$(HANDOFF_ECO_ODB)"
	mkdir -p $(HANDOFF_PINS)
	env PINS_DATABASE=$(HANDOFF_ECO_ODB) PINS_OUTPUT=$(HANDOFF_PINS)/ahc_cluster_eco.pins PINS_TARGET=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/pin_order.tcl

# Memory-side bus in the same order in both revisions
pin-order-check:
	tclsh flow/handoff/pin_order_check.tcl $(HANDOFF_PINS)/ahc_cluster_base.pins $(HANDOFF_PINS)/ahc_cluster_eco.pins

# The same check on hand-written good and bad cases
pin-order-selftest:
	flow/handoff/pin_order_selftest.sh
