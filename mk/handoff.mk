# HAND-OFF
# What chip integration takes of the engine, copied into one folder with its checksums: the
# GDS with the tiles merged, the abstract, a timing model for each corner, the netlists and
# parasitics of both levels, the constraints of each mode, the clock latency and the measured
# power ratio.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := $(BUILD)/mac_engine/final/mac_engine.gds \
  $(BUILD)/mac_engine/views/mac_engine.lef \
  $(foreach corner,slow fast typical,$(BUILD)/mac_engine/views/mac_engine_$(corner).lib) \
  $(foreach mode,func shift,$(BUILD)/mac_engine/views/mac_engine.$(mode).sdc) \
  $(BUILD)/mac_engine/views/mac_engine.clock_latency.rpt $(BUILD)/mac_engine/views/mac_engine.port_slack.rpt \
  $(foreach level,mac_engine mac_tile,$(BUILD)/$(level)/final/$(level).v $(BUILD)/$(level)/final/$(level).spef)

# The power ratio is measured on the final netlists, so it runs after them and before the copy.
# The views are then read as a parent design reads them.
handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory power-ratio
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/
	grep -e '^power-ratio: ' $(POWER_DIR)/verdict.log > $(HANDOFF_DIR)/mac_engine_power_ratio.txt
	{ git rev-parse HEAD && git status --porcelain --untracked-files=no | sed 's/^/uncommitted: /'; } \
	  > $(HANDOFF_DIR)/commit.txt 2>/dev/null || echo "no git checkout" > $(HANDOFF_DIR)/commit.txt
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) mac_engine_power_ratio.txt commit.txt > SHA256SUMS
	@echo "hand-off: $(words $(HANDOFF_VIEWS)) views and the power ratio in $(HANDOFF_DIR)"
	$(MAKE) --no-print-directory handoff-check

.PHONY: handoff

# PORT SLACK
# The worst setup and hold slack of each interface at SS and FF, for the integration notes.
$(BUILD)/mac_engine/views/mac_engine.port_slack.rpt: $(BUILD)/mac_engine/final/mac_engine.odb \
    $(BUILD)/mac_engine/final/mac_engine.spef scripts/port_slack.tcl flow/common/modes.tcl constraints/mac_engine.func.sdc
	$(call stage_env,mac_engine) $(PNR_RUN) -log $(BUILD)/mac_engine/port_slack.log scripts/port_slack.tcl

port-slack: $(BUILD)/mac_engine/views/mac_engine.port_slack.rpt

.PHONY: port-slack

# HAND-OFF CHECK
# The views as the NPU reads them: the abstract placed in a parent of one engine, and the
# three timing models in one session, against the flat netlists and parasitics at SS and FF.
# The check reads the views and never builds them.
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_ABSTRACT  := $(BUILD)/mac_engine/views/mac_engine.lef
HANDOFF_MODELS    := $(foreach corner,slow fast typical,$(BUILD)/mac_engine/views/mac_engine_$(corner).lib)

# $(1) folder, $(2) abstract, $(3) models at SS, FF and TT. Every step runs, and the verdict
# fails on whatever an earlier step left out.
handoff_check = bash -c 'export HANDOFF_DIR=$(strip $(1)) HANDOFF_SDC=$(BUILD)/mac_engine/views/mac_engine.func.sdc \
    HANDOFF_TOP_BUILD=$(BUILD)/mac_engine HANDOFF_TILE_BUILD=$(BUILD)/mac_tile; \
  HANDOFF_STEP=parent HANDOFF_LEF=$(strip $(2)) HANDOFF_LIBS="$(strip $(3))" $(PNR_RUN) scripts/handoff_check.tcl; \
  HANDOFF_STEP=flat HANDOFF_CORNER=slow FLAT_LIBS="$(FLAT_LIBS_slow)" $(PNR_RUN) scripts/handoff_check.tcl; \
  HANDOFF_STEP=flat HANDOFF_CORNER=fast FLAT_LIBS="$(FLAT_LIBS_fast)" $(PNR_RUN) scripts/handoff_check.tcl; \
  HANDOFF_STEP=verdict $(PNR_RUN) scripts/handoff_check.tcl'

