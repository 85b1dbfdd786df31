# Targets that signoff does not measure

TARGETS_WORK ?= build/targets
TARGETS_THREADS ?= 2

# Final views of both levels
TARGETS_SLICE_FINAL = build/slice/results/asap7/ahc_slice/base/6_final
TARGETS_TOP_FINAL = build/top/results/asap7/ahc_cluster/base/6_final
TARGET_SLICE_ODB ?= $(TARGETS_SLICE_FINAL).odb
TARGET_TOP_ODB ?= $(TARGETS_TOP_FINAL).odb

# Signoff's reports, for the utilization beside ours and the workload power
TARGET_SLICE_SIGNOFF ?= build/signoff/ahc_slice
TARGET_SLICE_POWER ?= $(TARGET_SLICE_SIGNOFF)/power/instances.tsv
TARGET_TOP_SIGNOFF ?= build/signoff/ahc_cluster
TARGET_TOP_POWER ?= $(TARGET_TOP_SIGNOFF)/power/instances.tsv

# Memory ceiling of each run in kB, because the machine is shared
TARGETS_MEMORY ?= 16000000

TARGETS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TARGET_WORK=$(TARGETS_WORK)
TARGETS_OPENROAD = openroad -no_init -threads $(TARGETS_THREADS) -exit
TARGETS_STA = sta -no_init -threads $(TARGETS_THREADS) -exit

.PHONY: targets targets-selftest target-utilization target-slvt target-channels target-pins \
  target-routing-layers target-ir-drop target-flat-clock target-flat-timing target-flat-setup-cells

targets: target-utilization target-slvt target-channels target-pins target-routing-layers \
  target-ir-drop target-flat-clock target-flat-timing

# Run one script, keep its log, and pass only on its PASS line
# $(1) is the log name, $(2) the command.
define target_run
	@mkdir -p $(TARGETS_WORK)
	@echo "== $(1)"
	@set -o pipefail; ulimit -v $(TARGETS_MEMORY); \
	  env $(TARGETS_ENV) $(2) 2>&1 | tee $(TARGETS_WORK)/$(1).log | grep -E -v '^(\[WARNING|Warning)'; \
	  status=$$?; \
	  verdicts=$$(grep -c -E '^(PASS|FAIL) ' $(TARGETS_WORK)/$(1).log); \
	  if [ $$status -ne 0 ] || [ "$$verdicts" != 1 ] || ! grep -q '^PASS ' $(TARGETS_WORK)/$(1).log; then \
	    echo "$(1): no pass (exit $$status, $$verdicts verdict lines)"; exit 1; fi
endef

# Run one script on a bad input and require its failure for the stated reason
# $(1) is the log name, $(2) the command, $(3) a pattern of the FAIL line.
define target_expect_fail
	@mkdir -p $(TARGETS_WORK)/selftest
	@echo "== self-test $(1): expecting a FAIL line with '$(3)'"
	@if ulimit -v $(TARGETS_MEMORY) && env $(TARGETS_ENV) $(2) > $(TARGETS_WORK)/selftest/$(1).log 2>&1; then \
	  echo "SELFTEST FAIL $(1): the script passed on a bad input"; exit 1; fi
	@if ! grep -E '^FAIL ' $(TARGETS_WORK)/selftest/$(1).log | grep -q -E '$(3)'; then \
	  echo "SELFTEST FAIL $(1): no FAIL line with '$(3)'"; tail -n 5 $(TARGETS_WORK)/selftest/$(1).log; exit 1; fi
	@echo "SELFTEST PASS $(1): $$(grep -E '^FAIL ' $(TARGETS_WORK)/selftest/$(1).log)"
endef

# Slice utilization
target-utilization:
	$(call target_run,utilization,TARGET_ODB=$(TARGET_SLICE_ODB) TARGET_SIGNOFF=$(TARGET_SLICE_SIGNOFF) \
	  $(TARGETS_OPENROAD) scripts/targets/utilization.tcl)

# SLVT share at each level and overall
target-slvt:
	$(call target_run,slvt,TARGET_SLICE_ODB=$(TARGET_SLICE_ODB) TARGET_TOP_ODB=$(TARGET_TOP_ODB) \
	  $(TARGETS_OPENROAD) scripts/targets/slvt.tcl)

