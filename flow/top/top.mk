-include tools/top_synth.mk

# The including Makefile sets BUILD after this file is read, and prerequisites are expanded at once.
BUILD ?= build
TOP = $(BUILD)/top
# The routed layout that the clock, port and overview reports read
TOP_LAYOUT = $(TOP)

# TOP SOURCES
# The partition and the PLL stay black boxes, timed by their views.
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := constraints/fathom_smb_func.sdc
TOP_SHIFT_SDC := constraints/fathom_smb_shift.sdc
TOP_TCL := $(filter-out $(addprefix flow/top/,cts.tcl global_route.tcl route.tcl timing.tcl),$(wildcard flow/top/*.tcl))
PLL_LEF := views/smb_pll.lef
PLL_LIB_SLOW := views/smb_pll_ss.lib
PLL_LIB_FAST := views/smb_pll_ff.lib

# PARTITION VIEWS
# The routed partition's views once the partition flow has written them, else those of the placed partition,
# else the budget abstract. The insertion is the partition's mean register clock arrival that the tree must
# put ahead of its clock pin: the routed views' own figure at the slow corner, the budget's, or none for a
# partition placed with ideal clocks.
PAIR_ROUTED = $(wildcard $(BUILD)/pair/views/smb_lane_pair_fast.lib)
PAIR_PLACED = $(wildcard $(BUILD)/pair/place.odb)
PAIR_VIEWS ?= $(if $(PAIR_ROUTED),$(BUILD)/pair/views,$(if $(PAIR_PLACED),$(TOP)/pair_views,$(TOP)/abstract))
PAIR_VIEWS_TARGET = $(if $(PAIR_ROUTED),,$(if $(PAIR_PLACED),pair-views-top,abstract-top))
PAIR_INSERTION_PS ?= $(if $(PAIR_ROUTED),$(shell awk '/mean register clock arrival/ { print $$NF; exit }' $(PAIR_VIEWS)/clock_slow.rpt),$(if $(PAIR_PLACED),0,150))
PAIR_VIEWS_LEF = $(PAIR_VIEWS)/smb_lane_pair.lef
PAIR_LEF = $(if $(PAIR_ROUTED),$(TOP)/pair_lef/smb_lane_pair.lef,$(PAIR_VIEWS_LEF))
PAIR_LIB_SLOW = $(PAIR_VIEWS)/smb_lane_pair_slow.lib
PAIR_LIB_FAST = $(PAIR_VIEWS)/smb_lane_pair_fast.lib
PAIR_GDS = $(BUILD)/pair/smb_lane_pair.gds

TOP_ENV = TOP_OUT=$(TOP) TOP_SDC=$(TOP_SDC) PAIR_LEF=$(PAIR_LEF) PAIR_LIB=$(PAIR_LIB_SLOW) \
	PLL_LEF=$(PLL_LEF) PLL_LIB=$(PLL_LIB_SLOW) PAIR_INSERTION_PS=$(PAIR_INSERTION_PS) \
	PAIR_LIB_SLOW=$(PAIR_LIB_SLOW) PAIR_LIB_FAST=$(PAIR_LIB_FAST) PLL_LIB_SLOW=$(PLL_LIB_SLOW) PLL_LIB_FAST=$(PLL_LIB_FAST)
# SPARE CELLS AND PINS
# Spare groups are placed once the top's cells are, and their flops held once the tree is built. The ports take
# the released top's pin shapes, so the abstract stays as released. TOP_SPARES= and TOP_PINS= on make's command
# line lay out a top without either.
TOP_SPARES ?= 1
TOP_SPARE_ENV = $(if $(TOP_SPARES),TOP_SPARES=1)
TOP_PINS ?= flow/top/released_pins.txt
TOP_LAYOUT_TCL := flow/top/settings.tcl flow/top/timing.tcl tools/layout_hooks.tcl tools/top_layout_hooks.tcl

.PHONY: abstract-top pair-views-top pair-lef-top synth-top floorplan-top place-top cts-top global-route-top route-top gds-top clock-report-top forwarded-clock-top budget-slack-top check-floorplan-top early-top picture-top picture-routed-top picture-overview-top

abstract-top:
	$(call stage,$(TOP)/abstract/smb_lane_pair_slow.lib,flow/top/budget_abstract.py flow/pair/floorplan.tcl,\
	  python3 flow/top/budget_abstract.py $(TOP)/abstract)

# The top's abstract of the routed partition, with the partition's real shapes near its boundary, the wire
# pieces of each pin's own net that overlap the pin given to the pin, and the partition's cuts near its
# boundary, taken from its GDS, as obstructions
PAIR_DB = $(BUILD)/pair/route.odb
pair-lef-top: $(PAIR_VIEWS_TARGET) $(if $(PAIR_ROUTED),gds-pair)
	$(call stage,$(PAIR_LEF),$(PAIR_DB) $(PAIR_GDS) flow/top/pair_lef.tcl flow/top/pin_shapes.py flow/top/pair_cuts.py $(COMMON_TCL),\
	  mkdir -p $(TOP)/pair_lef && PAIR_DB=$(PAIR_DB) PAIR_TOP_LEF=$(TOP)/pair_lef/abstract.lef \
	  $(call layout,flow/top/pair_lef.tcl,$(TOP)/pair_lef/pair_lef.log) && \
	  klayout -zz -rd gds=$(PAIR_GDS) -rd out=$(TOP)/pair_lef/cuts.txt -rd band=2.0 -r flow/top/pair_cuts.py && \
	  python3 flow/top/pin_shapes.py $(TOP)/pair_lef/abstract.lef $(PAIR_LEF) --cuts $(TOP)/pair_lef/cuts.txt)

# SYNTHESIS
synth-top: $(PAIR_VIEWS_TARGET)
	$(call stage,$(TOP)/synth/synth.v,$(TOP_RTL) $(TOP_SDC) $(PAIR_LIB_SLOW) $(PLL_LIB_SLOW) $(COMMON_TCL) tools/top_synth.tcl tools/top_synth.mk tools/tools.mk,\
	  mkdir -p $(TOP)/synth && \
	  $(call synthesize_top,fathom_smb,$(TOP_RTL),$(TOP_SDC),$(TOP)/synth,$(PAIR_LIB_SLOW) $(PLL_LIB_SLOW),smb_lane_pair))

# FLOORPLAN
# Partitions, PLL and its halo, taps, power grid and pins
floorplan-top: synth-top $(if $(PAIR_ROUTED),pair-lef-top)
	$(call stage,$(TOP)/floorplan.odb,$(TOP)/synth/synth.v $(TOP_SDC) $(PAIR_LEF) $(PAIR_LIB_SLOW) $(PLL_LEF) $(COMMON_TCL) $(TOP_TCL) $(if $(TOP_PINS),$(TOP_PINS) flow/spare/pins.tcl) tools/tools.mk,\
	  $(TOP_ENV) TOP_NETLIST=$(TOP)/synth/synth.v $(if $(TOP_PINS),TOP_PINS=$(TOP_PINS)) \
	  $(call layout,flow/top/floorplan.tcl,$(TOP)/floorplan.log))

# PLACEMENT
# Scan swap, first placement, chains by location, timing-driven placement and repair
place-top: floorplan-top
	$(call stage,$(TOP)/place.odb,$(TOP)/floorplan.odb $(TOP_SDC) $(PAIR_LEF) $(PAIR_LIB_SLOW) $(COMMON_TCL) $(TOP_TCL) $(if $(TOP_SPARES),flow/spare/place.tcl) tools/tools.mk,\
	  $(TOP_ENV) $(TOP_SPARE_ENV) $(call layout,flow/top/place.tcl,$(TOP)/place.log))

# CLOCK TREE
# One tree to the top's registers and the partition clock pins, then setup and hold repair at the slow and
# fast corners
cts-top: place-top
	$(call stage,$(TOP)/cts.odb,$(TOP)/place.odb $(TOP_SDC) $(PAIR_LEF) $(PAIR_LIB_SLOW) $(PAIR_LIB_FAST) $(PLL_LIB_FAST) $(COMMON_TCL) $(TOP_LAYOUT_TCL) flow/top/cts.tcl $(if $(TOP_SPARES),flow/spare/tree.tcl) tools/tools.mk,\
	  $(TOP_ENV) $(TOP_SPARE_ENV) $(call layout,flow/top/cts.tcl,$(TOP)/cts.log))

# ROUTING
# Global route and repair, which stops the flow unless timing is nearly met, then detailed route and fill
global-route-top: cts-top
	$(call stage,$(TOP)/grt.odb,$(TOP)/cts.odb $(TOP_SDC) $(PAIR_LEF) $(PAIR_LIB_SLOW) $(PAIR_LIB_FAST) $(PLL_LIB_FAST) $(COMMON_TCL) $(TOP_LAYOUT_TCL) flow/top/global_route.tcl tools/tools.mk,\
	  $(TOP_ENV) $(call layout,flow/top/global_route.tcl,$(TOP)/grt.log))

route-top: global-route-top
	$(call stage,$(TOP)/route.odb,$(TOP)/grt.odb $(TOP_SDC) $(PAIR_LEF) $(PAIR_LIB_SLOW) $(PAIR_LIB_FAST) $(PLL_LIB_FAST) $(COMMON_TCL) $(TOP_LAYOUT_TCL) flow/top/route.tcl tools/tools.mk,\
	  $(TOP_ENV) $(call layout,flow/top/route.tcl,$(TOP)/route.log))

# GDS
# KLayout streams the routed DEF with the platform's layer map and takes in the partition's GDS. The PLL and
# the memories inside the partition have no layout and stay empty.
TOP_LEFS = $(PAIR_LEFS) $(PAIR_LEF) $(PLL_LEF)
gds-top: route-top
	$(call stage,$(TOP_LAYOUT)/fathom_smb.gds,$(TOP_LAYOUT)/route.def $(PAIR_GDS) $(PLATFORM)/KLayout/asap7.lyt,\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(TOP_LAYOUT)/klayout.lyt --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(TOP_LAYOUT) && \
	  GDS_ALLOW_EMPTY="fake.*|smb_pll" klayout -zz -rd design_name=fathom_smb -rd in_def=$(TOP_LAYOUT)/route.def \
	    -rd in_files="$(PAIR_CELL_GDS) $(PAIR_GDS)" -rd seal_file= -rd out_file=$(TOP_LAYOUT)/fathom_smb.gds \
	    -rd tech_file=$(TOP_LAYOUT)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LAYOUT)/gds.log 2>&1)

# CLOCK FIGURES
# Insertion from the PLL output and skew over every register and memory clock pin of both levels, on the
# routed layout at the slow and fast corners
INSERTION_LIMIT_PS ?= 595
SKEW_LIMIT_PS ?= 100
clock-report-top: route-top
	@for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(TOP_LAYOUT)/route.odb CLOCK_SPEF=$(TOP_LAYOUT)/route.spef TOP_SDC=$(TOP_SDC) \
	    PAIR_LEF=$(PAIR_LEF) PLL_LEF=$(PLL_LEF) PAIR_LIB=$(PAIR_VIEWS)/smb_lane_pair_$$corner.lib \
	    PLL_LIB=$$(if [ $$corner = slow ]; then echo $(PLL_LIB_SLOW); else echo $(PLL_LIB_FAST); fi) \
	    PAIR_CLOCK_REPORT=$(PAIR_VIEWS)/clock_$$corner.rpt \
	    INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	    $(call layout,scripts/clock_report.tcl,$(TOP_LAYOUT)/clock_$$corner.log) || status=1; \
	  sed -n '/^group/,/^PASS\|^FAIL/p' $(TOP_LAYOUT)/clock_$$corner.log; \
	done; exit $${status:-0}

# Latency of the forwarded clock from the PLL output, and the mean clock arrival at the registers of each
# stream port against it, on the routed layout at the slow and fast corners
forwarded-clock-top: route-top
	@for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(TOP_LAYOUT)/route.odb CLOCK_SPEF=$(TOP_LAYOUT)/route.spef TOP_SDC=$(TOP_SDC) \
	    PAIR_LEF=$(PAIR_LEF) PLL_LEF=$(PLL_LEF) PAIR_LIB=$(PAIR_VIEWS)/smb_lane_pair_$$corner.lib \
	    PLL_LIB=$$(if [ $$corner = slow ]; then echo $(PLL_LIB_SLOW); else echo $(PLL_LIB_FAST); fi) \
	    $(call layout,scripts/forwarded_clock.tcl,$(TOP_LAYOUT)/forwarded_clock_$$corner.log) || status=1; \
	  sed -n '/^forwarded clock/,/^DONE\|^FAIL/p' $(TOP_LAYOUT)/forwarded_clock_$$corner.log; \
	done; exit $${status:-0}

# Worst setup and hold slack of the top's paths through each port group of the eight partitions, on the routed
# layout at the slow and fast corners, the scan pins in shift mode. The layout is read as it stands, and only
# a missing one is built.
BUDGET_SLACK = $(TOP_LAYOUT)/budget_slack
budget-slack-top: $(TOP_LAYOUT)/route.odb
	@mkdir -p $(BUDGET_SLACK); \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    BUDGET_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DB=$(TOP_LAYOUT)/route.odb CLOCK_SPEF=$(TOP_LAYOUT)/route.spef \
	      TOP_SDC=$$(if [ $$mode = func ]; then echo $(TOP_SDC); else echo $(TOP_SHIFT_SDC); fi) \
	      PAIR_LEF=$(PAIR_LEF) PLL_LEF=$(PLL_LEF) PAIR_LIB=$(PAIR_VIEWS)/smb_lane_pair_$$corner.lib \
	      PLL_LIB=$$(if [ $$corner = slow ]; then echo $(PLL_LIB_SLOW); else echo $(PLL_LIB_FAST); fi) \
	      $(call layout,scripts/budget_slack.tcl,$(BUDGET_SLACK)/$${mode}_$$corner.log) || status=1; \
	    sed -n '/^budget slack/,/^DONE\|^FAIL/p' $(BUDGET_SLACK)/$${mode}_$$corner.log; \
	  done; \
	done; exit $${status:-0}

# CHECKS
check-floorplan-top: place-top
	CHECK_DEF=$(TOP)/place.def PAIR_LEF=$(PAIR_LEF) PLL_LEF=$(PLL_LEF) \
	  $(call layout,scripts/check_top_floorplan.tcl,$(TOP)/check_floorplan.log); \
	  status=$$?; grep -E '^(PASS|FAIL|  chain|floorplan check)' $(TOP)/check_floorplan.log; exit $$status

# Every planned spare is there as planned, tied and open, and a group lies near every cell of the placed top.
# A 30 um tile's group stands at most its diagonal, 42 um, from a cell of the tile.
SPARE_REACH_UM := 45
.PHONY: dump-top check-spares-top
dump-top: route-top
	$(call stage,$(TOP)/connectivity.txt,$(TOP)/route.odb flow/spare/dump.tcl,\
	  DUMP_DB=$(TOP)/route.odb DUMP_OUT=$(TOP)/connectivity.txt $(call layout,flow/spare/dump.tcl,$(TOP)/dump.log))

check-spares-top: dump-top
	python3 scripts/check_spares.py $(TOP)/connectivity.txt $(TOP)/spares.txt --def $(TOP)/route.def --placed $(TOP)/place.def \
	  --reach $(SPARE_REACH_UM)

picture-top: place-top
	$(call stage,$(TOP)/top_placed.png,$(TOP)/place.def flow/top/picture.tcl,\
	  PICTURE_DEF=$(TOP)/place.def PICTURE_PNG=$(TOP)/top_placed.png PICTURE_RESOLUTION=1.2 PAIR_LEF=$(PAIR_LEF) PLL_LEF=$(PLL_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/picture.tcl > $(TOP)/picture.log 2>&1)

picture-routed-top: route-top
	$(call stage,$(TOP)/top_routed.png,$(TOP)/route.def flow/top/picture.tcl,\
	  PICTURE_DEF=$(TOP)/route.def PICTURE_PNG=$(TOP)/top_routed.png PICTURE_RESOLUTION=1.2 PAIR_LEF=$(PAIR_LEF) PLL_LEF=$(PLL_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/picture.tcl > $(TOP)/picture_routed.log 2>&1)

# Overview for the README, with the memories inside the partitions and without the supply grid and fill
picture-overview-top: route-top
	$(call stage,$(TOP_LAYOUT)/top_overview.png,$(TOP_LAYOUT)/route.def $(BUILD)/pair/route.def $(PAIR_LEF) $(PLL_LEF) flow/top/picture_overview.tcl $(COMMON_TCL),\
	  PICTURE_DEF=$(TOP_LAYOUT)/route.def PAIR_DEF=$(BUILD)/pair/route.def PAIR_LEF=$(PAIR_LEF) PLL_LEF=$(PLL_LEF) \
	  PICTURE_PNG=$(TOP_LAYOUT)/top_overview_full.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads 4 -exit flow/top/picture_overview.tcl > $(TOP)/picture_overview.log 2>&1 && \
	  convert $(TOP_LAYOUT)/top_overview_full.png -colors 64 PNG8:$(TOP_LAYOUT)/top_overview.png)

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
