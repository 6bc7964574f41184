# SIGN-OFF
# Release 1.2: the partition signed off first, since the tops' level check needs its pass, then the spare-cell
# base of the top and the metal-only ECO on it, each signed off on its own configuration and followed by the
# project's own checks on its layout, the drop at the PLL's pins from its sign-off among them. The own checks
# run even when a sign-off fails, and the target then fails. SIGNOFF_FLAGS=--release applies the release
# bars, under which an open item fails. signoff-1.1 and signoff-1.0 sign off the older releases' tops: the
# functional ECO of release 1.1, and the released top of release 1.0.
.PHONY: signoff signoff-pair signoff-spare signoff-eco2 signoff-1.1 signoff-1.0
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=

signoff-pair:
	$(MAKE) route-pair gds-pair views-pair check-views-pair check-floorplan-pair THREADS=$(THREADS)
	signoff run signoff/smb_lane_pair.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/smb_lane_pair

signoff-spare:
	$(MAKE) gds-spare check-spares check-floorplan-spare clock-report-spare THREADS=$(THREADS)
	status=0; \
	signoff run signoff/fathom_smb_spare.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SPARE_SIGNOFF) || status=1; \
	$(MAKE) -k checks-spare flat-timing-spare THREADS=$(THREADS) || status=1; \
	$(MAKE) pll-ir-spare THREADS=$(THREADS) || status=1; \
	exit $$status

signoff-eco2:
	$(MAKE) gds-eco2 check-spares-eco2 check-floorplan-eco2 clock-report-eco2 reset-enables-eco2 THREADS=$(THREADS)
	status=0; \
	signoff run signoff/fathom_smb_eco2.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF) || status=1; \
	$(MAKE) -k checks-eco2 flat-timing-eco2 THREADS=$(THREADS) || status=1; \
	$(MAKE) pll-ir-eco2 THREADS=$(THREADS) || status=1; \
	exit $$status

signoff: signoff-pair
	status=0; \
	$(MAKE) signoff-spare THREADS=$(THREADS) SIGNOFF_THREADS=$(SIGNOFF_THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) signoff-eco2 THREADS=$(THREADS) SIGNOFF_THREADS=$(SIGNOFF_THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	exit $$status

signoff-1.1: signoff-pair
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
