# Protocol and pipeline models

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 600
MODEL_CC := cc -O2 -mcx16
MODEL_RUNS := retry_grant retry_grant_hold slice_pipeline slice_pipeline_fill

.PHONY: model model-tools

# Report every run, then fail if any run failed or did not complete
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.result) | model-tools
	@echo "model: results"
	@cat $^
	@! grep -q -v '^PASS ' $^

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler (cc) found" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)

# Write the variants, and fail when a substitution finds nothing
$(MODEL_DIR)/retry_grant.m: model/retry_grant.m | model-tools
	cp $< $@

$(MODEL_DIR)/retry_grant_hold.m: model/retry_grant.m | model-tools
	sed 's/^  HOLD_FOR_RESENDS: false;/  HOLD_FOR_RESENDS: true;/' $< > $@
	grep -q '^  HOLD_FOR_RESENDS: true;' $@

$(MODEL_DIR)/slice_pipeline.m: model/slice_pipeline.m | model-tools
	cp $< $@

$(MODEL_DIR)/slice_pipeline_fill.m: model/slice_pipeline.m | model-tools
	sed -e 's/^  ROWS: 4;/  ROWS: 2;/' -e 's/^  LINES: 4;/  LINES: 2;/' \
	    -e 's/^  FILLS: false;/  FILLS: true;/' -e 's/^  ADDRESSES: LINES;/  ADDRESSES: LINES + 1;/' $< > $@
	test $$(grep -c -E '^  (ROWS: 2|LINES: 2|FILLS: true|ADDRESSES: LINES \+ 1);' $@) -eq 4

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

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
