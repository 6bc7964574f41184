# RESET ENABLES
# No load enable of the register crossing's hold registers may lie in the fan-out of the AXI reset
# synchronizer, so that the reset can never part them from the request, whose start it gates. The netlist is
# read as it is: a synthesized or a routed top.
RESET_CHECK_NETLIST ?= $(BUILD)/top/route.v
RESET_CHECK_LEF ?= $(wildcard $(BUILD)/top/pair_lef/smb_lane_pair.lef) $(PLL_LEF)
RESET_CHECK_ARGS ?=
RESET_CHECK_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_CHECK_LIBERTY = $(foreach vt,LVT RVT SLVT,\
	$(RESET_CHECK_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(RESET_CHECK_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(RESET_CHECK_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(RESET_CHECK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(RESET_CHECK_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: check-reset-enables test-reset-enables

check-reset-enables:
	@python3 scripts/check_reset_enables.py $(RESET_CHECK_NETLIST) --liberty $(RESET_CHECK_LIBERTY) \
	  --lef $(RESET_CHECK_LEF) $(RESET_CHECK_ARGS)

# Small netlists in the styles of both releases, synthesized and routed, and cases where the check cannot run.
# Each case must give exactly the reached, note and verdict lines of its .expected file, and the exit status of
# its verdict. The partition stays an unknown master here, since its LEF is a build product.
RESET_CASES := tests/cases/reset_enables
RESET_CASES_OUT = $(BUILD)/test/reset_enables
RESET_CASE_LIBERTY = $(foreach vt,LVT RVT,\
	$(RESET_CHECK_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(RESET_CHECK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(RESET_CHECK_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

test-reset-enables:
	@mkdir -p $(RESET_CASES_OUT)
	@status=0; \
	while read -r name netlist options; do \
	  log=$(RESET_CASES_OUT)/$$name.log; \
	  python3 scripts/check_reset_enables.py $(RESET_CASES)/$$netlist --liberty $(RESET_CASE_LIBERTY) \
	    --lef $(PLL_LEF) $$options < /dev/null > $$log; \
	  code=$$?; \
	  expected=$$(tail -n 1 $(RESET_CASES)/$$name.expected | grep -q '^PASS' && echo 0 || echo 1); \
	  if [ $$code -eq $$expected ] && grep -E '^(  reached|  note|PASS|FAIL)' $$log | cmp -s - $(RESET_CASES)/$$name.expected; then \
	    echo "PASS reset enables case $$name"; \
	  else \
	    echo "FAIL reset enables case $$name: exit $$code, see $$log"; status=1; \
	  fi; \
	done < $(RESET_CASES)/cases.txt; \
	exit $$status

test: test-reset-enables
