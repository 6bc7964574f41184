THREADS ?= 4

SYNTH ?= gatesyn
LAYOUT ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

# $(call synthesize,TOP,RTL FILES,SDC,OUT DIR)
synthesize = SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_THREADS=$(THREADS) \
	$(SYNTH) --run-record $(4)/synth.record.json tools/synth.tcl > $(4)/synth.log 2>&1

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) -threads $(THREADS) -no_splash -log $(2) -exit $(1) > /dev/null

# $(call reference,TOP,RTL FILES,OUT FILE,REMOVED OUTPUTS)
reference = $(SYNTH) ref --top $(1) --lib $(MACRO_LIBS_SLOW) --findings $(3).findings \
	$(foreach port,$(4),--remove-port $(port)) -o $(3) $(2)

# $(call prove,JOB,LOG)
prove = $(EQUIVALENCE) --config $(1) > $(2) 2>&1

TOOL_VERSIONS = $(SYNTH) --version; $(LAYOUT) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version
