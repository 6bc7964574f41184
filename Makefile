include tools/tools.mk
-include flow/top/top.mk
include flow/test.mk
include flow/checks.mk
include flow/signoff.mk
include flow/flat.mk
include flow/handoff.mk
include flow/proof.mk
include flow/rates.mk
include flow/reset_enables.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place-pair

BUILD := build
PAIR := $(BUILD)/pair

# PARTITION SOURCES
PAIR_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/smb_lane_pair.json"))["files"]))')
PAIR_SDC := constraints/smb_lane_pair_func.sdc
PAIR_SHIFT_SDC := constraints/smb_lane_pair_shift.sdc
COMMON_TCL := $(wildcard flow/common/*.tcl)
FLOORPLAN_TCL := $(addprefix flow/pair/,floorplan.tcl macros.tcl power.tcl pins.tcl scan_swap.tcl)
PLACE_TCL := $(addprefix flow/pair/,place.tcl pins.tcl scan_stitch.tcl shift.tcl)
TIMING_TCL := flow/pair/timing.tcl
MACRO_LIBS_SLOW := $(foreach name,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,/opt/orfs/flow/platforms/asap7/lib/NLDM/$(name).lib)

# STAGES BY CONTENT
# A stage is redone only when the hash of its inputs and its command
# differs from the one kept beside its result, whatever the files' dates.
# $(call stage,RESULT,INPUT FILES,COMMAND)
define stage
	@mkdir -p $(dir $(1))
	@hash=$$( (sha256sum $(2); echo '$(3)') | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1).sha256; \
	  echo "$(1): building"; \
	  $(3) && echo "$$hash" > $(1).sha256; \
	fi
endef

.PHONY: synth-pair floorplan-pair place-pair cts-pair global-route-pair route-pair gds-pair views-pair \
  equivalence-pair early-pair check-views-pair check-floorplan-pair picture-pair picture-routed-pair model clean

# SYNTHESIS
synth-pair:
	$(call stage,$(PAIR)/synth/synth.v,$(PAIR_RTL) $(PAIR_SDC) $(COMMON_TCL) tools/synth.tcl tools/tools.mk,\
	  mkdir -p $(PAIR)/synth && $(call synthesize,smb_lane_pair,$(PAIR_RTL),$(PAIR_SDC),$(PAIR)/synth))

# FLOORPLAN
# Outline, macros, taps, power grid, pins and the swap to scan flops
floorplan-pair: synth-pair
	$(call stage,$(PAIR)/floorplan.odb,$(PAIR)/synth/synth.v $(PAIR_SDC) $(COMMON_TCL) $(FLOORPLAN_TCL) tools/tools.mk,\
	  PAIR_OUT=$(PAIR) PAIR_NETLIST=$(PAIR)/synth/synth.v PAIR_SDC=$(PAIR_SDC) \
	  $(call layout,flow/pair/floorplan.tcl,$(PAIR)/floorplan.log))

# PLACEMENT
# Global placement, scan stitching, timing-driven global placement, then
# detailed placement, and the placed partition checked in shift mode too
place-pair: floorplan-pair
	$(call stage,$(PAIR)/place.odb,$(PAIR)/floorplan.odb $(PAIR_SDC) $(PAIR_SHIFT_SDC) $(COMMON_TCL) $(PLACE_TCL) tools/tools.mk,\
	  PAIR_OUT=$(PAIR) PAIR_SDC=$(PAIR_SDC) PAIR_SHIFT_SDC=$(PAIR_SHIFT_SDC) \
	  $(call layout,flow/pair/place.tcl,$(PAIR)/place.log) && \
	  PAIR_OUT=$(PAIR) PAIR_SHIFT_SDC=$(PAIR_SHIFT_SDC) \
	  $(call layout,flow/pair/shift.tcl,$(PAIR)/shift.log))

# CLOCK TREE
# Tree on the registers with the memories hung on afterwards, then setup and
# hold repair at the slow and fast corners
cts-pair: place-pair
	$(call stage,$(PAIR)/cts.odb,$(PAIR)/place.odb $(PAIR_SDC) $(COMMON_TCL) $(TIMING_TCL) flow/pair/cts.tcl tools/layout_hooks.tcl tools/tools.mk,\
	  PAIR_OUT=$(PAIR) PAIR_SDC=$(PAIR_SDC) \
	  $(call layout,flow/pair/cts.tcl,$(PAIR)/cts.log))

# ROUTING
# Global route, antennas and repair, which stops the flow unless timing is
# nearly met, then detailed route and fill
global-route-pair: cts-pair
	$(call stage,$(PAIR)/grt.odb,$(PAIR)/cts.odb $(PAIR_SDC) $(COMMON_TCL) $(TIMING_TCL) flow/pair/global_route.tcl tools/tools.mk,\
	  PAIR_OUT=$(PAIR) PAIR_SDC=$(PAIR_SDC) \
	  $(call layout,flow/pair/global_route.tcl,$(PAIR)/grt.log))

route-pair: global-route-pair
	$(call stage,$(PAIR)/route.odb,$(PAIR)/grt.odb $(PAIR_SDC) $(COMMON_TCL) $(TIMING_TCL) flow/pair/route.tcl tools/layout_hooks.tcl tools/tools.mk,\
	  PAIR_OUT=$(PAIR) PAIR_SDC=$(PAIR_SDC) \
	  $(call layout,flow/pair/route.tcl,$(PAIR)/route.log))

# GDS
# KLayout streams the routed DEF with the platform's layer map. The
# technology file names its LEFs from the DEF's folder, or the vias are lost.
# The memories have no layout and stay empty.
PLATFORM := $(FLOW_HOME)/platforms/asap7
PAIR_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM)/lef/$(name).lef)
PAIR_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds-pair: route-pair
	$(call stage,$(PAIR)/smb_lane_pair.gds,$(PAIR)/route.def $(PLATFORM)/KLayout/asap7.lyt,\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(PAIR)/klayout.lyt --lef-files $(PAIR_LEFS) --reference-dir $(PAIR) && \
	  GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=smb_lane_pair -rd in_def=$(PAIR)/route.def -rd in_files="$(PAIR_CELL_GDS)" \
	    -rd seal_file= -rd out_file=$(PAIR)/smb_lane_pair.gds -rd tech_file=$(PAIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(PAIR)/gds.log 2>&1)

# VIEWS
# Abstract LEF and one timing view a corner for the top, each corner in a
# session of its own, from constraints without the driving cell
views-pair: route-pair
	$(call stage,$(PAIR)/views/smb_lane_pair_fast.lib,$(PAIR)/route.odb $(PAIR_SDC) $(COMMON_TCL) $(TIMING_TCL) flow/pair/views.tcl tools/tools.mk,\
	  mkdir -p $(PAIR)/views && grep -v set_driving_cell $(PAIR_SDC) > $(PAIR)/views/smb_lane_pair_func.sdc && \
	  for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner PAIR_OUT=$(PAIR) VIEW_SDC=$(PAIR)/views/smb_lane_pair_func.sdc \
	    $(call layout,flow/pair/views.tcl,$(PAIR)/views/$$corner.log) || exit 1; \
	  done)

# CHECKS
# Each corner's clock-to-output and clock latency in the views, rising from fast through typical to slow
check-views-pair: views-pair
	python3 scripts/check_views.py $(PAIR)/views/smb_lane_pair_fast.lib $(PAIR)/views/smb_lane_pair_typical.lib \
	  $(PAIR)/views/smb_lane_pair_slow.lib

check-floorplan-pair: place-pair
	CHECK_DEF=$(PAIR)/place.def $(call layout,scripts/check_floorplan.tcl,$(PAIR)/check_floorplan.log) \
	  && tail -n 20 $(PAIR)/check_floorplan.log

# OpenROAD draws the picture, since the router draws none.
picture-pair: place-pair
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PAIR)/place.def PICTURE_PNG=$(PAIR)/place.png \
	  openroad -no_splash -exit flow/pair/picture.tcl > $(PAIR)/picture.log 2>&1

picture-routed-pair: route-pair
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PAIR)/route.def PICTURE_PNG=$(PAIR)/route.png PICTURE_RESOLUTION=0.25 \
	  openroad -no_splash -exit flow/pair/picture.tcl > $(PAIR)/picture_routed.log 2>&1
	convert $(PAIR)/route.png -resize 480x480 -colors 64 PNG8:$(PAIR)/route_small.png

equivalence-pair: place-pair
	$(call stage,$(PAIR)/$(EQUIVALENCE_PASS),$(PAIR)/place.v $(PAIR_RTL) tools/tools.mk $(EQUIVALENCE_SCRIPT),\
	  $(call prove_placed,$(PAIR),smb_lane_pair,$(PAIR_RTL)))

early-pair: place-pair
	signoff run signoff/smb_lane_pair.toml --early $(PAIR)/place.def --out $(PAIR)/early

# MODELS
model:
	$(MAKE) -C murphi

clean::
	rm -rf $(PAIR)
