# $(call synthesize_top,TOP,RTL FILES,SDC,OUT DIR,BLOCK LIBS,BLACK BOXES)
synthesize_top = SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_THREADS=$(THREADS) \
	SYNTH_BLOCK_LIBS="$(5)" SYNTH_BLACKBOXES="$(6)" \
	$(SYNTH) --run-record $(4)/synth.record.json tools/top_synth.tcl > $(4)/synth.log 2>&1
