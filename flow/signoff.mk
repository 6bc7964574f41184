# SIGN-OFF
# Release 1.1: every level from its sources to GDS, the partition signed off first, since the top's level
# check needs its pass, then the ECO of the released top signed off on its own configuration, and the
# project's own checks on the ECO's layout, the drop at the PLL's pins from its sign-off among them. The own
# checks run even when the top's sign-off fails, and the target then fails. SIGNOFF_FLAGS=--release applies
# the release bars, under which an open item fails. signoff-1.0 signs off the released top of release 1.0
# in place of the ECO.
.PHONY: signoff signoff-pair signoff-1.0
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=

signoff-pair:
	$(MAKE) route-pair gds-pair views-pair check-floorplan-pair THREADS=$(THREADS)
	signoff run signoff/smb_lane_pair.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/smb_lane_pair

signoff: signoff-pair
	$(MAKE) gds-eco check-eco-except check-floorplan-eco clock-report-eco THREADS=$(THREADS)
	status=0; \
	signoff run signoff/fathom_smb_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fathom_smb_eco1 || status=1; \
	$(MAKE) -k checks-eco flat-timing-eco THREADS=$(THREADS) || status=1; \
	$(MAKE) pll-ir-eco THREADS=$(THREADS) || status=1; \
	exit $$status

signoff-1.0: signoff-pair
	$(MAKE) gds-top check-floorplan-top clock-report-top THREADS=$(THREADS)
	status=0; \
	signoff run signoff/fathom_smb.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fathom_smb || status=1; \
	$(MAKE) -k checks flat-timing THREADS=$(THREADS) || status=1; \
	$(MAKE) pll-ir THREADS=$(THREADS) || status=1; \
	exit $$status
