# CONTINUOUS INTEGRATION
# Each step writes its own folder under build/ci, since a sign-off run empties its folder.
CI_OUT := $(BUILD)/ci

model-test:
	python3 -m pytest model -q -p no:cacheprovider

# Lock, design description, the bench on the RTL, its coverage and the mutants, for each level.
$(foreach block,$(BLOCKS),$(eval \
function-$(block): ; signoff run signoff/$(block).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$(block)-function))

# The same for release 1.2.1's ECO, on the patched RTL, bench and model.
function-mac_engine_eco: eco-sources
	signoff run signoff/mac_engine_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mac_engine_eco-function

model-test-eco: eco-sources
	python3 -m pytest $(ECO_SOURCES)/model -q -p no:cacheprovider

# Constraints and taps before routing: the placed tile, and the top's synthesized netlist.
early-mac_tile: $(BUILD)/mac_tile/placed.def
	signoff run signoff/mac_tile.toml --early $< --out $(CI_OUT)/mac_tile-early

early-mac_engine: $(BUILD)/mac_engine/synth/mac_engine.v
	signoff run signoff/mac_engine.toml --early $< --out $(CI_OUT)/mac_engine-early

# Three lanes run side by side: the simulation checks of release 1.2, those of the ECO, and
# the flow with the checks that follow it. Each step's output goes to its own log, whose end
# is printed afterwards.
CI_CHECKS := model-test stuck-drain stuck-drain-bad gating-check-rtl function-mac_tile function-mac_engine
CI_ECO    := model-test-eco function-mac_engine_eco
CI_FLOW   := ci-tile early-mac_tile early-mac_engine
CI_STEPS  := $(CI_CHECKS) $(CI_ECO) $(CI_FLOW)

define ci_lane
for step in $(1); do \
  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; \
  then echo pass > $(CI_OUT)/$$step.result; else echo fail > $(CI_OUT)/$$step.result; fi; \
done
endef

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@( $(call ci_lane,$(CI_CHECKS)) ) & ( $(call ci_lane,$(CI_ECO)) ) & ( $(call ci_lane,$(CI_FLOW)) ); wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI_OUT)/$$step.result 2>/dev/null || echo fail); \
	  echo "== $$step: $$result"; \
	  tail -n 25 $(CI_OUT)/$$step.log | cut -c1-300; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci model-test $(CI_STEPS)
