# SIGN-OFF
# Both levels from the RTL to their GDS and views, then the sign-off command on the tile and
# the top at each grade, each top after its grade's tile, whose power it takes. The metal-only
# ECO's configurations follow at both grades, then the project's own checks, those that follow
# the clock at both grades, and those of the ECO. Every step runs; the target fails if any did,
# and the steps that failed are named last.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_BUILD := mac_tile-final $(BUILD)/mac_tile/views/mac_tile.lef mac_engine-final grades
SIGNOFF_CONFIGS := mac_tile mac_tile_1g1 mac_engine mac_engine_1g1
SIGNOFF_STEPS := eco-signoff eco-cases own-checks gating-check scan-shift clock-skew flat-timing eco-own-checks

signoff:
	@failed=; \
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD) || failed="$$failed build"; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$config || failed="$$failed $$config"; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if test -n "$$failed"; then echo "signoff: failed:$$failed"; false; fi; \
	echo "signoff: every step passed"

.PHONY: signoff
