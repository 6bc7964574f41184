# TIMED REGISTER CROSSING AT AN AXI RESET
# Design review L18 on the routed tops with their layout delays. The spare-cell base has release 1.1's function
# and the metal-only ECO release 1.2's, on the same cells and places. Each corner's SDF is written from the
# routed DEF with the sign-off command's extracted parasitics. The harness steps the fall of axi_rst_n across
# the axi_clk edge that starts a core access, for a read and for a write after a clear of DROPS[1]. The ECO
# must show no repeated or mixed core access at any offset, and the base must show one.
GLS = $(BUILD)/gls
GLS_CORNERS ?= slow typical fast
GLS_ACCESSES := read write
GLS_OFFSETS ?= +from_ps=-1000 +to_ps=200 +step_ps=2
GLS_LAYOUTS := spare eco2
GLS_MODELS = $(CELL_MODELS) models/smb_pll.v flow/gls/pair_stub.sv
gls_layout = $(if $(filter spare,$(1)),$(SPARE),$(ECO2))
gls_signoff = $(if $(filter spare,$(1)),$(SPARE_SIGNOFF),$(ECO2_SIGNOFF))
gls_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
gls_pll_lib = views/smb_pll_$(if $(filter slow,$(1)),ss,$(if $(filter typical,$(1)),tt,ff)).lib

.PHONY: gls-l18 gls-sdf

# SDF
# The kit's models are of the regular flavour only, so the netlist and the SDF both name the regular twin of
# every cell, which keeps its own delays. The partitions (stand-ins) and the PLL (its model) run without delays.
# $(call gls_sdf_stage,LAYOUT,CORNER)
define gls_sdf_stage
$(call stage,$(GLS)/$(1)/$(2).sdf,$(call gls_layout,$(1))/route.def $(call gls_signoff,$(1))/parasitics/$(call gls_tag,$(2)).spef \
	  $(PAIR_VIEWS)/smb_lane_pair_$(2).lib $(call gls_pll_lib,$(2)) $(TOP_SDC) flow/gls/sdf.tcl scripts/sdf_for_models.py tools/tools.mk,\
	  { SDF_CORNER=$(2) SDF_DEF=$(call gls_layout,$(1))/route.def SDF_SPEF=$(call gls_signoff,$(1))/parasitics/$(call gls_tag,$(2)).spef \
	    SDF_SDC=$(TOP_SDC) SDF_OUT=$(GLS)/$(1)/$(2).raw.sdf PAIR_LEF=$(SPARE)/pair_lef/smb_lane_pair.lef PLL_LEF=$(PLL_LEF) \
	    PAIR_LIB=$(PAIR_VIEWS)/smb_lane_pair_$(2).lib PLL_LIB=$(call gls_pll_lib,$(2)) \
	    $(call layout,flow/gls/sdf.tcl,$(GLS)/$(1)/sdf_$(2).log) || \
	    { grep -h "^FAIL" $(GLS)/$(1)/sdf_$(2).log || echo "FAIL sdf $(1) $(2): see $(GLS)/$(1)/sdf_$(2).log"; false; }; } && \
	  python3 scripts/sdf_for_models.py $(GLS)/$(1)/$(2).raw.sdf $(GLS)/$(1)/$(2).sdf --drop smb_lane_pair smb_pll && \
	  rm $(GLS)/$(1)/$(2).raw.sdf)
endef

define gls_newline


endef

gls-sdf:
	$(foreach top,$(GLS_LAYOUTS),$(foreach corner,$(GLS_CORNERS),$(call gls_sdf_stage,$(top),$(corner))$(gls_newline)))

# SWEEP
# Every corner's four runs go side by side on one thread each. A run without its summary line fails.
gls-l18: gls-sdf
	@for layout in $(GLS_LAYOUTS); do \
	  dir=$(GLS)/$$layout; \
	  if [ $$layout = spare ]; then netlist=$(SPARE)/route.v; else netlist=$(ECO2)/route.v; fi; \
	  python3 scripts/scan_shift.py prepare $$netlist $$dir/netlist.v || exit 1; \
	  printf '%s\n' $(abspath $(GLS_MODELS)) $(abspath $(GLS))/$$layout/netlist.v $(abspath flow/gls/l18_tb.sv) > $$dir/files.f; \
	done
	@status=0; \
	for corner in $(GLS_CORNERS); do \
	  for layout in $(GLS_LAYOUTS); do \
	    for access in $(GLS_ACCESSES); do \
	      run=$(GLS)/$$layout/$${corner}_$$access; mkdir -p $$run; \
	      $(call check_simulate_timed,$$run,$(GLS)/$$layout/files.f,gls_l18_tb,gls_l18_tb.dut,$(GLS)/$$layout/$$corner.sdf,\
	        $$run/sim.log,+name=$$layout-$$corner +second=$$access $(GLS_OFFSETS)) & \
	    done; \
	  done; \
	  wait; \
	done; \
	failing=0; \
	for corner in $(GLS_CORNERS); do \
	  for layout in $(GLS_LAYOUTS); do \
	    for access in $(GLS_ACCESSES); do \
	      log=$(GLS)/$$layout/$${corner}_$$access/sim.log; \
	      summary=$$(grep -h '^gls l18 ' $$log); \
	      if [ -z "$$summary" ]; then echo "FAIL gls l18 $$layout $$corner $$access: no result, see $$log"; status=1; \
	      elif [ $$layout = eco2 ]; then \
	        case "$$summary" in *"no repeated or mixed access") echo "PASS $$summary";; *) echo "FAIL $$summary"; status=1;; esac; \
	      else \
	        case "$$summary" in *failing*) echo "base, as expected: $$summary"; failing=1;; *) echo "base: $$summary";; esac; \
	      fi; \
	    done; \
	  done; \
	done; \
	if [ $$failing = 0 ]; then echo "FAIL gls l18: the base, with release 1.1's function, shows no repeated or mixed access"; status=1; fi; \
	exit $$status