handoff-check: THREADS := $(OWN_THREADS)
handoff-check:
	@rm -rf $(HANDOFF_CHECK_DIR)/views
	@mkdir -p $(HANDOFF_CHECK_DIR)/views
	@$(call own_run,handoff-check,$(HANDOFF_CHECK_DIR)/views.log,\
	  $(call handoff_check,$(HANDOFF_CHECK_DIR)/views,$(HANDOFF_ABSTRACT),$(HANDOFF_MODELS)))

# Three bad inputs, each made from the views by an edit in tests/cases: res_data[0] moved to
# the north edge, the three models under one library name, and the clock-to-output delays of
# res_data[0] in the FF model scaled by 1.1. The patterns name the failure each must cause.
HANDOFF_BAD_DIR      := $(HANDOFF_CHECK_DIR)/bad
HANDOFF_NORTH_DIR    := $(HANDOFF_BAD_DIR)/result_pin_north
HANDOFF_ONE_NAME_DIR := $(HANDOFF_BAD_DIR)/one_library_name
HANDOFF_SCALED_DIR   := $(HANDOFF_BAD_DIR)/clock_to_output_scaled
HANDOFF_NORTH_FAULT    := ^handoff-check: FAULT: port res_data\[0\] is on the north edge
HANDOFF_ONE_NAME_FAULT := ^handoff-check: FAULT: the slow model must be the one library mac_engine_slow
HANDOFF_SCALED_FAULT   := ^handoff-check: res_data\[0\] late  *fast .* FAIL$$
HANDOFF_SCALED_MODELS  := $(word 1,$(HANDOFF_MODELS)) $(HANDOFF_SCALED_DIR)/mac_engine_fast.lib $(word 3,$(HANDOFF_MODELS))

handoff-check-bad: THREADS := $(OWN_THREADS)
handoff-check-bad:
	@rm -rf $(HANDOFF_BAD_DIR)
	@mkdir -p $(HANDOFF_NORTH_DIR) $(HANDOFF_ONE_NAME_DIR) $(HANDOFF_SCALED_DIR)
	@python3 tests/cases/mac_engine_result_pin_north.py $(HANDOFF_ABSTRACT) $(HANDOFF_NORTH_DIR)/mac_engine.lef
	@$(call own_run_bad,handoff-check,$(HANDOFF_NORTH_DIR).log,$(call handoff_check,$(HANDOFF_NORTH_DIR),\
	  $(HANDOFF_NORTH_DIR)/mac_engine.lef,$(HANDOFF_MODELS)),$(HANDOFF_NORTH_FAULT))
	@python3 tests/cases/mac_engine_models_one_name.py $(HANDOFF_ONE_NAME_DIR) $(HANDOFF_MODELS)
	@$(call own_run_bad,handoff-check,$(HANDOFF_ONE_NAME_DIR).log,$(call handoff_check,$(HANDOFF_ONE_NAME_DIR),\
	  $(HANDOFF_ABSTRACT),$(addprefix $(HANDOFF_ONE_NAME_DIR)/,$(notdir $(HANDOFF_MODELS)))),$(HANDOFF_ONE_NAME_FAULT))
	@python3 tests/cases/mac_engine_clock_to_output_scaled.py $(word 2,$(HANDOFF_MODELS)) $(HANDOFF_SCALED_DIR)/mac_engine_fast.lib
	@$(call own_run_bad,handoff-check,$(HANDOFF_SCALED_DIR).log,$(call handoff_check,$(HANDOFF_SCALED_DIR),\
	  $(HANDOFF_ABSTRACT),$(HANDOFF_SCALED_MODELS)),$(HANDOFF_SCALED_FAULT))

.PHONY: handoff-check handoff-check-bad
