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
	$(call stage,$(ECO)/fathom_smb.gds,$(ECO)/route.def $(PAIR_GDS) $(PLATFORM)/KLayout/asap7.lyt,\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(ECO)/klayout.lyt --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(ECO) && \
	  GDS_ALLOW_EMPTY="fake.*|smb_pll" klayout -zz -rd design_name=fathom_smb -rd in_def=$(ECO)/route.def \
	    -rd in_files="$(PAIR_CELL_GDS) $(PAIR_GDS)" -rd seal_file= -rd out_file=$(ECO)/fathom_smb.gds \
	    -rd tech_file=$(ECO)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/gds.log 2>&1)
