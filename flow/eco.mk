# RELEASE 1.1 ECO
# The change stands in eco/ as patches on the frozen sources. The patched copy lives in the build folder, so
# the release-1.0 sources and databases stay as they are.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/testbench.patch
ECO_DESIGN_INPUTS = design.json $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"] + [d["model"]]))')

.PHONY: eco-sources

eco-sources:
	$(call stage,$(ECO_SRC)/design.json,$(ECO_DESIGN_INPUTS) $(ECO_PATCHES) scripts/eco_sources.py,\
	  python3 scripts/eco_sources.py --out $(ECO_SRC) $(ECO_PATCHES))

clean::
	rm -rf $(ECO)

# The patched testbench and model on the frozen RTL, where the new tests must fail
ECO_FROZEN_SRC = $(ECO)/src_frozen
.PHONY: eco-bench-frozen
eco-bench-frozen:
	python3 scripts/eco_sources.py --out $(ECO_FROZEN_SRC) eco/model.patch eco/testbench.patch
	signoff run signoff/fathom_smb_eco1.toml --only bench -D eco_src=$(ECO_FROZEN_SRC) -j $(THREADS) --out $(ECO)/bench_frozen

# SYNTHESIS
# The patched top with the release's synthesis script and settings
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
.PHONY: synth-eco
synth-eco: eco-sources $(PAIR_VIEWS_TARGET)
	$(call stage,$(ECO)/synth/synth.v,$(ECO_RTL) $(TOP_SDC) $(PAIR_LIB_SLOW) $(PLL_LIB_SLOW) $(COMMON_TCL) tools/top_synth.tcl tools/top_synth.mk tools/tools.mk,\
	  mkdir -p $(ECO)/synth && \
	  $(call synthesize_top,fathom_smb,$(ECO_RTL),$(TOP_SDC),$(ECO)/synth,$(PAIR_LIB_SLOW) $(PLL_LIB_SLOW),smb_lane_pair))

