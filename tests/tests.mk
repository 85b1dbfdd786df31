# Scan shift and four-state reset targets

# The placed databases serve while the layout is built. make signoff gives
# the final databases of the slice and both revisions, with SCAN_FINAL=1.
SCAN_SLICE_DB ?= build/slice/placed.odb
SCAN_TOP_DB ?= build/top/placed.odb
SCAN_ECO_DB ?=
SCAN_FINAL ?= 0
SCAN_WORK ?= build/scan
XPROP_WORK ?= build/xprop

.PHONY: scan-shift scan-shift-selftest xprop xprop-selftest

# Shift every chain of each level on the netlists of the databases
scan-shift:
	SCAN_FINAL=$(SCAN_FINAL) tests/scan/scan_shift.sh $(SCAN_WORK)/shift $(SCAN_SLICE_DB) $(SCAN_TOP_DB) $(SCAN_ECO_DB)

# Damage two slice chains and require the check to fail on exactly those
scan-shift-selftest:
	tests/scan/scan_selftest.sh $(SCAN_WORK)/selftest $(SCAN_SLICE_DB)

# Simulate the RTL in four states through every reset
xprop:
	tests/xprop/xprop.sh $(XPROP_WORK)/check

# Leave one reset flop unknown and require the check to fail
xprop-selftest:
	tests/xprop/xprop.sh $(XPROP_WORK)/selftest selftest

# The rules of make signoff RESUME=1 on committed changes in a scratch clone
.PHONY: resume-selftest
resume-selftest:
	tests/resume/resume_selftest.sh build/resume_selftest
