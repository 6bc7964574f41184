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
