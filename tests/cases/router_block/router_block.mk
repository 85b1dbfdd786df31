# Global route over a block abstract

ROUTER_BLOCK_WORK ?= build/router_block
ROUTER_BLOCK_CASE = tests/cases/router_block
ROUTER_BLOCK_OPEN_LAYERS ?= M6
ROUTER_BLOCK_OPENROAD = openroad -no_init -threads 2 -exit

.PHONY: router-block-case router-block-selftest

# Route over the top's copy of the block abstract, which must leave M7 open
router-block-case:
	mkdir -p $(ROUTER_BLOCK_WORK)/case
	tclsh flow/top/slice_lef.tcl $(ROUTER_BLOCK_CASE)/router_block.lef $(ROUTER_BLOCK_WORK)/case/router_block.lef \
	  $(ROUTER_BLOCK_OPEN_LAYERS)
	set -o pipefail; env ROUTER_BLOCK_LEF=$(ROUTER_BLOCK_WORK)/case/router_block.lef \
	  ROUTER_BLOCK_KEEPOUT="$(ROUTER_BLOCK_OPEN_LAYERS)" \
	  $(ROUTER_BLOCK_OPENROAD) $(ROUTER_BLOCK_CASE)/router_block.tcl 2>&1 | tee $(ROUTER_BLOCK_WORK)/case/route.log
	grep -q '^PASS router block:' $(ROUTER_BLOCK_WORK)/case/route.log

# Route over the abstract as written, which must fail on a blocked M7
router-block-selftest:
	mkdir -p $(ROUTER_BLOCK_WORK)/selftest
	if env ROUTER_BLOCK_LEF=$(ROUTER_BLOCK_CASE)/router_block.lef ROUTER_BLOCK_KEEPOUT= \
	  $(ROUTER_BLOCK_OPENROAD) $(ROUTER_BLOCK_CASE)/router_block.tcl >$(ROUTER_BLOCK_WORK)/selftest/route.log 2>&1; then \
	  echo "FAIL router-block-selftest: M7 passed over the abstract as written"; exit 1; \
	elif grep -q '^FAIL router block: M7 [0-9.]*% free' $(ROUTER_BLOCK_WORK)/selftest/route.log; then \
	  echo "PASS router-block-selftest: $$(grep '^FAIL router block' $(ROUTER_BLOCK_WORK)/selftest/route.log)"; \
	else \
	  echo "FAIL router-block-selftest: the case stopped before judging M7, see $(ROUTER_BLOCK_WORK)/selftest/route.log"; exit 1; \
	fi
