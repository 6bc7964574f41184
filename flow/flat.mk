# FLAT CHECKS
# Both read finished layouts and never rebuild them, so a missing input fails the check.
FLAT_DIR := build/flat

.PHONY: flat-timing flat-estimate pll-ir pll-terminal

# FLAT TIMING
# The top's netlist with the partition's own netlist in all eight places, each level's extracted SPEF, and
# one session for each mode and corner. FLAT_TOP_DB, once set to a stage database of the top, takes the
# netlist from it and estimates the top's wires from placement, or from its global routes with
# FLAT_TOP_ESTIMATE=global_routing, in place of the top's sign-off outputs.
FLAT_PAIR_RUN ?= build/signoff/smb_lane_pair
FLAT_TOP_RUN ?= build/signoff/fathom_smb
FLAT_TOP_DB ?=
FLAT_TOP_ESTIMATE ?= placement
FLAT_PAIR_NETLIST ?= $(FLAT_PAIR_RUN)/layout/final.v
FLAT_PAIR_SPEF_SLOW ?= $(FLAT_PAIR_RUN)/parasitics/SS.spef
FLAT_PAIR_SPEF_FAST ?= $(FLAT_PAIR_RUN)/parasitics/FF.spef
FLAT_FUNC_SDC ?= constraints/fathom_smb_func.sdc
FLAT_SHIFT_SDC ?= constraints/fathom_smb_shift.sdc
FLAT_PLL_LIB_SLOW ?= views/smb_pll_ss.lib
FLAT_PLL_LIB_FAST ?= views/smb_pll_ff.lib
FLAT_INSERTION_LIMIT_PS ?= 595
FLAT_SKEW_LIMIT_PS ?= 100

ifeq ($(FLAT_TOP_DB),)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_SPEF_SLOW ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_TOP_RUN)/parasitics/FF.spef
FLAT_STAGE ?= top sign-off outputs in $(FLAT_TOP_RUN)
else
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/estimate/top.v
FLAT_TOP_SPEF_SLOW ?= $(FLAT_DIR)/estimate/top.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_DIR)/estimate/top.spef
FLAT_STAGE ?= $(FLAT_TOP_DB) ($(shell sha256sum $(FLAT_TOP_DB) 2>/dev/null | cut -c1-12)) with $(subst _, ,$(FLAT_TOP_ESTIMATE)) estimates
endif

# The clock gates' clock arc loses its condition in a run-time copy of the sequential libraries.
FLAT_GATE_LIBS := $(addprefix $(FLAT_DIR)/liberty/,$(notdir $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib)))
$(FLAT_DIR)/liberty/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

flat-estimate:
	@test -n "$(FLAT_TOP_DB)" && test -f "$(FLAT_TOP_DB)" || { echo "FAIL flat timing: no top database '$(FLAT_TOP_DB)'"; exit 1; }
	@mkdir -p $(FLAT_DIR)/estimate
	FLAT_ESTIMATE_DB=$(FLAT_TOP_DB) FLAT_ESTIMATE=$(FLAT_TOP_ESTIMATE) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_SLOW) \
	  FLAT_PAIR_LEF=$(PAIR_LEF) FLAT_PAIR_LIB=$(PAIR_LIB_SLOW) FLAT_PLL_LEF=$(PLL_LEF) FLAT_PLL_LIB=$(FLAT_PLL_LIB_SLOW) \
	  $(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/estimate/estimate.log)

flat-timing: $(FLAT_GATE_LIBS) $(if $(FLAT_TOP_DB),flat-estimate)
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    if [ $$mode = func ]; then sdc=$(FLAT_FUNC_SDC); else sdc=$(FLAT_SHIFT_SDC); fi; \
	    if [ $$corner = slow ]; then \
	      top_spef=$(FLAT_TOP_SPEF_SLOW); pair_spef=$(FLAT_PAIR_SPEF_SLOW); pll_lib=$(FLAT_PLL_LIB_SLOW); \
	    else \
	      top_spef=$(FLAT_TOP_SPEF_FAST); pair_spef=$(FLAT_PAIR_SPEF_FAST); pll_lib=$(FLAT_PLL_LIB_FAST); \
	    fi; \
	    out=$(FLAT_DIR)/$${mode}_$$corner; mkdir -p $$out; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$out FLAT_SDC=$$sdc FLAT_PLL_LIB=$$pll_lib \
	      FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$top_spef \
	      FLAT_PAIR_NETLIST=$(FLAT_PAIR_NETLIST) FLAT_PAIR_SPEF=$$pair_spef \
	      FLAT_GATE_LIB_DIR=$(FLAT_DIR)/liberty FLAT_STAGE="$(FLAT_STAGE)" \
	      FLAT_INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
	      $(call layout,scripts/flat_timing.tcl,$$out/flat.log) || status=1; \
	    grep -h '^\(PASS\|FAIL\) flat' $$out/flat.log || { echo "FAIL flat $$mode $$corner: no result, see $$out/flat.log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# PLL SUPPLY IR
# The static drop on the PLL's M7 supply pin shapes, from the current and voltage files of the top's
# sign-off ir check. The solver's terminal node of the PLL anchors the drop along each pin shape, so
# pll-terminal first confirms on a single strap that this node is tied to its pin node.
PLL_IR_RUN ?= $(BUILD)/signoff/fathom_smb
PLL_IR_INSTANCE ?= u_pll.u_pll
PLL_IR_LEF ?= views/smb_pll.lef
PLL_IR_LIMIT_PCT ?= 2.0
PLL_IR_SUPPLY_V ?= 0.7
PLL_TERMINAL_DIR := $(BUILD)/pll_terminal

pll-terminal:
	@mkdir -p $(PLL_TERMINAL_DIR)
	@status=0; \
	PLL_TERMINAL_OUT=$(PLL_TERMINAL_DIR) openroad -no_splash -no_init -threads 1 -exit tests/cases/pll_terminal.tcl \
	  > $(PLL_TERMINAL_DIR)/run.log 2>&1 || status=1; \
	grep -h '^\(PASS\|FAIL\) pll terminal' $(PLL_TERMINAL_DIR)/run.log || { echo "FAIL pll terminal: no result, see $(PLL_TERMINAL_DIR)/run.log"; status=1; }; \
	exit $$status

pll-ir: pll-terminal
	@python3 scripts/pll_ir.py $(PLL_IR_RUN) --lef $(PLL_IR_LEF) --instance '$(PLL_IR_INSTANCE)' \
	  --limit $(PLL_IR_LIMIT_PCT) --supply $(PLL_IR_SUPPLY_V)
