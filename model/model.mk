# Protocol and pipeline models

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 600
MODEL_CC := cc -O2 -mcx16
MODEL_RUNS := retry_grant slice_pipeline slice_pipeline_fill
MODEL_COUNTEREXAMPLES := retry_grant_written retry_grant_no_generation

# Error that each counterexample must find
MODEL_EXPECT_retry_grant_written := invariant "resend waiting at the head has an operation to wait for" failed
MODEL_EXPECT_retry_grant_no_generation := invariant "record check matches exactly the granted records" failed

.PHONY: model model-counterexample model-tools

# Report every run, then fail if any run failed or did not complete
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.result) | model-tools
	@echo "model: results"
	@cat $^
	@! grep -q -v '^PASS ' $^

# Pass only when every counterexample finds its error
model-counterexample: $(MODEL_COUNTEREXAMPLES:%=$(MODEL_DIR)/%.found) | model-tools
	@echo "model-counterexample: results"
	@cat $^
	@! grep -q -v '^FOUND ' $^

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler (cc) found" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)

# Write the variants, and fail when a substitution finds nothing
$(MODEL_DIR)/retry_grant.m: model/retry_grant.m | model-tools
	cp $< $@

$(MODEL_DIR)/retry_grant_written.m: model/retry_grant.m | model-tools
	sed 's/^  RESERVE_FOR_RESENDS: true;/  RESERVE_FOR_RESENDS: false;/' $< > $@
	grep -q '^  RESERVE_FOR_RESENDS: false;' $@

$(MODEL_DIR)/retry_grant_no_generation.m: model/retry_grant.m | model-tools
	sed 's/^  CHECK_GENERATION: true;/  CHECK_GENERATION: false;/' $< > $@
	grep -q '^  CHECK_GENERATION: false;' $@

$(MODEL_DIR)/slice_pipeline.m: model/slice_pipeline.m | model-tools
	cp $< $@

$(MODEL_DIR)/slice_pipeline_fill.m: model/slice_pipeline.m | model-tools
	sed -e 's/^  ROWS: 4;/  ROWS: 2;/' -e 's/^  LINES: 4;/  LINES: 2;/' \
	    -e 's/^  FILLS: false;/  FILLS: true;/' -e 's/^  ADDRESSES: LINES;/  ADDRESSES: LINES + 1;/' $< > $@
	test $$(grep -c -E '^  (ROWS: 2|LINES: 2|FILLS: true|ADDRESSES: LINES \+ 1);' $@) -eq 4

# Counterexamples search with one thread, so their traces are the shortest
$(MODEL_COUNTEREXAMPLES:%=$(MODEL_DIR)/%.c): MODEL_THREADS := 1

# Generate and compile the verifier
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Run the verifier and judge its closing lines
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.verifier
	@echo "model: running $*"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n -E 's/^\t([0-9]+) states, ([0-9]+) rules fired in .*/\1 states, \2 rules/p' $(MODEL_DIR)/$*.log | tail -n 1); \
	if [ $$status -eq 0 ] && grep -q -P '^\tNo error found\.$$' $(MODEL_DIR)/$*.log && [ -n "$$states" ]; then \
	  echo "PASS $* ($$states, $$seconds s)" > $@; \
	else \
	  reason=$$(grep -m 1 -A 2 -E 'error trace for the error|liveness property .* violated' $(MODEL_DIR)/$*.log | grep -v -E '^\s*$$|error trace for' | head -n 1 | sed -E 's/^\s+//'); \
	  [ $$status -eq 124 ] && reason="did not complete in $(MODEL_TIMEOUT) s"; \
	  [ -z "$$reason" ] && reason="verifier exited $$status without a closing status"; \
	  echo "FAIL $* ($$reason, $${states:-no state count}, $$seconds s)" > $@; \
	  echo "model: $* failed: $$reason, trace:"; \
	  grep -E '^(Startstate|Rule) ' $(MODEL_DIR)/$*.log | sed -E 's/ fired\.$$//' | nl -w 3 -s '  '; \
	fi; \
	cat $@

# Run a counterexample and check that it finds its error
$(MODEL_DIR)/%.found: $(MODEL_DIR)/%.verifier
	@echo "model: running $*, expecting a counterexample"
	@rm -f $@
	@expect='$(MODEL_EXPECT_$*)'; \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n -E 's/^\t([0-9]+) states, ([0-9]+) rules fired in .*/\1 states/p' $(MODEL_DIR)/$*.log | tail -n 1); \
	steps=$$(grep -c -E '^Rule ' $(MODEL_DIR)/$*.log); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$expect" ] \
	    && grep -A 2 'error trace for the error' $(MODEL_DIR)/$*.log | grep -q -F "$$expect"; then \
	  echo "FOUND $* ($$expect, $$steps steps, $${states:-no state count}, $$seconds s)" > $@; \
	  echo "model: $* trace:"; \
	  grep -E '^(Startstate|Rule) ' $(MODEL_DIR)/$*.log | sed -E 's/ fired\.$$//' | nl -w 3 -s '  '; \
	else \
	  [ $$status -eq 124 ] && reason="did not complete in $(MODEL_TIMEOUT) s" || reason="verifier exited $$status"; \
	  echo "MISSED $* (expected $$expect, $$reason, $${states:-no state count}, $$seconds s)" > $@; \
	fi; \
	cat $@

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
