# Atomic home cluster

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
THREADS ?= 8

.PHONY: all test bench check-early signoff signoff-slice signoff-cluster signoff-cluster-eco model clean

all: test

# Fragments by level
-include flow/slice/slice.mk
-include flow/top/top.mk
-include model/model.mk
-include scripts/targets/targets.mk
-include tests/tests.mk
-include tests/pdn/pdn.mk
-include tests/cases/router_block/router_block.mk
-include flow/top_eco/top_eco.mk
-include flow/handoff/handoff.mk

# Run what CI runs
test:
	bash .ci/run

# Judge the sources of both levels
bench:
	$(SIGNOFF) run signoff/ahc_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/ahc_cluster.toml --only lock,design,bench

# Rebuild both levels to GDS from a clean checkout, then run sign-off and
# the project's own checks. Every step runs, so the summary lists all misses.
SIGNOFF_STAGES = slice-synth slice-floorplan slice-place slice-check slice-cts slice-grt slice-route slice-eco slice-final \
  slice-clock-final slice-views top-synth top-floorplan top-place top-cts top-grt top-route top-route-eco top-eco top-final \
  top-eco-rev
SIGNOFF_CHECKS = signoff-slice signoff-cluster signoff-cluster-eco targets targets-eco scan-shift xprop targets-selftest \
  scan-shift-selftest xprop-selftest handoff

signoff:
	@mkdir -p build/release
	@rm -f build/release/summary.txt
	@for stage in $(SIGNOFF_STAGES); do \
	  echo "== $$stage"; \
	  if ! $(MAKE) --no-print-directory $$stage; then echo "FAIL $$stage" >> build/release/summary.txt; echo "stopped at $$stage"; cat build/release/summary.txt; exit 1; fi; \
	  echo "pass $$stage" >> build/release/summary.txt; \
	done
	@for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check SCAN_SLICE_DB=build/slice/results/asap7/ahc_slice/base/6_final.odb \
	    SCAN_TOP_DB=build/top/results/asap7/ahc_cluster/base/6_final.odb; then \
	    echo "pass $$check" >> build/release/summary.txt; \
	  else \
	    echo "FAIL $$check" >> build/release/summary.txt; \
	  fi; \
	done
	@cat build/release/summary.txt
	@! grep -q '^FAIL' build/release/summary.txt

# Run the sign-off command on one level, in its default folder, which the
# cluster's level check reads
signoff-slice:
	ulimit -s unlimited; $(SIGNOFF) run signoff/ahc_slice.toml -j $(THREADS)

signoff-cluster:
	ulimit -s unlimited; $(SIGNOFF) run signoff/ahc_cluster.toml -j $(THREADS)

signoff-cluster-eco:
	ulimit -s unlimited; $(SIGNOFF) run signoff/ahc_cluster_eco.toml -j $(THREADS)

clean:
	rm -rf build/*
