# Scan shift and four-state reset targets

SCAN_SLICE_DB ?= build/slice/placed.odb
SCAN_TOP_DB ?= build/top/placed.odb
SCAN_WORK ?= build/scan
XPROP_WORK ?= build/xprop

.PHONY: scan-shift scan-shift-selftest xprop xprop-selftest

# Shift every chain of both levels on the netlists of the databases
scan-shift:
	tests/scan/scan_shift.sh $(SCAN_WORK)/shift $(SCAN_SLICE_DB) $(SCAN_TOP_DB)

# Damage two slice chains and require the check to fail on exactly those
scan-shift-selftest:
	tests/scan/scan_selftest.sh $(SCAN_WORK)/selftest $(SCAN_SLICE_DB)

# Simulate the RTL in four states through every reset
xprop:
	tests/xprop/xprop.sh $(XPROP_WORK)/check

# Leave one reset flop unknown and require the check to fail
xprop-selftest:
	tests/xprop/xprop.sh $(XPROP_WORK)/selftest selftest
