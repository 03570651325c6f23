# SIGN-OFF
# Every level from the RTL to its GDS, release 1.2.1's metal-only ECO on the routed top
# included, then the sign-off command on the tile, the top and the ECO, one at a time, and the
# project's own checks on release 1.2 and on the ECO. Every step runs; the target fails if any did.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := mac_tile mac_engine mac_engine_eco

signoff:
	$(MAKE) mac_tile-final $(BUILD)/mac_tile/views/mac_tile.lef mac_engine-final eco-final eco-patch
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$config || failed=1; \
	done; \
	for check in own-checks gating-check scan-shift clock-skew flat-timing eco-own-checks; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0

.PHONY: signoff
