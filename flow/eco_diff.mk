# RELEASE 1.2 FUNCTIONAL PATCH
# The smallest change that takes the routed base's connectivity to the new synthesized netlist, with every new
# gate in a spare cell's kind. The layout stage maps the gates onto spare cells and rewires the pins.
ECO2 = $(BUILD)/eco2
ECO2_BASE_DUMP ?= $(ECO2)/dump/route.txt
ECO2_NEW_NETLIST ?= $(ECO2)/synth/synth.v
ECO2_SPARE_KINDS := INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
	AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R SDFHx1_ASAP7_75t_L
ECO2_LIBERTY = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

# Functional mode holds scan_en and test_mode low. The scan outputs are left out because the chains are
# stitched after synthesis, so the new netlist drives them from ties.
ECO2_DIFF = python3 scripts/eco_diff.py --base $(ECO2_BASE_DUMP) --new $(ECO2_NEW_NETLIST) --liberty $(ECO2_LIBERTY) \
	--kinds $(ECO2_SPARE_KINDS) --constant scan_en=0 --constant test_mode=0 --ignore 'port:scan_out*' \
	--prefix eco2_ --work $(ECO2)/diff

.PHONY: eco2-patch eco2-patch-check
eco2-patch:
	$(call stage,$(ECO2)/patch.txt,$(ECO2_BASE_DUMP) $(ECO2_NEW_NETLIST) scripts/eco_diff.py,\
	  mkdir -p $(ECO2) && TMPDIR=/tmp $(ECO2_DIFF) --out $(ECO2)/patch.txt 2>&1 | tee $(ECO2)/patch.log)

# The patch file alone applied and proved again, as the layout stage will read it
eco2-patch-check: eco2-patch
	TMPDIR=/tmp $(ECO2_DIFF) --check $(ECO2)/patch.txt
