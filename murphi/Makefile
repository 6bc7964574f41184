BUILD ?= ../build/model
RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300

.DELETE_ON_ERROR:

# RUNS: name, model, deadlock mode, constants, expected error (none: must pass)
define model_run
RUN_LOGS += $(BUILD)/$(1).log

$(BUILD)/$(1).log: $(2).m Makefile | $(BUILD)
	sed $(foreach setting,$(4),-e 's/^  $(word 1,$(subst =, ,$(setting))): [0-9]*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/') -e b $(2).m > $(BUILD)/$(1).m
	$(foreach setting,$(4),grep -q '^  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));' $(BUILD)/$(1).m &&) true
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(3) -o $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1).bin $(BUILD)/$(1).c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$(1).bin > $(BUILD)/$(1).out 2>&1; echo $$$$? > $(BUILD)/$(1).rc
	@if [ -z "$(5)" ]; then \
	  test "`cat $(BUILD)/$(1).rc`" = 0 && grep -q 'No error found' $(BUILD)/$(1).out \
	    && grep -qE '^\s*[1-9][0-9]* states, ' $(BUILD)/$(1).out \
	    || { echo "$(1): expected to pass, see $(BUILD)/$(1).out"; exit 1; }; \
	else \
	  test "`cat $(BUILD)/$(1).rc`" = 1 \
	    && grep -A2 'error trace for the error' $(BUILD)/$(1).out | grep -qF '$(5)' \
	    || { echo "$(1): expected to fail with '$(5)', see $(BUILD)/$(1).out"; exit 1; }; \
	fi
	@echo "$(1): `grep -E 'states, .* rules fired' $(BUILD)/$(1).out | tr -s ' \t' ' '`"
	mv $(BUILD)/$(1).out $(BUILD)/$(1).log
endef

MESSAGES_TWO = WINDOWS=2 RECORDS=1 LATER_RECORDS=0

$(eval $(call model_run,messages_one_window,smb_messages,stuck,,))
$(eval $(call model_run,messages_two_windows,smb_messages,stuck,$(MESSAGES_TWO),))
$(eval $(call model_run,messages_no_hold,smb_messages,stuck,$(MESSAGES_TWO) VARIANT=1,second window end pending in a lane))
$(eval $(call model_run,messages_count_wait,smb_messages,stuck,VARIANT=2,deadlock))
$(eval $(call model_run,messages_walker_clears,smb_messages,stuck,VARIANT=3,offset wrong))

$(eval $(call model_run,pipeline_four_chunks,smb_lane_pipeline,stuttering,,))
$(eval $(call model_run,pipeline_six_chunks,smb_lane_pipeline,stuttering,CHUNKS=6,))
$(eval $(call model_run,pipeline_same_cycle_pop,smb_lane_pipeline,stuttering,VARIANT=4,))
$(eval $(call model_run,pipeline_no_forward,smb_lane_pipeline,stuttering,VARIANT=1,read of undefined value in cur))
$(eval $(call model_run,pipeline_early_walk,smb_lane_pipeline,stuttering,VARIANT=2,read of undefined value in walk_reg))
$(eval $(call model_run,pipeline_early_pop,smb_lane_pipeline,stuttering,VARIANT=3,chunk lost in compaction))

.PHONY: all clean
all: $(RUN_LOGS)

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/messages_* $(BUILD)/pipeline_*
