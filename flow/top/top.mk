-include tools/top_synth.mk

# The including Makefile sets BUILD after this file is read, and prerequisites are expanded at once.
BUILD ?= build
TOP = $(BUILD)/top

# TOP SOURCES
# The partition and the PLL stay black boxes, timed by their views.
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := constraints/fathom_smb_func.sdc
TOP_SHIFT_SDC := constraints/fathom_smb_shift.sdc
TOP_TCL := $(wildcard flow/top/*.tcl)
PLL_LEF := views/smb_pll.lef
PLL_LIB_SLOW := views/smb_pll_ss.lib

# PARTITION VIEWS
# The views of the placed partition, or the budget abstract until the partition flow has placed it. The
# insertion is the partition's clock tree that its views leave to the top: the budget's, or none for a
# partition placed with ideal clocks.
PAIR_PLACED = $(wildcard $(BUILD)/pair/place.odb)
PAIR_VIEWS ?= $(if $(PAIR_PLACED),$(TOP)/pair_views,$(TOP)/abstract)
PAIR_VIEWS_TARGET = $(if $(PAIR_PLACED),pair-views-top,abstract-top)
PAIR_INSERTION_PS ?= $(if $(PAIR_PLACED),0,150)
PAIR_LEF = $(PAIR_VIEWS)/smb_lane_pair.lef
PAIR_LIB_SLOW = $(PAIR_VIEWS)/smb_lane_pair_slow.lib

TOP_ENV = TOP_OUT=$(TOP) TOP_SDC=$(TOP_SDC) PAIR_LEF=$(PAIR_LEF) PAIR_LIB=$(PAIR_LIB_SLOW) \
	PLL_LEF=$(PLL_LEF) PLL_LIB=$(PLL_LIB_SLOW) PAIR_INSERTION_PS=$(PAIR_INSERTION_PS)

.PHONY: abstract-top pair-views-top synth-top floorplan-top place-top check-floorplan-top early-top picture-top

abstract-top:
	$(call stage,$(TOP)/abstract/smb_lane_pair_slow.lib,flow/top/budget_abstract.py,\
	  python3 flow/top/budget_abstract.py $(TOP)/abstract)

# SYNTHESIS
synth-top: $(PAIR_VIEWS_TARGET)
	$(call stage,$(TOP)/synth/synth.v,$(TOP_RTL) $(TOP_SDC) $(PAIR_LIB_SLOW) $(PLL_LIB_SLOW) $(COMMON_TCL) tools/top_synth.tcl tools/top_synth.mk tools/tools.mk,\
	  mkdir -p $(TOP)/synth && \
	  $(call synthesize_top,fathom_smb,$(TOP_RTL),$(TOP_SDC),$(TOP)/synth,$(PAIR_LIB_SLOW) $(PLL_LIB_SLOW),smb_lane_pair))

# FLOORPLAN
# Partitions, PLL and its halo, taps, power grid and pins
floorplan-top: synth-top
	$(call stage,$(TOP)/floorplan.odb,$(TOP)/synth/synth.v $(TOP_SDC) $(PAIR_LEF) $(PAIR_LIB_SLOW) $(PLL_LEF) $(COMMON_TCL) $(TOP_TCL) tools/tools.mk,\
	  $(TOP_ENV) TOP_NETLIST=$(TOP)/synth/synth.v \
	  $(call layout,flow/top/floorplan.tcl,$(TOP)/floorplan.log))

# PLACEMENT
# Scan swap, first placement, chains by location, timing-driven placement and repair
place-top: floorplan-top
	$(call stage,$(TOP)/place.odb,$(TOP)/floorplan.odb $(TOP_SDC) $(PAIR_LEF) $(PAIR_LIB_SLOW) $(COMMON_TCL) $(TOP_TCL) tools/tools.mk,\
	  $(TOP_ENV) $(call layout,flow/top/place.tcl,$(TOP)/place.log))

# CHECKS
check-floorplan-top: place-top
	CHECK_DEF=$(TOP)/place.def PAIR_LEF=$(PAIR_LEF) PLL_LEF=$(PLL_LEF) \
	  $(call layout,scripts/check_top_floorplan.tcl,$(TOP)/check_floorplan.log); \
	  status=$$?; grep -E '^(PASS|FAIL|  chain|floorplan check)' $(TOP)/check_floorplan.log; exit $$status

picture-top: place-top
	$(call stage,$(TOP)/top_placed.png,$(TOP)/place.def flow/top/picture.tcl,\
	  PICTURE_DEF=$(TOP)/place.def PICTURE_PNG=$(TOP)/top_placed.png PICTURE_RESOLUTION=1.2 PAIR_LEF=$(PAIR_LEF) PLL_LEF=$(PLL_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/picture.tcl > $(TOP)/picture.log 2>&1)

early-top: place-top
	signoff run signoff/fathom_smb.toml --early $(TOP)/place.def --out $(TOP)/early

clean::
	rm -rf $(TOP)

# PARTITION VIEWS
# LEF and one timing view a corner from the placed partition, for the top to be placed on.
PAIR_PLACED_VIEWS = $(TOP)/pair_views
pair-views-top:
	$(call stage,$(PAIR_PLACED_VIEWS)/smb_lane_pair_fast.lib,$(PAIR)/place.odb $(PAIR_SDC) flow/top/pair_views.tcl $(COMMON_TCL),\
	  mkdir -p $(PAIR_PLACED_VIEWS) && grep -v set_driving_cell $(PAIR_SDC) > $(PAIR_PLACED_VIEWS)/smb_lane_pair_func.sdc && \
	  for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner VIEW_OUT=$(PAIR_PLACED_VIEWS) PAIR_DB=$(PAIR)/place.odb VIEW_SDC=$(PAIR_PLACED_VIEWS)/smb_lane_pair_func.sdc \
	    $(call layout,flow/top/pair_views.tcl,$(PAIR_PLACED_VIEWS)/$$corner.log) || exit 1; \
	  done)
