# HAND-OFF VIEWS
# Everything that chip integration gets, in one folder, from the routed layouts of both levels. The views are
# made from the layout files as they stand: a missing one is built by its flow target, and a stale one is
# not, so run the flow first after a change. Stages are redone when their inputs change, and the copies when
# their content does. Logs and raw outputs stay in the top's build folder.
BUILD ?= build
HANDOFF = $(BUILD)/handoff

# The top's layout folder, with route.odb, route.v and fathom_smb.gds. Its views are made in a handoff folder
# inside it.
HANDOFF_TOP = $(BUILD)/top
HANDOFF_PAIR = $(BUILD)/pair
HANDOFF_WORK = $(HANDOFF_TOP)/handoff
HANDOFF_PAIR_LEF = $(BUILD)/top/pair_lef/smb_lane_pair.lef
HANDOFF_PAIR_VIEWS = $(HANDOFF_PAIR)/views
HANDOFF_PLL_LIBS = views/smb_pll_ss.lib views/smb_pll_tt.lib views/smb_pll_ff.lib
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-lef handoff-models handoff-shift-models check-handoff

# LAYOUT FILES
$(HANDOFF_TOP)/route.odb $(HANDOFF_TOP)/route.v &:
	$(MAKE) route-top
$(HANDOFF_TOP)/fathom_smb.gds:
	$(MAKE) gds-top
$(HANDOFF_PAIR_LEF):
	$(MAKE) pair-lef-top
$(HANDOFF_PAIR)/route.v:
	$(MAKE) route-pair
$(foreach corner,slow typical fast,$(HANDOFF_PAIR_VIEWS)/smb_lane_pair_$(corner).lib $(HANDOFF_PAIR_VIEWS)/smb_lane_pair_$(corner).spef) &:
	$(MAKE) views-pair

# ABSTRACT
# The writer's abstract with the supply pins on the M9 straps, M1 to M7 closed over the outline, and the PLL's
# keep-out on M8 and M9
handoff-lef: $(HANDOFF_TOP)/route.odb
	$(call stage,$(HANDOFF_WORK)/fathom_smb.lef,$(HANDOFF_TOP)/route.odb scripts/handoff_lef.tcl tools/tools.mk,\
	  HANDOFF_DB=$(HANDOFF_TOP)/route.odb HANDOFF_RAW_LEF=$(HANDOFF_WORK)/fathom_smb_raw.lef HANDOFF_LEF=$(HANDOFF_WORK)/fathom_smb.lef \
	  $(call layout,scripts/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log))

# TIMING MODELS AND PARASITICS
# One session a corner, each extracting the top's wires, from the function-mode SDC without its driving cell.
# The partition and the PLL are timed by their views of that corner. Each library takes its own name, the
# shift-mode ones fathom_smb_shift_CORNER, so that a timer can load both modes' models of the cell.
HANDOFF_MODEL_INPUTS = $(HANDOFF_TOP)/route.odb $(HANDOFF_PAIR_LEF) $(PLL_LEF) $(HANDOFF_PLL_LIBS) \
	$(foreach corner,slow typical fast,$(HANDOFF_PAIR_VIEWS)/smb_lane_pair_$(corner).lib)
handoff-models: $(HANDOFF_MODEL_INPUTS)
	$(call stage,$(HANDOFF_WORK)/fathom_smb_fast.lib,$(HANDOFF_MODEL_INPUTS) $(TOP_SDC) $(COMMON_TCL) scripts/handoff_timing.tcl tools/tools.mk,\
	  grep -v set_driving_cell $(TOP_SDC) > $(HANDOFF_WORK)/fathom_smb_func.sdc && \
	  for view in slow=ss typical=tt fast=ff; do \
	    corner=$${view%=*}; \
	    HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_WORK) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DB=$(HANDOFF_TOP)/route.odb \
	    HANDOFF_SDC=$(HANDOFF_WORK)/fathom_smb_func.sdc PAIR_LEF=$(HANDOFF_PAIR_LEF) PLL_LEF=$(PLL_LEF) \
	    PAIR_LIB=$(HANDOFF_PAIR_VIEWS)/smb_lane_pair_$$corner.lib PLL_LIB=views/smb_pll_$${view#*=}.lib \
	    $(call layout,scripts/handoff_timing.tcl,$(HANDOFF_WORK)/model_$$corner.log) || exit 1; \
	  done)

