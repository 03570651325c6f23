# CONTINUOUS INTEGRATION
# Each step writes its own folder under build/ci, since a sign-off run empties its folder.
CI_OUT := $(BUILD)/ci

model-test:
	python3 -m pytest model -q -p no:cacheprovider

# Lock, design description, the bench on the RTL and the mutants, for each level.
$(foreach block,$(BLOCKS),$(eval \
function-$(block): ; signoff run signoff/$(block).toml --only lock,design,bench,mutants --out $(CI_OUT)/$(block)-function))

# Constraints and taps before routing: the placed tile, and the top's synthesized netlist.
early-mac_tile: $(BUILD)/mac_tile/placed.def
	signoff run signoff/mac_tile.toml --early $< --out $(CI_OUT)/mac_tile-early

early-mac_engine: $(BUILD)/mac_engine/synth/mac_engine.v
	signoff run signoff/mac_engine.toml --early $< --out $(CI_OUT)/mac_engine-early

CI_STEPS := model-test stuck-drain stuck-drain-bad function-mac_tile function-mac_engine ci-tile early-mac_tile early-mac_engine

# Runs every step even after a failure, then fails if any did.
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci model-test $(CI_STEPS)
