# RELEASE 1.2 SPARE-CELL BASE
# Release 1.1's function, synthesized afresh from its patched sources, laid out by the top's own scripts with
# spare cells, in a folder of its own. The partition is the released one.
SPARE = $(BUILD)/spare
SPARE_PINS = $(SPARE)/released_pins.txt
SPARE_MAKE = $(MAKE) --no-print-directory TOP=$(SPARE) TOP_RTL="$(ECO_RTL)" TOP_SPARES=1 TOP_PINS=$(SPARE_PINS) THREADS=$(THREADS)
SPARE_SIGNOFF = $(BUILD)/signoff/fathom_smb_spare

# The released top's pin shapes, which the base's ports keep
.PHONY: pins-spare
pins-spare: route-top
	$(call stage,$(SPARE_PINS),$(TOP)/route.odb flow/spare/pins_released.tcl,\
	  mkdir -p $(SPARE) && PINS_DB=$(TOP)/route.odb PINS_OUT=$(SPARE_PINS) $(call layout,flow/spare/pins_released.tcl,$(SPARE)/pins_released.log))

.PHONY: route-spare gds-spare dump-spare check-spares check-floorplan-spare clock-report-spare checks-spare \
  flat-timing-spare pll-ir-spare picture-spare
route-spare: eco-sources pins-spare
	@$(SPARE_MAKE) route-top

gds-spare: eco-sources pins-spare
	@$(SPARE_MAKE) gds-top

# Connectivity of the routed base, for the spare check and the patch derivation
dump-spare: route-spare
	$(call stage,$(SPARE)/connectivity.txt,$(SPARE)/route.odb flow/spare/dump.tcl,\
	  DUMP_DB=$(SPARE)/route.odb DUMP_OUT=$(SPARE)/connectivity.txt $(call layout,flow/spare/dump.tcl,$(SPARE)/dump.log))

# CHECKS ON THE BASE
# Every planned spare is there as planned, tied and open, and a group lies near every cell of the placed top.
# A 30 um tile's group stands at most its diagonal, 42 um, from a cell of the tile.
SPARE_REACH_UM := 45
check-spares: dump-spare
	python3 scripts/check_spares.py $(SPARE)/connectivity.txt $(SPARE)/spares.txt --def $(SPARE)/route.def --placed $(SPARE)/place.def --reach $(SPARE_REACH_UM)

check-floorplan-spare: route-spare
	CHECK_DEF=$(SPARE)/route.def PAIR_LEF=$(SPARE)/pair_lef/smb_lane_pair.lef PLL_LEF=$(PLL_LEF) \
	  $(call layout,scripts/check_top_floorplan.tcl,$(SPARE)/check_floorplan.log); \
	  status=$$?; grep -E '^(PASS|FAIL|  chain|floorplan check)' $(SPARE)/check_floorplan.log; exit $$status

# Insertion and skew over every sink, the spare flops among them, measured anew
clock-report-spare: route-spare
	@$(SPARE_MAKE) clock-report-top

SPARE_CHECK_VARS = CHECKS_DIR=$(SPARE)/checks SCAN_TOP_NETLIST=$(SPARE)/route.v SCAN_TOP_LOG=$(SPARE)/check_floorplan.log \
	SLVT_TOP_DEF=$(SPARE)/route.def FOUR_STATE_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(FOUR_STATE_RTL))"
checks-spare:
	$(MAKE) -k checks $(SPARE_CHECK_VARS) THREADS=$(THREADS)

flat-timing-spare:
	$(MAKE) flat-timing FLAT_TOP_RUN=$(SPARE_SIGNOFF) FLAT_DIR=$(SPARE)/flat THREADS=$(THREADS)

pll-ir-spare:
	$(MAKE) pll-ir PLL_IR_RUN=$(SPARE_SIGNOFF) THREADS=$(THREADS)

# PICTURE
# The spare groups (yellow) among the top's cells, for the release notes
picture-spare: route-spare
	$(call stage,$(SPARE)/spare_cells.png,$(SPARE)/route.def $(PLL_LEF) flow/spare/picture.tcl $(COMMON_TCL),\
	  PICTURE_DEF=$(SPARE)/route.def PICTURE_PNG=$(SPARE)/spare_die_full.png PICTURE_WIDTH=1000 \
	  PICTURE_AREA="560 120 632.664 290" PICTURE_AREA_WIDTH=500 PICTURE_AREA_PNG=$(SPARE)/spare_cells_full.png \
	  PAIR_LEF=$(SPARE)/pair_lef/smb_lane_pair.lef PLL_LEF=$(PLL_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/spare/picture.tcl > $(SPARE)/picture.log 2>&1 && \
	  convert $(SPARE)/spare_die_full.png -colors 64 PNG8:$(SPARE)/spare_die.png && \
	  convert $(SPARE)/spare_cells_full.png -colors 64 PNG8:$(SPARE)/spare_cells.png)
