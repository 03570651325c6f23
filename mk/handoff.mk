# HAND-OFF
# What chip integration takes of the engine, copied into one folder with its checksums: the
# GDS with the tiles merged, the abstract, a timing model for each corner, the netlists and
# parasitics of both levels, the constraints of each mode, the clock latency and the measured
# power ratio.
# Release 1.2.1 is handed off. Its top is the metal-only ECO of release 1.2's routed top, and
# its views are written from the ECO's final database. Its tile is release 1.2's. Release
# 1.2's own abstract of the top is the reference of the pin check.
HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_TOP       := $(BUILD)/eco
HANDOFF_REFERENCE := $(BUILD)/mac_engine/views/mac_engine.lef
HANDOFF_WRITTEN := $(HANDOFF_TOP)/views/mac_engine.lef \
  $(foreach corner,slow fast typical,$(HANDOFF_TOP)/views/mac_engine_$(corner).lib) \
  $(foreach mode,func shift,$(HANDOFF_TOP)/views/mac_engine.$(mode).sdc) \
  $(HANDOFF_TOP)/views/mac_engine.clock_latency.rpt $(HANDOFF_TOP)/views/mac_engine.port_slack.rpt
HANDOFF_VIEWS := $(HANDOFF_TOP)/final/mac_engine.gds $(HANDOFF_WRITTEN) \
  $(HANDOFF_TOP)/final/mac_engine.v $(HANDOFF_TOP)/final/mac_engine.spef \
  $(BUILD)/mac_tile/final/mac_tile.v $(BUILD)/mac_tile/final/mac_tile.spef

# The power ratio is the one that the ECO's own checks measure on its final netlists, so it
# runs before the copy. The views are then read as a parent design reads them.
HANDOFF_POWER_DIR = $(ECO_CHECKS)/own_checks

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REFERENCE)
	$(MAKE) --no-print-directory power-ratio TOP_BUILD=$(HANDOFF_TOP) TB_DIR=$(ECO_SOURCES)/tb OWN_DIR=$(HANDOFF_POWER_DIR)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/
	grep -e '^power-ratio: ' $(HANDOFF_POWER_DIR)/power_ratio/verdict.log > $(HANDOFF_DIR)/mac_engine_power_ratio.txt
	{ git rev-parse HEAD && git status --porcelain --untracked-files=no | sed 's/^/uncommitted: /'; } \
	  > $(HANDOFF_DIR)/commit.txt 2>/dev/null || echo "no git checkout" > $(HANDOFF_DIR)/commit.txt
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) mac_engine_power_ratio.txt commit.txt > SHA256SUMS
	@echo "hand-off: $(words $(HANDOFF_VIEWS)) views and the power ratio in $(HANDOFF_DIR)"
	$(MAKE) --no-print-directory handoff-check

# Release 1.2's abstract of the top, the reference of the pin check.
handoff-reference: $(HANDOFF_REFERENCE)

.PHONY: handoff handoff-reference

# PORT SLACK
# The worst setup and hold slack of each interface at SS and FF, for the integration notes.
$(BUILD)/mac_engine/views/mac_engine.port_slack.rpt: $(BUILD)/mac_engine/final/mac_engine.odb \
    $(BUILD)/mac_engine/final/mac_engine.spef scripts/port_slack.tcl flow/common/modes.tcl constraints/mac_engine.func.sdc
	$(call stage_env,mac_engine) $(PNR_RUN) -log $(BUILD)/mac_engine/port_slack.log scripts/port_slack.tcl

port-slack: $(BUILD)/mac_engine/views/mac_engine.port_slack.rpt

.PHONY: port-slack

# HAND-OFF CHECK
# The views as the NPU reads them: the abstract placed in a parent of one engine and its pins
# against the reference abstract, and the three timing models in one session with sign-off's
# global derates, against the flat netlists and parasitics with the same derates at SS and FF,
# on every bit of the operand, result and APB ports and on op_replay and fault. The check reads
# the views and never builds them. HANDOFF_VIEW_DIR may name views written elsewhere.
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_VIEW_DIR  := $(HANDOFF_TOP)/views
HANDOFF_ABSTRACT  := $(HANDOFF_VIEW_DIR)/mac_engine.lef
HANDOFF_MODELS    := $(foreach corner,slow fast typical,$(HANDOFF_VIEW_DIR)/mac_engine_$(corner).lib)

# $(1) folder, $(2) abstract, $(3) models at SS, FF and TT. Every step runs, and the verdict
# fails on whatever an earlier step left out.
handoff_check = bash -c 'export HANDOFF_DIR=$(strip $(1)) HANDOFF_SDC=$(HANDOFF_VIEW_DIR)/mac_engine.func.sdc \
    HANDOFF_TOP_BUILD=$(HANDOFF_TOP) HANDOFF_TILE_BUILD=$(BUILD)/mac_tile; \
  HANDOFF_STEP=reference HANDOFF_REFERENCE_LEF=$(HANDOFF_REFERENCE) $(PNR_RUN) scripts/handoff_check.tcl; \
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