# Channels between slices
target-channels:
	$(call target_run,channels,TARGET_TOP_ODB=$(TARGET_TOP_ODB) $(TARGETS_OPENROAD) scripts/targets/channels.tcl)

# Pin sides and order
target-pins:
	$(call target_run,pins,TARGET_SLICE_ODB=$(TARGET_SLICE_ODB) TARGET_TOP_ODB=$(TARGET_TOP_ODB) \
	  $(TARGETS_OPENROAD) scripts/targets/pins.tcl)

# Routing layers of each level
target-routing-layers:
	$(call target_run,routing_layers_slice,TARGET_LEVEL=slice TARGET_ODB=$(TARGET_SLICE_ODB) \
	  TARGET_SIGNAL_LAYERS="M2 M6" TARGET_POWER_LAYERS="M1 M2 M5 M6" \
	  $(TARGETS_OPENROAD) scripts/targets/routing_layers.tcl)
	$(call target_run,routing_layers_top,TARGET_LEVEL=top TARGET_ODB=$(TARGET_TOP_ODB) \
	  TARGET_SIGNAL_LAYERS="M2 M7" TARGET_POWER_LAYERS="M1 M2 M5 M7 M8 M9" \
	  $(TARGETS_OPENROAD) scripts/targets/routing_layers.tcl)

# Static IR drop of each level
target-ir-drop:
	$(call target_run,ir_drop_slice,TARGET_LEVEL=slice TARGET_LIMIT_PCT=1.0 TARGET_ODB=$(TARGET_SLICE_ODB) \
	  TARGET_SDC=constraints/ahc_slice.sdc TARGET_POWER="$(TARGET_SLICE_POWER)" \
	  $(TARGETS_OPENROAD) scripts/targets/ir_drop.tcl)
	$(call target_run,ir_drop_top,TARGET_LEVEL=top TARGET_LIMIT_PCT=2.0 TARGET_ODB=$(TARGET_TOP_ODB) \
	  TARGET_SDC=constraints/ahc_cluster.sdc TARGET_POWER="$(TARGET_TOP_POWER)" \
	  TARGET_SLICE_POWER="$(TARGET_SLICE_POWER)" $(TARGETS_OPENROAD) scripts/targets/ir_drop.tcl)

# Flat views of both levels
# The flat runs read sign-off's final netlists and its parasitics of each
# corner (SS, TT, FF), so a full sign-off run of each level comes first.
TARGET_FLAT_TOP_NETLIST ?= $(TARGET_TOP_SIGNOFF)/layout/final.v
TARGET_FLAT_SLICE_NETLIST ?= $(TARGET_SLICE_SIGNOFF)/layout/final.v
targets_flat = TARGET_TOP_NETLIST=$(TARGET_FLAT_TOP_NETLIST) TARGET_TOP_SPEF=$(TARGET_TOP_SIGNOFF)/parasitics/$(1).spef \
  TARGET_SLICE_NETLIST=$(TARGET_FLAT_SLICE_NETLIST) TARGET_SLICE_SPEF=$(TARGET_SLICE_SIGNOFF)/parasitics/$(1).spef

# Flat runs hold all nine netlists and their parasitics
target-flat-clock target-flat-timing: TARGETS_MEMORY = 32000000

# Flat insertion delay and skew, one corner a session
TARGETS_FLAT_CLOCK = $(TARGETS_STA) scripts/targets/flat_clock.tcl

target-flat-clock:
	$(call target_run,flat_clock_slow,TARGET_CORNER=slow $(call targets_flat,SS) $(TARGETS_FLAT_CLOCK))
	$(call target_run,flat_clock_typical,TARGET_CORNER=typical $(call targets_flat,TT) $(TARGETS_FLAT_CLOCK))
	$(call target_run,flat_clock_fast,TARGET_CORNER=fast $(call targets_flat,FF) $(TARGETS_FLAT_CLOCK))

# Flat setup at the slow corner and hold at the slow and fast corners, in both modes
TARGETS_FLAT_TIMING = $(TARGETS_STA) scripts/targets/flat_timing.tcl