# PATCH
# The patched netlist's fan-in cone of the sixteen drop counters, as cells and connections for the routed top
ECO_REGISTERS := ^u_core_regs\.drops\[
ECO_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: eco-patch route-eco gds-eco
eco-patch: synth-eco $(if $(PAIR_ROUTED),pair-lef-top)
	$(call stage,$(ECO)/patch.txt,$(ECO)/synth/synth.v $(PAIR_LEF) $(PLL_LEF) scripts/eco_cone.py,\
	  python3 scripts/eco_cone.py $(ECO)/synth/synth.v --lef $(ECO_CELL_LEFS) $(PAIR_LEF) $(PLL_LEF) \
	    --registers '$(ECO_REGISTERS)' --out $(ECO)/patch.txt > $(ECO)/patch.log)

# LAYOUT
# The patch on the released routed top: new cells placed with every start cell held, incremental routing,
# repair of what the change breaks, and fill
ECO_INPUTS = $(TOP)/route.odb $(ECO)/patch.txt $(TOP_SDC) $(PAIR_LEF) $(PAIR_LIB_SLOW) $(PAIR_LIB_FAST) $(PLL_LIB_FAST) \
	$(COMMON_TCL) $(TOP_LAYOUT_TCL) flow/eco/eco.tcl tools/tools.mk
route-eco: eco-patch route-top
	$(call stage,$(ECO)/route.odb,$(ECO_INPUTS),\
	  $(TOP_ENV) ECO_OUT=$(ECO) ECO_START_DB=$(TOP)/route.odb ECO_PATCH=$(ECO)/patch.txt \
	  $(call layout,flow/eco/eco.tcl,$(ECO)/eco.log))

# GDS
# The ECO's DEF streamed as the top's is, with the partition's layout taken in
gds-eco: route-eco
	@$(MAKE) --no-print-directory gds-top TOP_LAYOUT=$(ECO) THREADS=$(THREADS)

# EXCEPTIONS
# The committed list of removed cells that the frozen check excepts must be the one that this layout made.
.PHONY: check-eco-except check-floorplan-eco clock-report-eco checks-eco flat-timing-eco pll-ir-eco
check-eco-except: route-eco
	@python3 scripts/eco_except.py $(ECO)/eco_changes.txt --out $(ECO)/except.toml && \
	  { cmp -s $(ECO)/except.toml signoff/fathom_smb_eco1.except.toml && echo "PASS eco except: the committed list is this layout's" || \
	    { echo "FAIL eco except: signoff/fathom_smb_eco1.except.toml differs from $(ECO)/except.toml"; exit 1; }; }

# CHECKS ON THE ECO LAYOUT
# The top's own checks, each pointed at the ECO's layout, netlist, sign-off run and patched RTL
ECO_SIGNOFF = $(BUILD)/signoff/fathom_smb_eco1
check-floorplan-eco: route-eco
	CHECK_DEF=$(ECO)/route.def PAIR_LEF=$(PAIR_LEF) PLL_LEF=$(PLL_LEF) \
	  $(call layout,scripts/check_top_floorplan.tcl,$(ECO)/check_floorplan.log); \
	  status=$$?; grep -E '^(PASS|FAIL|  chain|floorplan check)' $(ECO)/check_floorplan.log; exit $$status

# The ECO adds no flop and keeps the tree, so insertion and skew must equal those of the released top.
clock-report-eco: route-eco clock-report-top
	@$(MAKE) --no-print-directory clock-report-top TOP_LAYOUT=$(ECO) THREADS=$(THREADS) || status=1; \
	for corner in slow fast; do \
	  released=$$(grep -o 'insertion [0-9.]* ps.*skew [0-9.]* ps' $(TOP)/clock_$$corner.log); \
	  changed=$$(grep -o 'insertion [0-9.]* ps.*skew [0-9.]* ps' $(ECO)/clock_$$corner.log); \
	  if [ -n "$$released" ] && [ "$$released" = "$$changed" ]; then echo "PASS clock $$corner unchanged from the released top"; \
	  else echo "FAIL clock $$corner: released '$$released', ECO '$$changed'"; status=1; fi; \
	done; exit $${status:-0}

ECO_CHECK_VARS = CHECKS_DIR=$(ECO)/checks SCAN_TOP_NETLIST=$(ECO)/route.v SCAN_TOP_LOG=$(ECO)/check_floorplan.log \
	SLVT_TOP_DEF=$(ECO)/route.def FOUR_STATE_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(FOUR_STATE_RTL))"
checks-eco:
	$(MAKE) -k checks $(ECO_CHECK_VARS) THREADS=$(THREADS)

flat-timing-eco:
	$(MAKE) flat-timing FLAT_TOP_RUN=$(ECO_SIGNOFF) FLAT_DIR=$(ECO)/flat THREADS=$(THREADS)

pll-ir-eco:
	$(MAKE) pll-ir PLL_IR_RUN=$(ECO_SIGNOFF) THREADS=$(THREADS)

# PICTURE
# The ECO's new cells (yellow) among the released top's cells, for the release notes
.PHONY: picture-eco
picture-eco: route-eco
	$(call stage,$(ECO)/eco_cells.png,$(ECO)/route.def $(PAIR_LEF) $(PLL_LEF) flow/eco/picture.tcl $(COMMON_TCL),\
	  PICTURE_DEF=$(ECO)/route.def PICTURE_PNG=$(ECO)/eco_cells_full.png PICTURE_WIDTH=640 PAIR_LEF=$(PAIR_LEF) PLL_LEF=$(PLL_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/eco/picture.tcl > $(ECO)/picture.log 2>&1 && \
	  convert $(ECO)/eco_cells_full.png -colors 64 PNG8:$(ECO)/eco_cells.png)

# PORT REPORTS
# The forwarded clock and the partitions' port-group slack, as for the released top, on the ECO's layout
.PHONY: forwarded-clock-eco budget-slack-eco
forwarded-clock-eco: route-eco
	@$(MAKE) --no-print-directory forwarded-clock-top TOP_LAYOUT=$(ECO) THREADS=$(THREADS)

budget-slack-eco: route-eco
	@$(MAKE) --no-print-directory budget-slack-top TOP_LAYOUT=$(ECO) THREADS=$(THREADS)