# Five bad inputs. Four are made from the views by an edit in tests/cases: res_data[0] moved
# to the north edge, the pin shapes of res_data[0] and res_data[1] swapped, the three models
# under one library name, and the clock-to-output delays of res_data[0] in the FF model scaled
# by 1.1, which makes its early arrival later than the flat one. The fifth is the three models
# written without the constraints' derates, whose setup and hold arcs lack what the block's own
# derates add to them. The patterns name the failure each must cause.
HANDOFF_BAD_DIR      := $(HANDOFF_CHECK_DIR)/bad
HANDOFF_NORTH_DIR    := $(HANDOFF_BAD_DIR)/result_pin_north
HANDOFF_SWAPPED_DIR  := $(HANDOFF_BAD_DIR)/result_pins_swapped
HANDOFF_ONE_NAME_DIR := $(HANDOFF_BAD_DIR)/one_library_name
HANDOFF_SCALED_DIR   := $(HANDOFF_BAD_DIR)/clock_to_output_scaled
HANDOFF_NOMINAL_DIR  := $(HANDOFF_BAD_DIR)/models_nominal
HANDOFF_NORTH_FAULT    := ^handoff-check: FAULT: port res_data\[0\] is on the north edge
HANDOFF_SWAPPED_FAULT  := ^handoff-check: FAULT: pin res_data\[0\] differs from the reference abstract in its shapes
HANDOFF_ONE_NAME_FAULT := ^handoff-check: FAULT: the slow model must be the one library mac_engine_slow
HANDOFF_SCALED_FAULT   := ^handoff-check: res  *early  *fast .* optimistic by .* at res_data\[0\]: FAIL$$
HANDOFF_NOMINAL_FAULT  := ^handoff-check: opa  *setup  *slow .* optimistic by .*: FAIL$$
HANDOFF_SCALED_MODELS  := $(word 1,$(HANDOFF_MODELS)) $(HANDOFF_SCALED_DIR)/mac_engine_fast.lib $(word 3,$(HANDOFF_MODELS))
HANDOFF_NOMINAL_MODELS := $(foreach corner,slow fast typical,$(HANDOFF_NOMINAL_DIR)/mac_engine_$(corner).lib)

handoff-check-bad: THREADS := $(OWN_THREADS)
handoff-check-bad:
	@rm -rf $(HANDOFF_BAD_DIR)
	@mkdir -p $(HANDOFF_NORTH_DIR) $(HANDOFF_SWAPPED_DIR) $(HANDOFF_ONE_NAME_DIR) $(HANDOFF_SCALED_DIR) $(HANDOFF_NOMINAL_DIR)
	@python3 tests/cases/mac_engine_result_pin_north.py $(HANDOFF_ABSTRACT) $(HANDOFF_NORTH_DIR)/mac_engine.lef
	@$(call own_run_bad,handoff-check,$(HANDOFF_NORTH_DIR).log,$(call handoff_check,$(HANDOFF_NORTH_DIR),\
	  $(HANDOFF_NORTH_DIR)/mac_engine.lef,$(HANDOFF_MODELS)),$(HANDOFF_NORTH_FAULT))
	@python3 tests/cases/mac_engine_result_pins_swapped.py $(HANDOFF_ABSTRACT) $(HANDOFF_SWAPPED_DIR)/mac_engine.lef
	@$(call own_run_bad,handoff-check,$(HANDOFF_SWAPPED_DIR).log,$(call handoff_check,$(HANDOFF_SWAPPED_DIR),\
	  $(HANDOFF_SWAPPED_DIR)/mac_engine.lef,$(HANDOFF_MODELS)),$(HANDOFF_SWAPPED_FAULT))
	@python3 tests/cases/mac_engine_models_one_name.py $(HANDOFF_ONE_NAME_DIR) $(HANDOFF_MODELS)
	@$(call own_run_bad,handoff-check,$(HANDOFF_ONE_NAME_DIR).log,$(call handoff_check,$(HANDOFF_ONE_NAME_DIR),\
	  $(HANDOFF_ABSTRACT),$(addprefix $(HANDOFF_ONE_NAME_DIR)/,$(notdir $(HANDOFF_MODELS)))),$(HANDOFF_ONE_NAME_FAULT))
	@python3 tests/cases/mac_engine_clock_to_output_scaled.py $(word 2,$(HANDOFF_MODELS)) $(HANDOFF_SCALED_DIR)/mac_engine_fast.lib
	@$(call own_run_bad,handoff-check,$(HANDOFF_SCALED_DIR).log,$(call handoff_check,$(HANDOFF_SCALED_DIR),\
	  $(HANDOFF_ABSTRACT),$(HANDOFF_SCALED_MODELS)),$(HANDOFF_SCALED_FAULT))
	@for corner in slow fast typical; do \
	  VIEW_DIR=$(HANDOFF_NOMINAL_DIR) VIEW_CORNER=$$corner MODEL_DERATES=none $(call stage_env,mac_engine) \
	    BLOCK_BUILD=$(HANDOFF_TOP) $(PNR_RUN) -log $(HANDOFF_NOMINAL_DIR)/model_$$corner.log flow/common/write_abstract.tcl > /dev/null \
	    || { tail -5 $(HANDOFF_NOMINAL_DIR)/model_$$corner.log; echo "handoff-check: the nominal $$corner model was not written: FAIL"; exit 1; }; \
	done
	@$(call own_run_bad,handoff-check,$(HANDOFF_NOMINAL_DIR).log,$(call handoff_check,$(HANDOFF_NOMINAL_DIR),\
	  $(HANDOFF_ABSTRACT),$(HANDOFF_NOMINAL_MODELS)),$(HANDOFF_NOMINAL_FAULT))

.PHONY: handoff-check handoff-check-bad
