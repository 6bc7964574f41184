THREADS ?= 8

SYNTH ?= gatesyn
LAYOUT ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

# $(call synthesize,TOP,RTL FILES,SDC,OUT DIR)
synthesize = SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_THREADS=$(THREADS) \
	$(SYNTH) --run-record $(4)/synth.record.json tools/synth.tcl > $(4)/synth.log 2>&1

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) -threads $(THREADS) -no_splash -log $(2) -exit $(1) > /dev/null

# $(call prove_placed,BUILD DIR,TOP,RTL FILES)
prove_placed = THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIVALENCE=$(EQUIVALENCE) tools/eqcheck.sh $(1) $(2) "$(3)"
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
EQUIVALENCE_PASS := eqcheck/pass
