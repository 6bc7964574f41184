# RELEASE 1.2 METAL-ONLY ECO
# Design review L18 on the spare-cell base. The RTL patch stacks on release 1.1's. The change is derived from
# the patched netlist against the routed base and made with the base's spares, in metal only.
ECO2 = $(BUILD)/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES := $(ECO_PATCHES) eco/rtl_1.2.patch eco/testbench_1.2.patch
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(TOP_RTL))
ECO2_SIGNOFF = $(BUILD)/signoff/fathom_smb_eco2
SPARE_MASTERS := INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
	AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R SDFHx1_ASAP7_75t_L

.PHONY: eco2-sources synth-eco2 eco2-patch route-eco2 gds-eco2
eco2-sources:
	$(call stage,$(ECO2_SRC)/design.json,$(ECO_DESIGN_INPUTS) $(ECO2_PATCHES) scripts/eco_sources.py,\
	  python3 scripts/eco_sources.py --out $(ECO2_SRC) $(ECO2_PATCHES))

clean::
	rm -rf $(ECO2)

# SYNTHESIS
# The patched top with the release's synthesis script and settings, as the reference of the change
synth-eco2: eco2-sources $(PAIR_VIEWS_TARGET)
	$(call stage,$(ECO2)/synth/synth.v,$(ECO2_RTL) $(TOP_SDC) $(PAIR_LIB_SLOW) $(PLL_LIB_SLOW) $(COMMON_TCL) tools/top_synth.tcl tools/top_synth.mk tools/tools.mk,\
	  mkdir -p $(ECO2)/synth && \
	  $(call synthesize_top,fathom_smb,$(ECO2_RTL),$(TOP_SDC),$(ECO2)/synth,$(PAIR_LIB_SLOW) $(PLL_LIB_SLOW),smb_lane_pair))

# PATCH
# The smallest change that takes the routed base's connectivity to the patched netlist, each new gate in a
# spare's master, derived and proved by scripts/eco_diff.py. Functional mode holds scan_en and test_mode low.
# The scan outputs are left out, since the chains are stitched after synthesis and the new netlist drives them
# from ties. The AXI reset synchronizer's output may reach the changed hold registers only where their function
# needs it, which it never does (design review L18): pins of kept gates that still carry it are tied.
ECO2_LIBERTY = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
ECO2_DIFF = python3 scripts/eco_diff.py --base $(SPARE)/connectivity.txt --new $(ECO2)/synth/synth.v --liberty $(ECO2_LIBERTY) \
	--kinds $(SPARE_MASTERS) --constant scan_en=0 --constant test_mode=0 --ignore 'port:scan_out*' \
	--prefix eco2_ --work $(ECO2)/diff --keep-out 'u_reset_axi.stages[1]'
.PHONY: eco2-patch eco2-patch-check
eco2-patch: synth-eco2 dump-spare
	$(call stage,$(ECO2)/patch.txt,$(ECO2)/synth/synth.v $(SPARE)/connectivity.txt scripts/eco_diff.py,\
	  TMPDIR=/tmp $(ECO2_DIFF) --out $(ECO2)/patch.txt > $(ECO2)/patch.log 2>&1)

# The patch file alone applied and proved again, as the layout stage reads it
eco2-patch-check: eco2-patch
	TMPDIR=/tmp $(ECO2_DIFF) --check $(ECO2)/patch.txt

# LAYOUT
# The patch on the routed base: spares rewired, dead logic tied, changed nets routed again. Nothing is placed,
# moved, resized or removed. The router also moves wires of untouched nets, the partitions' clock trunk among
# them, so every clock net that the change did not touch takes the base's wiring back before the result is
# checked and written. A net whose old wiring then clashes with the change keeps the router's wiring, for up
# to four rounds.
ECO2_INPUTS = $(SPARE)/route.odb $(SPARE)/route.spef $(ECO2)/patch.txt $(TOP_SDC) $(PAIR_LIB_SLOW) $(PAIR_LIB_FAST) $(PLL_LIB_FAST) \
	$(SPARE)/route.def $(COMMON_TCL) $(TOP_LAYOUT_TCL) flow/eco2/eco.tcl flow/eco2/finish.tcl scripts/splice_nets.py tools/tools.mk
route-eco2: eco2-patch route-spare
	$(call stage,$(ECO2)/route.odb,$(ECO2_INPUTS),\
	  $(TOP_ENV) PAIR_LEF=$(SPARE)/pair_lef/smb_lane_pair.lef ECO_OUT=$(ECO2) ECO_START_DB=$(SPARE)/route.odb ECO_START_SPEF=$(SPARE)/route.spef ECO_PATCH=$(ECO2)/patch.txt \
	  $(call layout,flow/eco2/eco.tcl,$(ECO2)/eco.log) && \
	  { : > $(ECO2)/eco_kept.txt; finished=; \
	    for round in 1 2 3 4; do \
	      python3 scripts/splice_nets.py $(SPARE)/route.def $(ECO2)/eco_routed.def $(ECO2)/eco_changes.txt \
	        --keep $(ECO2)/eco_kept.txt --out $(ECO2)/eco_spliced.def || break; \
	      $(TOP_ENV) PAIR_LEF=$(SPARE)/pair_lef/smb_lane_pair.lef ECO_OUT=$(ECO2) \
	        $(call layout,flow/eco2/finish.tcl,$(ECO2)/finish.log) && { finished=1; break; }; \
	      grep -o 'net:[^ ]*' $(ECO2)/eco_drc_final.rpt | cut -c5- | sort -u | \
	        grep -vxFf <(sed -n 's/^net //p' $(ECO2)/eco_changes.txt) >> $(ECO2)/eco_kept.txt || break; \
	    done; [ -n "$$finished" ]; })

