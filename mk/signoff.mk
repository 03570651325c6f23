# SIGN-OFF
# Every level from the RTL to its GDS, then the sign-off command on the tile and the top, one
# at a time, and the project's own checks. Every step runs; the target fails if any did.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) mac_tile-final $(BUILD)/mac_tile/views/mac_tile.lef mac_engine-final
	@failed=0; \
	for block in $(BLOCKS); do \
	  signoff run signoff/$$block.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$block || failed=1; \
	done; \
	for check in own-checks gating-check scan-shift clock-skew flat-timing; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0

.PHONY: signoff
