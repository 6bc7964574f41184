# CHECK SIMULATIONS
# Four-state runs in FOLDER from a file list, with the thread count pinned
# for both the build and the run.
# $(call check_simulate,FOLDER,FILE LIST,TOP,LOG,PLUSARGS)
check_simulate = (cd $(1) && $(SIMULATOR) sim -f $(abspath $(2)) --top $(3) \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(5) > $(abspath $(4)) 2>&1)

# Netlists run on the kit's cell models with their timing blocks off.
# $(call check_simulate_gates,FOLDER,FILE LIST,TOP,LOG,PLUSARGS)
check_simulate_gates = $(call check_simulate,$(1),$(2),$(3),$(4),-nospecify $(5))