gds-eco2: route-eco2
	@$(SPARE_MAKE) gds-top TOP_LAYOUT=$(ECO2)

# CHECKS ON THE ECO LAYOUT
.PHONY: check-spares-eco2 check-floorplan-eco2 clock-report-eco2 checks-eco2 flat-timing-eco2 pll-ir-eco2 picture-eco2
check-spares-eco2: route-eco2
	$(call stage,$(ECO2)/connectivity.txt,$(ECO2)/route.odb flow/spare/dump.tcl,\
	  DUMP_DB=$(ECO2)/route.odb DUMP_OUT=$(ECO2)/connectivity.txt $(call layout,flow/spare/dump.tcl,$(ECO2)/dump.log))
	python3 scripts/check_spares.py $(ECO2)/connectivity.txt $(SPARE)/spares.txt --def $(ECO2)/route.def --placed $(SPARE)/place.def --reach $(SPARE_REACH_UM) --used $(ECO2)/eco_changes.txt

check-floorplan-eco2: route-eco2
	CHECK_DEF=$(ECO2)/route.def PAIR_LEF=$(SPARE)/pair_lef/smb_lane_pair.lef PLL_LEF=$(PLL_LEF) \
	  $(call layout,scripts/check_top_floorplan.tcl,$(ECO2)/check_floorplan.log); \
	  status=$$?; grep -E '^(PASS|FAIL|  chain|floorplan check)' $(ECO2)/check_floorplan.log; exit $$status

# A metal-only change keeps the tree, so insertion and skew must equal the base's.
clock-report-eco2: route-eco2 clock-report-spare
	@$(SPARE_MAKE) clock-report-top TOP_LAYOUT=$(ECO2) || status=1; \
	for corner in slow fast; do \
	  base=$$(grep -o 'insertion [0-9.]* ps.*skew [0-9.]* ps' $(SPARE)/clock_$$corner.log); \
	  changed=$$(grep -o 'insertion [0-9.]* ps.*skew [0-9.]* ps' $(ECO2)/clock_$$corner.log); \
	  if [ -n "$$base" ] && [ "$$base" = "$$changed" ]; then echo "PASS clock $$corner unchanged from the spare-cell base"; \
	  else echo "FAIL clock $$corner: base '$$base', ECO '$$changed'"; status=1; fi; \
	done; exit $${status:-0}

ECO2_CHECK_VARS = CHECKS_DIR=$(ECO2)/checks SCAN_TOP_NETLIST=$(ECO2)/route.v SCAN_TOP_LOG=$(ECO2)/check_floorplan.log \
	SLVT_TOP_DEF=$(ECO2)/route.def FOUR_STATE_RTL="$(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(FOUR_STATE_RTL))"
checks-eco2:
	$(MAKE) -k checks $(ECO2_CHECK_VARS) THREADS=$(THREADS)

flat-timing-eco2:
	$(MAKE) flat-timing FLAT_TOP_RUN=$(ECO2_SIGNOFF) FLAT_DIR=$(ECO2)/flat THREADS=$(THREADS)

pll-ir-eco2:
	$(MAKE) pll-ir PLL_IR_RUN=$(ECO2_SIGNOFF) THREADS=$(THREADS)

# L18
# The hold registers of the register crossing must load from outside the AXI reset synchronizer's fan-out on
# the ECO's routed netlist, and the base, which has release 1.1's function, must fail the same check.
.PHONY: reset-enables-eco2
reset-enables-eco2: route-eco2
	@$(MAKE) --no-print-directory check-reset-enables RESET_CHECK_NETLIST=$(ECO2)/route.v \
	  RESET_CHECK_LEF="$(SPARE)/pair_lef/smb_lane_pair.lef $(PLL_LEF)" > $(ECO2)/reset_enables.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(ECO2)/reset_enables.log; \
	$(MAKE) --no-print-directory check-reset-enables RESET_CHECK_NETLIST=$(SPARE)/route.v \
	  RESET_CHECK_LEF="$(SPARE)/pair_lef/smb_lane_pair.lef $(PLL_LEF)" > $(SPARE)/reset_enables.log 2>&1 && \
	  { echo "FAIL reset enables: the base, with release 1.1's function, passes the check"; status=1; } || \
	  { grep -E '^FAIL' $(SPARE)/reset_enables.log | sed 's/^FAIL/base, as expected:/'; }; \
	exit $$status