# Shift mode likewise, on the function-mode sessions' SPEF
HANDOFF_SHIFT_INPUTS = $(HANDOFF_MODEL_INPUTS) $(foreach corner,slow typical fast,$(HANDOFF_WORK)/fathom_smb_$(corner).spef)
handoff-shift-models: handoff-models
	$(call stage,$(HANDOFF_WORK)/fathom_smb_shift_fast.lib,$(HANDOFF_SHIFT_INPUTS) $(TOP_SHIFT_SDC) $(COMMON_TCL) scripts/handoff_shift_timing.tcl tools/tools.mk,\
	  grep -v set_driving_cell $(TOP_SHIFT_SDC) > $(HANDOFF_WORK)/fathom_smb_shift.sdc && \
	  for view in slow=ss typical=tt fast=ff; do \
	    corner=$${view%=*}; \
	    HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_WORK) HANDOFF_DB=$(HANDOFF_TOP)/route.odb \
	    HANDOFF_SPEF=$(HANDOFF_WORK)/fathom_smb_$$corner.spef HANDOFF_SDC=$(HANDOFF_WORK)/fathom_smb_shift.sdc \
	    PAIR_LEF=$(HANDOFF_PAIR_LEF) PLL_LEF=$(PLL_LEF) \
	    PAIR_LIB=$(HANDOFF_PAIR_VIEWS)/smb_lane_pair_$$corner.lib PLL_LIB=views/smb_pll_$${view#*=}.lib \
	    $(call layout,scripts/handoff_shift_timing.tcl,$(HANDOFF_WORK)/shift_model_$$corner.log) || exit 1; \
	  done)

# HAND-OFF FOLDER
# Each view as SOURCE=NAME in the folder
HANDOFF_VIEWS = \
	$(HANDOFF_TOP)/fathom_smb.gds=fathom_smb.gds \
	$(HANDOFF_WORK)/fathom_smb.lef=fathom_smb.lef \
	$(HANDOFF_TOP)/route.v=fathom_smb.v \
	$(TOP_SDC)=fathom_smb_func.sdc \
	$(TOP_SHIFT_SDC)=fathom_smb_shift.sdc \
	$(foreach corner,slow typical fast,$(HANDOFF_WORK)/fathom_smb_$(corner).lib=fathom_smb_$(corner).lib \
	  $(HANDOFF_WORK)/fathom_smb_$(corner).spef=fathom_smb_$(corner).spef) \
	$(foreach corner,slow typical fast,$(HANDOFF_WORK)/fathom_smb_shift_$(corner).lib=fathom_smb_shift_$(corner).lib) \
	$(HANDOFF_PAIR_LEF)=smb_lane_pair.lef \
	$(HANDOFF_PAIR)/route.v=smb_lane_pair.v \
	$(PAIR_SDC)=smb_lane_pair_func.sdc \
	$(PAIR_SHIFT_SDC)=smb_lane_pair_shift.sdc \
	$(foreach corner,slow typical fast,$(HANDOFF_PAIR_VIEWS)/smb_lane_pair_$(corner).lib=smb_lane_pair_$(corner).lib \
	  $(HANDOFF_PAIR_VIEWS)/smb_lane_pair_$(corner).spef=smb_lane_pair_$(corner).spef) \
	$(PLL_LEF)=smb_pll.lef \
	$(foreach view,$(HANDOFF_PLL_LIBS),$(view)=$(notdir $(view)))

handoff: handoff-lef handoff-models handoff-shift-models $(HANDOFF_TOP)/fathom_smb.gds $(HANDOFF_TOP)/route.v $(HANDOFF_PAIR)/route.v \
  $(foreach corner,slow typical fast,$(HANDOFF_PAIR_VIEWS)/smb_lane_pair_$(corner).spef)
	@mkdir -p $(HANDOFF)
	@for view in $(HANDOFF_VIEWS); do \
	  from=$${view%=*}; name=$(HANDOFF)/$${view#*=}; \
	  test -s $$from || { echo "handoff: no $$from"; exit 1; }; \
	  cmp -s $$from $$name && continue; \
	  cp $$from $$name && echo "$$name: from $$from"; \
	done
	@cd $(HANDOFF) && sha256sum $(foreach view,$(HANDOFF_VIEWS),$(lastword $(subst =, ,$(view)))) > SHA256SUMS
	@ls -l $(HANDOFF)

# CHECK
# The views held to each other, read from the folder as it stands, so a missing view fails
check-handoff:
	$(HANDOFF_PYTHON) scripts/check_handoff.py $(HANDOFF) --pair-gds $(HANDOFF_PAIR)/smb_lane_pair.gds \
	  --config signoff/fathom_smb.common.toml

clean::
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
