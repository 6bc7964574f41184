# PROJECT CHECKS
# None of these rebuilds the layout that it reads, so a stale or missing
# input fails instead of starting the flow.
include tools/check_sim.mk

CHECKS_DIR := build/checks
CHECK_THREADS := 3
CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
MEMORY_MODELS := models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v

.PHONY: checks scan-shift-pair scan-shift-top four-state slvt-share-pair slvt-share-top

checks: scan-shift-pair scan-shift-top four-state slvt-share-pair slvt-share-top

# SCAN SHIFT
# The netlist is copied without its physical cells and shifted from an
# unknown start. Chains are traced in the netlist, held to the floorplan
# check's counts and then flushed with a random pattern.
SCAN_PAIR_NETLIST ?= build/pair/route.v
SCAN_PAIR_LOG ?= build/pair/check_floorplan.log
SCAN_TOP_NETLIST ?= $(firstword $(wildcard build/top/route.v) build/top/place.v)
SCAN_TOP_LOG ?= build/top/check_floorplan.log

scan-shift-pair:
	@mkdir -p $(CHECKS_DIR)/scan_pair
	@dir=$(CHECKS_DIR)/scan_pair; \
	python3 scripts/scan_shift.py prepare $(SCAN_PAIR_NETLIST) $$dir/netlist.v && \
	python3 scripts/scan_shift.py trace $(SCAN_PAIR_NETLIST) --module smb_lane_pair --chains 4 \
	  --out $$dir/chains.json > $$dir/trace.log && \
	printf '%s\n' $(abspath $(CELL_MODELS) $(MEMORY_MODELS) $(CHECKS_DIR)/scan_pair/netlist.v scripts/scan_shift_pair.sv) \
	  > $$dir/files.f && \
	shifts=$$(python3 scripts/scan_shift.py shifts $$dir/chains.json --log $(SCAN_PAIR_LOG)) && \
	{ $(call check_simulate_gates,$(CHECKS_DIR)/scan_pair,$(CHECKS_DIR)/scan_pair/files.f,scan_shift_pair,\
	    $(CHECKS_DIR)/scan_pair/sim.log,+shifts=$$shifts +record=record.txt) || \
	  { echo "FAIL scan shift pair: simulation failed, see $$dir/sim.log"; exit 1; }; } && \
	python3 scripts/scan_shift.py check --name pair --chains $$dir/chains.json --log $(SCAN_PAIR_LOG) \
	  --record $$dir/record.txt --from-unknown

# The top runs with the partition's routed netlist in all eight places and
# a silent PLL, since shift mode clocks the core from the reference.
scan-shift-top:
	@mkdir -p $(CHECKS_DIR)/scan_top
	@dir=$(CHECKS_DIR)/scan_top; \
	python3 scripts/scan_shift.py prepare $(SCAN_PAIR_NETLIST) $$dir/pair_netlist.v && \
	python3 scripts/scan_shift.py prepare $(SCAN_TOP_NETLIST) $$dir/netlist.v && \
	python3 scripts/scan_shift.py trace $(SCAN_TOP_NETLIST) --module fathom_smb --chains 35 --pair $(SCAN_PAIR_NETLIST) \
	  --out $$dir/chains.json > $$dir/trace.log && \
	printf '%s\n' $(abspath $(CELL_MODELS) $(MEMORY_MODELS) scripts/scan_shift_pll.sv \
	  $(CHECKS_DIR)/scan_top/pair_netlist.v $(CHECKS_DIR)/scan_top/netlist.v scripts/scan_shift_top.sv) > $$dir/files.f && \
	shifts=$$(python3 scripts/scan_shift.py shifts $$dir/chains.json --log $(SCAN_TOP_LOG)) && \
	{ $(call check_simulate_gates,$(CHECKS_DIR)/scan_top,$(CHECKS_DIR)/scan_top/files.f,scan_shift_top,\
	    $(CHECKS_DIR)/scan_top/sim.log,+shifts=$$shifts +record=record.txt) || \
	  { echo "FAIL scan shift top: simulation failed, see $$dir/sim.log"; exit 1; }; } && \
	python3 scripts/scan_shift.py check --name top --chains $$dir/chains.json --log $(SCAN_TOP_LOG) \
	  --pair-log $(SCAN_PAIR_LOG) --record $$dir/record.txt --from-unknown

# FOUR-STATE RESET
# RTL top with the memory, clock gate and PLL models, both resets at their
# minimum lengths from an unknown start.
FOUR_STATE_RTL ?= $(shell python3 -c 'import json; design = json.load(open("designs/smb_lane_pair.json")); \
  print(" ".join(design["files"] + [name for name in design["bench"]["files"] if not name.startswith("tb/")]))')
FOUR_STATE_ARGS ?= +qualifiers_always

four-state:
	@mkdir -p $(CHECKS_DIR)/four_state
	@dir=$(CHECKS_DIR)/four_state; \
	printf '%s\n' $(abspath $(FOUR_STATE_RTL) models/asap7_cells.v $(MEMORY_MODELS) models/smb_pll.v scripts/four_state_check.sv) \
	  > $$dir/files.f && \
	$(call check_simulate,$(CHECKS_DIR)/four_state,$(CHECKS_DIR)/four_state/files.f,four_state_check,\
	  $(CHECKS_DIR)/four_state/sim.log,$(FOUR_STATE_ARGS)); \
	status=$$?; \
	grep -h -o '\(PASS\|FAIL\) four-state.*' $$dir/sim.log || echo "FAIL four-state: no result, see $$dir/sim.log"; \
	test $$status -eq 0 && grep -q '^PASS four-state' $$dir/sim.log

# SLVT SHARE
SLVT_LIMIT ?= 32
SLVT_PAIR_DEF ?= build/pair/route.def
SLVT_TOP_DEF ?= $(firstword $(wildcard build/top/route.def) build/top/place.def)

slvt-share-pair:
	@python3 scripts/slvt_share.py --name pair --limit $(SLVT_LIMIT) $(SLVT_PAIR_DEF)

slvt-share-top:
	@python3 scripts/slvt_share.py --name top --limit $(SLVT_LIMIT) $(SLVT_TOP_DEF)

# CELLS BY KIND
# What placement, the clock tree and each repair add at each level, counted
# from the stage DEFs by the names that each step gives its cells
.PHONY: cell-kinds
cell-kinds:
	@echo "partition smb_lane_pair"; python3 scripts/cell_kinds.py $(foreach stage,place cts grt route,build/pair/$(stage).def)
	@echo "top fathom_smb"; python3 scripts/cell_kinds.py $(foreach stage,place cts grt route,build/top/$(stage).def)