target-flat-timing:
	$(call target_run,flat_timing_func_slow,TARGET_MODE=func TARGET_CORNER=slow $(call targets_flat,SS) $(TARGETS_FLAT_TIMING))
	$(call target_run,flat_timing_shift_slow,TARGET_MODE=shift TARGET_CORNER=slow $(call targets_flat,SS) $(TARGETS_FLAT_TIMING))
	$(call target_run,flat_timing_func_fast,TARGET_MODE=func TARGET_CORNER=fast $(call targets_flat,FF) $(TARGETS_FLAT_TIMING))
	$(call target_run,flat_timing_shift_fast,TARGET_MODE=shift TARGET_CORNER=fast $(call targets_flat,FF) $(TARGETS_FLAT_TIMING))

# Top cells on flat setup paths below a margin, listed for the SLVT swap
# stage (flow/top/eco_vt_swap.tcl). The list is committed, so this runs only
# when the flat timing changes.
TARGET_SWAP_MARGIN_PS ?= 15
TARGET_SWAP_LIST ?= flow/top/flat_setup_base.txt
target-flat-setup-cells: TARGETS_MEMORY = 32000000
target-flat-setup-cells:
	$(call target_run,flat_setup_cells,TARGET_MODE=func TARGET_CORNER=slow TARGET_SWAP_MARGIN_PS=$(TARGET_SWAP_MARGIN_PS) \
	  TARGET_SWAP_LIST=$(TARGET_SWAP_LIST) $(call targets_flat,SS) $(TARGETS_STA) scripts/targets/flat_setup_cells.tcl)

