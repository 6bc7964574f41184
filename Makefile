include tools/tools.mk
-include flow/top/top.mk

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

.PHONY: synth-pair floorplan-pair place-pair eqcheck-pair early-pair check-floorplan-pair picture-pair model clean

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

# CHECKS
check-floorplan-pair: place-pair
	$(call layout,scripts/check_floorplan.tcl,$(PAIR)/check_floorplan.log) \
	  && tail -n 20 $(PAIR)/check_floorplan.log

# OpenROAD draws the picture, since the router draws none.
picture-pair: place-pair
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PAIR)/place.def PICTURE_PNG=$(PAIR)/place.png \
	  openroad -no_splash -exit flow/pair/picture.tcl > $(PAIR)/picture.log 2>&1

eqcheck-pair: place-pair
	$(call stage,$(PAIR)/eqcheck/pass,$(PAIR)/place.v $(PAIR_RTL) tools/tools.mk $(EQUIVALENCE_SCRIPT),\
	  $(call prove_placed,$(PAIR),smb_lane_pair,$(PAIR_RTL)))

early-pair: place-pair
	signoff run signoff/smb_lane_pair.toml --early $(PAIR)/place.def --out $(PAIR)/early

# MODELS
model:
	$(MAKE) -C murphi

clean::
	rm -rf $(PAIR)
