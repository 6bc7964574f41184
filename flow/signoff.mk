# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, the
# partition first since the top's level check needs its pass, then the
# project's own checks, the drop at the PLL's pins from the top's sign-off
# among them. The own checks run even when the top's sign-off fails, and the
# target then fails. Each run writes
# to the folder that the top's configuration reads the partition's verdict
# from. SIGNOFF_FLAGS=--release applies the release bars, under which an
# open item fails.
.PHONY: signoff
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) route-pair gds-pair views-pair check-floorplan-pair THREADS=$(THREADS)
	signoff run signoff/smb_lane_pair.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/smb_lane_pair
	$(MAKE) gds-top check-floorplan-top clock-report-top THREADS=$(THREADS)
	status=0; \
	signoff run signoff/fathom_smb.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fathom_smb || status=1; \
	$(MAKE) -k checks flat-timing THREADS=$(THREADS) || status=1; \
	$(MAKE) pll-ir THREADS=$(THREADS) || status=1; \
	exit $$status