# Each script on a bad input
targets-selftest:
	$(call target_expect_fail,utilization,TARGET_ODB=$(TARGET_SLICE_ODB) \
	  TARGET_SIGNOFF=tests/cases/targets/signoff_without_utilization \
	  $(TARGETS_OPENROAD) scripts/targets/utilization.tcl,utilisation_pct 0 times)
	@mkdir -p $(TARGETS_WORK)/selftest
	env AREA_INPUT=$(TARGET_SLICE_ODB) AREA_POINTS=8 AREA_OUTPUT=$(TARGETS_WORK)/selftest/more_area.odb \
	  $(TARGETS_OPENROAD) scripts/targets/add_area.tcl
	$(call target_expect_fail,utilization_band,TARGET_ODB=$(TARGETS_WORK)/selftest/more_area.odb \
	  $(TARGETS_OPENROAD) scripts/targets/utilization.tcl,outside 50% to 56%)
	$(call target_expect_fail,slvt,TARGET_SLICE_ODB=$(TARGET_SLICE_ODB) TARGET_TOP_ODB=$(TARGET_SLICE_ODB) \
	  $(TARGETS_OPENROAD) scripts/targets/slvt.tcl,the top holds 0 slices)
	@mkdir -p $(TARGETS_WORK)/selftest
	env MOVE_INPUT=$(TARGET_TOP_ODB) MOVE_UM=5 MOVE_OUTPUT=$(TARGETS_WORK)/selftest/wide_channel.odb \
	  $(TARGETS_OPENROAD) scripts/targets/move_slice.tcl
	$(call target_expect_fail,channels,TARGET_TOP_ODB=$(TARGETS_WORK)/selftest/wide_channel.odb \
	  $(TARGETS_OPENROAD) scripts/targets/channels.tcl,widest channel 14\.99)
	$(call target_expect_fail,pins,TARGET_SLICE_ODB=$(TARGET_TOP_ODB) TARGET_TOP_ODB=$(TARGET_TOP_ODB) \
	  $(TARGETS_OPENROAD) scripts/targets/pins.tcl,pins)
	@grep -q -E '^MISSED slice: [0-9]+ signal pins, 1193' $(TARGETS_WORK)/selftest/pins.log
	env PIN_INPUT=$(TARGET_TOP_ODB) PIN_MOVE_UM=20 PIN_OUTPUT=$(TARGETS_WORK)/selftest/south_pin_moved.odb \
	  $(TARGETS_OPENROAD) scripts/targets/move_pin.tcl
	$(call target_expect_fail,pins_south,TARGET_SLICE_ODB=$(TARGET_SLICE_ODB) \
	  TARGET_TOP_ODB=$(TARGETS_WORK)/selftest/south_pin_moved.odb $(TARGETS_OPENROAD) scripts/targets/pins.tcl,pins)
	@grep -q -E '^MISSED top south: 1 pins not on the south edge at a channel mouth' $(TARGETS_WORK)/selftest/pins_south.log
	env WIRE_INPUT=$(TARGET_SLICE_ODB) WIRE_LAYER=M8 WIRE_OUTPUT=$(TARGETS_WORK)/selftest/wire_on_m8.odb \
	  $(TARGETS_OPENROAD) scripts/targets/add_wire.tcl
	$(call target_expect_fail,routing_layers,TARGET_LEVEL=slice TARGET_ODB=$(TARGETS_WORK)/selftest/wire_on_m8.odb \
	  TARGET_SIGNAL_LAYERS="M2 M6" TARGET_POWER_LAYERS="M1 M2 M5 M6" \
	  $(TARGETS_OPENROAD) scripts/targets/routing_layers.tcl,routing_layers slice: signal)
	@grep -q '^MISSED signal routing on M2 to M6, outside it: 1 M8 wire' $(TARGETS_WORK)/selftest/routing_layers.log
	$(call target_expect_fail,ir_drop,TARGET_LEVEL=slice TARGET_LIMIT_PCT=1.0 TARGET_ODB=$(TARGET_SLICE_ODB) \
	  TARGET_SDC=constraints/ahc_slice.sdc TARGET_POWER=tests/cases/targets/power_table_short_row.tsv \
	  $(TARGETS_OPENROAD) scripts/targets/ir_drop.tcl,unparsed line)
	set -o pipefail; env RAIL_INPUT=$(TARGET_SLICE_ODB) RAIL_KEEP_UM=1 RAIL_OUTPUT=$(TARGETS_WORK)/selftest/loose_rail.odb \
	  $(TARGETS_OPENROAD) scripts/targets/cut_rail.tcl | tee $(TARGETS_WORK)/selftest/cut_rail.log
	$(call target_expect_fail,ir_drop_loose_rail,TARGET_LEVEL=slice TARGET_LIMIT_PCT=1.0 \
	  TARGET_ODB=$(TARGETS_WORK)/selftest/loose_rail.odb TARGET_SDC=constraints/ahc_slice.sdc \
	  TARGET_POWER="$(TARGET_SLICE_POWER)" $(TARGETS_OPENROAD) scripts/targets/ir_drop.tcl,ir_drop slice: VDD ([2-9]|[1-9][0-9])\.)
	@rail=$$(sed -n 's/^Cut the VDD rail at y = \([0-9.]*\) um.*/\1/p' $(TARGETS_WORK)/selftest/cut_rail.log); \
	  if [ -z "$$rail" ] || ! grep -q -E "^VDD: worst node .* at \([0-9.]+, $$rail\) um" $(TARGETS_WORK)/selftest/ir_drop_loose_rail.log; then \
	    echo "SELFTEST FAIL ir_drop_loose_rail: the worst VDD node is not on the cut rail at y = $$rail um"; exit 1; fi
	$(call target_expect_fail,flat_clock,TARGET_CORNER=typical $(call targets_flat,TT) \
	  TARGET_SLICE_SPEF=$(TARGETS_WORK)/selftest/no_such.spef $(TARGETS_STA) scripts/targets/flat_clock.tcl,no_such.spef)
	$(call target_expect_fail,flat_timing,TARGET_CORNER=slow TARGET_MODE=func $(call targets_flat,SS) \
	  TARGET_TOP_SPEF=$(TARGETS_WORK)/selftest/no_such.spef $(TARGETS_STA) scripts/targets/flat_timing.tcl,no_such.spef)
	@echo "SELFTEST PASS: every target script failed on its bad input"

