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

# Rebuild both levels to GDS from a clean checkout, then run sign-off with
# the release bars and the project's own checks. Every check runs, so the
# summary lists all misses.
#
# The whole build takes longer than one working session (about 2 h for the
# slice, 3.5 h for the top, 2.5 h for the ECO revision and 3 h for the three
# sign-off runs), so `make signoff RESUME=1` continues a build that stopped:
# it skips the stages and checks that build/release/summary.txt lists as
# passed. It refuses unless the summary was begun on the commit checked out
# now and the checkout has no change, so every stage of one summary was
# built from one commit. `make signoff RECORD=1` also writes the sign-off
# runs' figures to runs/signoff.csv (--record), the one file the build may
# change in the checkout.
SIGNOFF_STAGES = slice-synth slice-floorplan slice-place slice-check slice-cts slice-grt slice-route slice-eco slice-final \
  slice-clock-final slice-views top-synth top-floorplan top-place top-cts top-grt top-route top-route-eco top-eco top-final \
  top-eco-rev
SIGNOFF_CHECKS = signoff-slice signoff-cluster signoff-cluster-eco targets targets-eco scan-shift xprop targets-selftest \
  scan-shift-selftest xprop-selftest handoff
RESUME ?= 0
RECORD ?= 0
RELEASE_SUMMARY = build/release/summary.txt

signoff:
	@mkdir -p build/release
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain --untracked-files=no -- . ':!runs/signoff.csv')" ]; then \
	  echo "make signoff: the checkout has changes; commit them first"; exit 1; fi; \
	if [ "$(RESUME)" = 1 ]; then \
	  if ! head -1 $(RELEASE_SUMMARY) 2>/dev/null | grep -qx "commit $$commit"; then \
	    echo "make signoff: $(RELEASE_SUMMARY) was not begun on commit $$commit; run without RESUME"; exit 1; fi; \
	  sed -i '/^FAIL /d' $(RELEASE_SUMMARY); \
	else \
	  echo "commit $$commit" > $(RELEASE_SUMMARY); \
	fi
	@for stage in $(SIGNOFF_STAGES); do \
	  if grep -qx "pass $$stage" $(RELEASE_SUMMARY); then echo "== $$stage passed before"; continue; fi; \
	  echo "== $$stage $$(date -u +%FT%TZ)"; \
	  if ! $(MAKE) --no-print-directory $$stage; then echo "FAIL $$stage" >> $(RELEASE_SUMMARY); echo "stopped at $$stage"; cat $(RELEASE_SUMMARY); exit 1; fi; \
	  echo "pass $$stage" >> $(RELEASE_SUMMARY); \
	done
	@for check in $(SIGNOFF_CHECKS); do \
	  if grep -qx "pass $$check" $(RELEASE_SUMMARY); then echo "== $$check passed before"; continue; fi; \
	  echo "== $$check $$(date -u +%FT%TZ)"; \
	  if $(MAKE) --no-print-directory $$check SIGNOFF_RUN_FLAGS="--release $(if $(filter 1,$(RECORD)),--record)" \
	    SCAN_SLICE_DB=build/slice/results/asap7/ahc_slice/base/6_final.odb \
	    SCAN_TOP_DB=build/top/results/asap7/ahc_cluster/base/6_final.odb; then \
	    echo "pass $$check" >> $(RELEASE_SUMMARY); \
	  else \
	    echo "FAIL $$check" >> $(RELEASE_SUMMARY); \
	  fi; \
	done
	@cat $(RELEASE_SUMMARY)
	@! grep -q '^FAIL' $(RELEASE_SUMMARY)

# Run the sign-off command on one level, in its default folder, which the
# cluster's level check reads (make signoff adds --release)
SIGNOFF_RUN_FLAGS ?=
signoff-slice:
	ulimit -s unlimited; $(SIGNOFF) run signoff/ahc_slice.toml -j $(THREADS) $(SIGNOFF_RUN_FLAGS)

signoff-cluster:
	ulimit -s unlimited; $(SIGNOFF) run signoff/ahc_cluster.toml -j $(THREADS) $(SIGNOFF_RUN_FLAGS)

signoff-cluster-eco:
	ulimit -s unlimited; $(SIGNOFF) run signoff/ahc_cluster_eco.toml -j $(THREADS) $(SIGNOFF_RUN_FLAGS)

clean:
	rm -rf build/*
