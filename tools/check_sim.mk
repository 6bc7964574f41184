# CHECK SIMULATIONS
# Four-state runs in FOLDER from a file list, with the thread count pinned
# for both the build and the run.
# $(call check_simulate,FOLDER,FILE LIST,TOP,LOG,PLUSARGS)
check_simulate = (cd $(1) && $(SIMULATOR) sim -f $(abspath $(2)) --top $(3) \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(5) > $(abspath $(4)) 2>&1)

# Netlists run on the kit's cell models with their timing blocks off.
# $(call check_simulate_gates,FOLDER,FILE LIST,TOP,LOG,PLUSARGS)
check_simulate_gates = $(call check_simulate,$(1),$(2),$(3),$(4),-nospecify $(5))

# Netlists with the layout's delays from an SDF, annotated at SCOPE with the
# late values. Timing checks are off, so a flop takes whatever its data pin
# holds at the clock pin's edge instead of going unknown, and every time is
# kept to 1 ps, below the cell models' own 10 ps precision.
# $(call check_simulate_timed,FOLDER,FILE LIST,TOP,SCOPE,SDF,LOG,PLUSARGS)
check_simulate_timed = (cd $(1) && $(SIMULATOR) sim -f $(abspath $(2)) --top $(3) \
	--threads 1 --build-threads 1 --timescale-override 1ns/1ps -notimingchecks \
	-sdf max:$(4)=$(abspath $(5)) $(7) > $(abspath $(6)) 2>&1)
