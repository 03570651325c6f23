# CONTINUOUS INTEGRATION
# Each step writes its own folder under build/ci, since a sign-off run empties its folder.
CI_OUT := $(BUILD)/ci

model-test:
	python3 -m pytest model -q -p no:cacheprovider

# Lock, design description, the bench on the RTL, its coverage and the mutants, for each level
# and grade. The 1.1 GHz configurations run the bench at the grade's period.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

$(foreach block,$(BLOCKS),$(eval \
function-$(block): ; signoff run signoff/$(block).toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/$(block)-function))

$(foreach block,$(BLOCKS),$(eval \
function-$(block)_1g1: grades ; signoff run signoff/$(block)_1g1.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/$(block)_1g1-function))

# The same for the metal-only ECO, on its own copy of the RTL, bench and model. With no patch
# in eco/ the copy equals the sources, and its coverage and mutants would repeat the top's, so
# only the lock, the description and the bench run.
ECO_FUNCTION_CHECKS := $(if $(wildcard eco/*.patch),$(FUNCTION_CHECKS),lock,design,bench)

function-mac_engine_eco: eco-sources
	signoff run signoff/mac_engine_eco.toml --only $(ECO_FUNCTION_CHECKS) --out $(CI_OUT)/mac_engine_eco-function

model-test-eco: eco-sources
	python3 -m pytest $(ECO_SOURCES)/model -q -p no:cacheprovider

# Constraints and taps before routing, at both grades: the placed tile, and the top's
# synthesized netlist.
early-mac_tile: $(BUILD)/mac_tile/placed.def
	signoff run signoff/mac_tile.toml --early $< --out $(CI_OUT)/mac_tile-early

early-mac_tile_1g1: $(BUILD)/mac_tile/placed.def grades
	signoff run signoff/mac_tile_1g1.toml --early $< --out $(CI_OUT)/mac_tile_1g1-early

early-mac_engine: $(BUILD)/mac_engine/synth/mac_engine.v
	signoff run signoff/mac_engine.toml --early $< --out $(CI_OUT)/mac_engine-early

early-mac_engine_1g1: $(BUILD)/mac_engine/synth/mac_engine.v grades
	signoff run signoff/mac_engine_1g1.toml --early $< --out $(CI_OUT)/mac_engine_1g1-early

# Four lanes run side by side: the top's function at each grade, which the mutants make the
# longest steps, the tile's at both grades with the ECO's and the RTL's own tests, and the flow
# with the checks that follow it. Each step's output goes to its own log, whose end is printed
# afterwards.
CI_TOP      := model-test function-mac_engine
CI_TOP_1G1  := function-mac_engine_1g1
CI_CHECKS   := stuck-drain stuck-drain-bad races races-bad gating-check-rtl model-test-eco function-mac_engine_eco \
               function-mac_tile function-mac_tile_1g1
CI_FLOW     := ci-tile early-mac_tile early-mac_tile_1g1 early-mac_engine early-mac_engine_1g1
CI_STEPS    := $(CI_TOP) $(CI_TOP_1G1) $(CI_CHECKS) $(CI_FLOW)

define ci_lane
for step in $(1); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; \
  then result=pass; else result=fail; fi; \
  echo "$$result $$(( $$(date +%s) - start )) s" > $(CI_OUT)/$$step.result; \
done
endef

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@( $(call ci_lane,$(CI_TOP)) ) & ( $(call ci_lane,$(CI_TOP_1G1)) ) & ( $(call ci_lane,$(CI_CHECKS)) ) & \
	  ( $(call ci_lane,$(CI_FLOW)) ); wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI_OUT)/$$step.result 2>/dev/null || echo fail); \
	  echo "== $$step: $$result"; \
	  tail -n 25 $(CI_OUT)/$$step.log | cut -c1-300; \
	  case $$result in pass*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci model-test model-test-eco $(CI_STEPS)