# ECO revision
# The ECO's own runs read its sign-off folder, and the latency comparison
# reads the base's beside it, so a full sign-off run of both comes first.
TARGET_ECO_SIGNOFF ?= build/signoff/ahc_cluster_eco
TARGET_ECO_NETLIST ?= build/top_eco/results/asap7/ahc_cluster/base/6_final.v
TARGET_ECO_SDC = constraints/ahc_cluster_eco.sdc
TARGET_ECO_TOLERANCE_PS ?= 5
TARGETS_ECO_ARRIVALS = $(TARGETS_WORK)/eco
targets_flat_eco = TARGET_TOP_NETLIST=$(TARGET_ECO_SIGNOFF)/layout/final.v TARGET_TOP_SPEF=$(TARGET_ECO_SIGNOFF)/parasitics/$(1).spef \
  TARGET_SLICE_NETLIST=$(TARGET_FLAT_SLICE_NETLIST) TARGET_SLICE_SPEF=$(TARGET_SLICE_SIGNOFF)/parasitics/$(1).spef

.PHONY: targets-eco targets-eco-selftest target-eco-fabric-budget target-eco-flat-clock target-eco-flat-timing \
  target-eco-latency

targets-eco: target-eco-fabric-budget target-eco-flat-clock target-eco-flat-timing target-eco-latency

target-eco-flat-clock target-eco-flat-timing target-eco-latency: TARGETS_MEMORY = 32000000

# Fabric budgets of the ECO constraints in func, at least 625 ps
target-eco-fabric-budget:
	$(call target_run,eco_fabric_budget,TARGET_ECO_NETLIST=$(TARGET_ECO_NETLIST) TARGET_ECO_SDC=$(TARGET_ECO_SDC) \
	  $(TARGETS_STA) scripts/targets/eco_fabric_budget.tcl)

# Flat insertion delay and skew of the ECO, one corner a session
target-eco-flat-clock:
	$(call target_run,eco_flat_clock_slow,TARGET_CORNER=slow TARGET_SDC=$(TARGET_ECO_SDC) $(call targets_flat_eco,SS) $(TARGETS_FLAT_CLOCK))
	$(call target_run,eco_flat_clock_typical,TARGET_CORNER=typical TARGET_SDC=$(TARGET_ECO_SDC) $(call targets_flat_eco,TT) $(TARGETS_FLAT_CLOCK))
	$(call target_run,eco_flat_clock_fast,TARGET_CORNER=fast TARGET_SDC=$(TARGET_ECO_SDC) $(call targets_flat_eco,FF) $(TARGETS_FLAT_CLOCK))

# Flat setup and hold of the ECO with its own constraints, in both modes
target-eco-flat-timing:
	$(call target_run,eco_flat_timing_func_slow,TARGET_MODE=func TARGET_CORNER=slow TARGET_SDC=$(TARGET_ECO_SDC) $(call targets_flat_eco,SS) $(TARGETS_FLAT_TIMING))
	$(call target_run,eco_flat_timing_shift_slow,TARGET_MODE=shift TARGET_CORNER=slow TARGET_SDC=$(TARGET_ECO_SDC) $(call targets_flat_eco,SS) $(TARGETS_FLAT_TIMING))
	$(call target_run,eco_flat_timing_func_fast,TARGET_MODE=func TARGET_CORNER=fast TARGET_SDC=$(TARGET_ECO_SDC) $(call targets_flat_eco,FF) $(TARGETS_FLAT_TIMING))
	$(call target_run,eco_flat_timing_shift_fast,TARGET_MODE=shift TARGET_CORNER=fast TARGET_SDC=$(TARGET_ECO_SDC) $(call targets_flat_eco,FF) $(TARGETS_FLAT_TIMING))

# Write the register arrivals of one flat run, whatever its verdict
# target-flat-clock and target-eco-flat-clock judge the limits; here only the
# arrival file must come out. $(1) is the log name, $(2) the file, $(3) the
# command.
define target_arrivals
	@mkdir -p $(TARGETS_ECO_ARRIVALS)
	@rm -f $(2)
	@echo "== $(1): register arrivals to $(2)"
	@ulimit -v $(TARGETS_MEMORY); env $(TARGETS_ENV) TARGET_ARRIVALS=$(2) $(3) > $(TARGETS_WORK)/$(1).log 2>&1; \
	  grep -E '^(PASS|FAIL) ' $(TARGETS_WORK)/$(1).log; \
	  if [ ! -s $(2) ]; then echo "$(1): no arrivals written"; tail -n 5 $(TARGETS_WORK)/$(1).log; exit 1; fi
endef

