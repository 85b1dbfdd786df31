# Atomic home cluster

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
THREADS ?= 4

.PHONY: all test bench check-early signoff model clean

all: test

# Fragments by level
-include flow/slice/slice.mk
-include flow/top/top.mk
-include model/model.mk
-include scripts/targets/targets.mk
-include tests/tests.mk

# Run what CI runs
test:
	bash .ci/run

# Judge the sources of both levels
bench:
	$(SIGNOFF) run signoff/ahc_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/ahc_cluster.toml --only lock,design,bench

clean:
	rm -rf build/*
