# RATE RUNS
# Testbench runs beyond the sign-off's twelve, on window shapes that the
# interface note's rates cover and that the release still misses. Outside CI
# and make test. A run passes only on the bench's own BENCH PASS, so a crash
# or a missing log fails the target.
RATES_DIR := build/rates
RATE_RUNS ?= input_rate:1 late_gaps:12
RATE_FILES = $(shell python3 -c 'import json; design = json.load(open("design.json")); \
  print(" ".join(design["files"] + design["bench"]["files"]))')

.PHONY: rate-runs

rate-runs:
	@mkdir -p $(RATES_DIR)
	@printf '%s\n' $(abspath models/asap7_cells.v $(MEMORY_MODELS) models/smb_pll.v $(RATE_FILES)) > $(RATES_DIR)/files.f
	@failed=0; \
	for run in $(RATE_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(RATES_DIR)/$$test.log; \
	  rm -f $$log; \
	  $(call check_simulate,$(RATES_DIR),$(RATES_DIR)/files.f,fathom_smb_tb,$(RATES_DIR)/$$test.log,+test=$$test +seed=$$seed); \
	  if grep -q '^BENCH PASS' $$log 2> /dev/null; then \
	    echo "PASS rate run $$test, seed $$seed"; \
	  else \
	    echo "FAIL rate run $$test, seed $$seed: $$(grep -c '^ERROR' $$log 2> /dev/null) errors, see $$log"; \
	    grep -m 3 '^ERROR' $$log 2> /dev/null; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
