# Atomic home cluster

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
THREADS ?= 8

.PHONY: all test bench check-early signoff signoff-record signoff-slice signoff-cluster signoff-cluster-eco model clean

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
# slice, 5 h for the base top, 2.5 h for the ECO revision and 3 h for the three
# sign-off runs), so `make signoff RESUME=1` continues a build that stopped:
# it skips the stages and checks that build/release/summary.txt lists as
# passed. It refuses on a checkout with changes, and on a summary begun on
# another commit unless the commits since then change only the records
# (runs/ and README.md) or files that only the checks read (the bench, the
# documents, the models, the project's own test scripts and the sign-off
# configuration) or the top's own inputs. A change of the checks' inputs
# runs every check again, a new runs/signoff.csv, which the sign-off runs
# compare with, runs them again, and a change of the top's inputs runs every
# top stage again and keeps the slice's.
#
# The release runs compare their figures with runs/signoff.csv and cannot
# write it. After a build whose figures moved, `make signoff-record` runs
# the three levels without the release bars and writes the file; commit it,
# then continue with `make signoff RESUME=1`.
SIGNOFF_STAGES = slice-synth slice-floorplan slice-place slice-check slice-cts slice-grt slice-route slice-eco slice-final \
  slice-clock-final slice-views top-synth top-floorplan top-place top-cts top-grt top-route top-route-eco top-eco top-final \
  top-eco-rev
SIGNOFF_CHECKS = signoff-slice signoff-cluster signoff-cluster-eco targets targets-eco scan-shift xprop targets-selftest \
  scan-shift-selftest xprop-selftest handoff
RESUME ?= 0
# Files that only the checks read: a resumed build keeps its stages and runs
# every check again when they change. No stage reads signoff/, the sign-off
# command's configuration and pending rows.
RESUME_CHECK_INPUTS = doc/|model/|tb/|tests/|designs/|scripts/write_designs\.py$$|signoff/
# Files that only the top's stages read (both revisions), apart from the
# slice view script that slice-views runs: a resumed build runs every top
# stage and every check again from an empty top folder when they change, and
# keeps the slice's stages. This holds while the top's make files set no
# slice variable, which the resume checks.
RESUME_TOP_INPUTS = flow/top/|flow/top_eco/|constraints/ahc_cluster|rtl/top/
RESUME_TOP_EXCEPT = flow/top/slice_lef\.tcl
# Files that only the slice's ECO and later stages read, apart from the top's
# own use of the common ECO scripts: a resumed build keeps the slice's stages
# up to its detailed route, and runs the slice's ECO and later stages, every
# top stage and every check again.
RESUME_SLICE_ECO_INPUTS = flow/slice/eco\.tcl|flow/common/(eco|eco_route|extract)\.(tcl|sh)
RESUME_SLICE_ECO_STAGES = slice-eco slice-final slice-clock-final slice-views
space := $(subst ,, )
RELEASE_SUMMARY = build/release/summary.txt

signoff:
	@mkdir -p build/release
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then \
	  echo "make signoff: the checkout has changes; commit them first"; exit 1; fi; \
	if [ "$(RESUME)" = 1 ]; then \
	  previous=$$(sed -n 's/^commit //p; s/^resumed on //p' $(RELEASE_SUMMARY) 2>/dev/null | tail -1); \
	  if [ -z "$$previous" ]; then echo "make signoff: no summary to resume in $(RELEASE_SUMMARY)"; exit 1; fi; \
	  if [ "$$previous" != "$$commit" ]; then \
	    changed=$$(git diff --name-only "$$previous" "$$commit") || exit 1; \
	    others=$$(echo "$$changed" | grep -v -E '^(runs/|README\.md$$|$(RESUME_CHECK_INPUTS))'); \
	    top_only=$$(echo "$$others" | grep -E '^($(RESUME_TOP_INPUTS))' | grep -v -x -E '$(RESUME_TOP_EXCEPT)'); \
	    others=$$(echo "$$others" | grep -v -x -F -f <(echo "$$top_only")); \
    slice_eco=$$(echo "$$others" | grep -x -E '$(RESUME_SLICE_ECO_INPUTS)'); \
    others=$$(echo "$$others" | grep -v -x -F -f <(echo "$$slice_eco")); \
	    if [ -n "$$others" ]; then \
	      echo "make signoff: $(RELEASE_SUMMARY) was last run on commit $$previous, and these files changed since:"; \
	      echo "$$others"; echo "run without RESUME"; exit 1; fi; \
	    if [ -n "$$top_only" ] && grep -q -E '^\s*(override\s+)?SLICE_[A-Z0-9_]*\s*[:?+!]?=' flow/top/top.mk flow/top_eco/top_eco.mk; then \
	      echo "make signoff: the top's make files set a slice variable, so a change of the top's files may change the slice; run without RESUME"; exit 1; fi; \
	    echo "make signoff: resuming the build of commit $$previous on $$commit, which changes these files:"; \
	    echo "$$changed"; \
	    echo "resumed on $$commit" >> $(RELEASE_SUMMARY); \
    if [ -n "$$slice_eco" ]; then \
      echo "make signoff: the slice's ECO inputs changed, so the slice's ECO and later stages, every top stage and every check run again"; \
      sed -i -E '/^pass ($(subst $(space),|,$(RESUME_SLICE_ECO_STAGES))|top-[a-z-]*|$(subst $(space),|,$(SIGNOFF_CHECKS)))$$/d' $(RELEASE_SUMMARY); \
      rm -rf build/top build/top_eco; fi; \
	    if [ -n "$$top_only" ]; then \
	      echo "make signoff: the top's inputs changed, so every top stage and every check runs again from an empty top folder"; \
	      sed -i -E '/^pass (top-[a-z-]*|$(subst $(space),|,$(SIGNOFF_CHECKS)))$$/d' $(RELEASE_SUMMARY); \
	      rm -rf build/top build/top_eco; fi; \
	    if echo "$$changed" | grep -qx runs/signoff.csv; then sed -i '/^pass signoff-/d' $(RELEASE_SUMMARY); fi; \
	    if echo "$$changed" | grep -q -E '^($(RESUME_CHECK_INPUTS))'; then \
	      echo "make signoff: checks' inputs changed, so every check runs again"; \
	      sed -i -E '/^pass ($(subst $(space),|,$(SIGNOFF_CHECKS)))$$/d' $(RELEASE_SUMMARY); fi; \
	  fi; \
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
	  if $(MAKE) --no-print-directory $$check SIGNOFF_RUN_FLAGS=--release \
	    SCAN_SLICE_DB=build/slice/results/asap7/ahc_slice/base/6_final.odb \
	    SCAN_TOP_DB=build/top/results/asap7/ahc_cluster/base/6_final.odb \
	    SCAN_ECO_DB=build/top_eco/results/asap7/ahc_cluster/base/6_final.odb SCAN_FINAL=1; then \
	    echo "pass $$check" >> $(RELEASE_SUMMARY); \
	  else \
	    echo "FAIL $$check" >> $(RELEASE_SUMMARY); \
	  fi; \
	done
	@cat $(RELEASE_SUMMARY)
	@! grep -q '^FAIL' $(RELEASE_SUMMARY)

# Write the three levels' figures to runs/signoff.csv, without the release
# bars, which refuse to record
signoff-record:
	$(MAKE) --no-print-directory signoff-slice SIGNOFF_RUN_FLAGS=--record
	$(MAKE) --no-print-directory signoff-cluster SIGNOFF_RUN_FLAGS=--record
	$(MAKE) --no-print-directory signoff-cluster-eco SIGNOFF_RUN_FLAGS=--record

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