# Every register's clock arrival in the ECO against the base, at SS, TT and FF
targets_eco_latency = TARGET_CORNER=$(1) TARGET_BASE_ARRIVALS=$(TARGETS_ECO_ARRIVALS)/base_$(1).tsv \
  TARGET_ECO_ARRIVALS=$(TARGETS_ECO_ARRIVALS)/eco_$(1).tsv TARGET_TOLERANCE_PS=$(TARGET_ECO_TOLERANCE_PS) \
  tclsh scripts/targets/eco_latency.tcl

target-eco-latency:
	$(call target_arrivals,arrivals_base_slow,$(TARGETS_ECO_ARRIVALS)/base_slow.tsv,TARGET_CORNER=slow \
	  $(call targets_flat,SS) $(TARGETS_FLAT_CLOCK))
	$(call target_arrivals,arrivals_eco_slow,$(TARGETS_ECO_ARRIVALS)/eco_slow.tsv,TARGET_CORNER=slow \
	  TARGET_SDC=$(TARGET_ECO_SDC) $(call targets_flat_eco,SS) $(TARGETS_FLAT_CLOCK))
	$(call target_run,eco_latency_slow,$(call targets_eco_latency,slow))
	$(call target_arrivals,arrivals_base_typical,$(TARGETS_ECO_ARRIVALS)/base_typical.tsv,TARGET_CORNER=typical \
	  $(call targets_flat,TT) $(TARGETS_FLAT_CLOCK))
	$(call target_arrivals,arrivals_eco_typical,$(TARGETS_ECO_ARRIVALS)/eco_typical.tsv,TARGET_CORNER=typical \
	  TARGET_SDC=$(TARGET_ECO_SDC) $(call targets_flat_eco,TT) $(TARGETS_FLAT_CLOCK))
	$(call target_run,eco_latency_typical,$(call targets_eco_latency,typical))
	$(call target_arrivals,arrivals_base_fast,$(TARGETS_ECO_ARRIVALS)/base_fast.tsv,TARGET_CORNER=fast \
	  $(call targets_flat,FF) $(TARGETS_FLAT_CLOCK))
	$(call target_arrivals,arrivals_eco_fast,$(TARGETS_ECO_ARRIVALS)/eco_fast.tsv,TARGET_CORNER=fast \
	  TARGET_SDC=$(TARGET_ECO_SDC) $(call targets_flat_eco,FF) $(TARGETS_FLAT_CLOCK))
	$(call target_run,eco_latency_fast,$(call targets_eco_latency,fast))

# The ECO scripts on bad inputs, and the comparison on a good one
TARGET_ECO_SELFTEST_NETLIST ?= build/top/synth.v
targets_eco_latency_case = TARGET_CORNER=slow TARGET_BASE_ARRIVALS=tests/cases/eco/arrivals_base.tsv \
  TARGET_ECO_ARRIVALS=tests/cases/eco/arrivals_$(1).tsv TARGET_TOLERANCE_PS=$(TARGET_ECO_TOLERANCE_PS) tclsh scripts/targets/eco_latency.tcl

targets-eco-selftest:
	$(call target_expect_fail,eco_fabric_budget,TARGET_ECO_NETLIST=$(TARGET_ECO_SELFTEST_NETLIST) \
	  TARGET_ECO_SDC=tests/cases/eco/fabric_budget_credit_left_out.sdc \
	  $(TARGETS_STA) scripts/targets/eco_fabric_budget.tcl,inputs 475\.0 ps)
	@grep -q -E '^  under the budget: \{fab_rsp0_credit \(475\.0 ps\)\} \{fab_rsp1_credit \(475\.0 ps\)\}$$' \
	  $(TARGETS_WORK)/selftest/eco_fabric_budget.log
	$(call target_expect_fail,eco_latency_shifted,$(call targets_eco_latency_case,shifted),1 shifted beyond it)
	$(call target_expect_fail,eco_latency_early,$(call targets_eco_latency_case,early),1 shifted beyond it)
	$(call target_expect_fail,eco_latency_missing,$(call targets_eco_latency_case,missing),1 missing)
	$(call target_run,eco_latency_noise,$(call targets_eco_latency_case,noise))
	@echo "SELFTEST PASS: every ECO script failed on its bad input"
