# SIGN-OFF
# The partition signed off first, since the top's level check needs its pass, then the top, followed by the
# project's own checks on its layout, the drop at the PLL's pins from its sign-off among them. The own checks
# run even when the sign-off fails, and the target then fails. SIGNOFF_FLAGS=--release applies the release
# bars, under which an open item fails.
.PHONY: signoff signoff-pair signoff-top
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=

signoff-pair:
	$(MAKE) route-pair gds-pair views-pair check-views-pair check-floorplan-pair THREADS=$(THREADS)
	signoff run signoff/smb_lane_pair.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/smb_lane_pair

signoff-top:
	$(MAKE) gds-top check-spares-top check-floorplan-top clock-report-top THREADS=$(THREADS)
	$(MAKE) check-reset-enables RESET_CHECK_NETLIST=$(TOP)/route.v RESET_CHECK_LEF="$(TOP)/pair_lef/smb_lane_pair.lef $(PLL_LEF)"
	status=0; \
	signoff run signoff/fathom_smb.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fathom_smb || status=1; \
	$(MAKE) -k checks flat-timing THREADS=$(THREADS) || status=1; \
	$(MAKE) pll-ir THREADS=$(THREADS) || status=1; \
	exit $$status

signoff: signoff-pair
	$(MAKE) signoff-top THREADS=$(THREADS) SIGNOFF_THREADS=$(SIGNOFF_THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
