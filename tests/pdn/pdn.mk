# Power grid stack test: the top's via stacks against the kit's deck

PDN_WORK ?= build/pdn

.PHONY: pdn-stack pdn-stack-selftest

# Build the top's grid over a small core and count the deck's markers
pdn-stack:
	tests/pdn/stack.sh $(PDN_WORK)/check flow/top/pdn.tcl

# The same grid with the stack's default cut pitch and rows, which must fail
pdn-stack-selftest:
	mkdir -p $(PDN_WORK)/selftest
	sed -e 's/-layers {M5 M8} -cut_pitch 0.078 -max_rows 8/-layers {M5 M8}/' flow/top/pdn.tcl >$(PDN_WORK)/selftest/pdn.tcl
	! grep -q -- '-max_rows 8' $(PDN_WORK)/selftest/pdn.tcl
	if tests/pdn/stack.sh $(PDN_WORK)/selftest $(PDN_WORK)/selftest/pdn.tcl; then \
	  echo "FAIL pdn-stack-selftest: the default stack passed"; exit 1; \
	elif grep -q '^FAIL pdn stack: V6.S.1-2-3 [1-9]' $(PDN_WORK)/selftest/drc.log; then \
	  echo "PASS pdn-stack-selftest: the default stack fails on V6 spacing"; \
	else \
	  echo "FAIL pdn-stack-selftest: the check stopped without counting markers"; exit 1; \
	fi
