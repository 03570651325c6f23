# HAND-OFF
# What chip integration takes of the engine, copied into one folder with its checksums: the
# GDS with the tiles merged, the abstract, a timing model for each corner, the netlists and
# parasitics of both levels, the constraints of each speed grade and mode, the clock latency,
# and the port slack and measured power ratio of each grade.
# Release 1.3 is handed off from the top's own final database. HANDOFF_TOP may name another
# build of the top, such as a metal step's ($(BUILD)/eco).
HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_TOP       := $(BUILD)/mac_engine
HANDOFF_WORK      := $(HANDOFF_TOP)/handoff_views

# Release 1.2's abstract of the top is the reference of the pin check, since the NPU's floorplan
# stays as it was. It is kept under tests/handoff with the script that rebuilds it.
HANDOFF_REFERENCE := tests/handoff/mac_engine_release_1.2.lef

# The abstract, the models and the clock latency do not depend on the period. They are written
# at the grade that the flow closes.
HANDOFF_VIEW_GRADE := 1g1

# FINAL DATABASES
# The views read the final databases as built and never remake them. A stage started from here
# with a grade's period would rebuild the layout at that period. The sums of the files stand
# for them, and each folder of views reads the final database through a link.
HANDOFF_FINAL_FILES = $(HANDOFF_TOP)/final/mac_engine.odb $(HANDOFF_TOP)/final/mac_engine.spef \
  $(sort $(mac_engine_MACRO_LEFS) $(mac_engine_MACRO_LIBS) $(mac_engine_MACRO_FAST_LIBS) $(mac_engine_MACRO_TYPICAL_LIBS))

$(HANDOFF_WORK)/final.stamp: FORCE
	@mkdir -p $(@D)/logs
	@sha256sum $(HANDOFF_FINAL_FILES) > $@.new || { rm -f $@.new; echo "handoff: a final database or tile view is missing: FAIL"; exit 1; }
	@ln -sfn $(abspath $(HANDOFF_TOP)/final) $(@D)/final
	@for grade in $(GRADES); do mkdir -p $(@D)/$$grade && ln -sfn ../final $(@D)/$$grade/final; done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

# $(1) folder that holds the link to the final database, $(2) grade.
handoff_env = CORE_PERIOD=$(call grade_period,$(2)) $(call stage_env,mac_engine) BLOCK_BUILD=$(1)

# ABSTRACT, MODELS AND CLOCK LATENCY
HANDOFF_MODELS_WRITTEN := $(foreach corner,slow fast typical,$(HANDOFF_WORK)/views/mac_engine_$(corner).lib)

$(HANDOFF_WORK)/views/mac_engine.lef $(HANDOFF_MODELS_WRITTEN) &: $(HANDOFF_WORK)/final.stamp \
    flow/common/write_abstract.tcl flow/common/model_output_arcs.tcl constraints/mac_engine.func.sdc
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner MODEL_DERATES=$(mac_engine_MODEL_DERATES) $(call handoff_env,$(HANDOFF_WORK),$(HANDOFF_VIEW_GRADE)) \
	    $(PNR_RUN) -log $(HANDOFF_WORK)/logs/views_$$corner.log flow/common/write_abstract.tcl > /dev/null \
	    || { tail -5 $(HANDOFF_WORK)/logs/views_$$corner.log; exit 1; }; \
	done

$(HANDOFF_WORK)/views/mac_engine.clock_latency.rpt: $(HANDOFF_WORK)/final.stamp flow/common/report_latency.tcl \
    constraints/mac_engine.func.sdc
	$(call handoff_env,$(HANDOFF_WORK),$(HANDOFF_VIEW_GRADE)) \
	  $(PNR_RUN) -log $(HANDOFF_WORK)/logs/clock_latency.log flow/common/report_latency.tcl > /dev/null \
	  || { tail -5 $(HANDOFF_WORK)/logs/clock_latency.log; exit 1; }

# CONSTRAINTS AND PORT SLACK OF EACH GRADE
# Each grade writes into a folder of its own and its files take the grade's name. A written
# core clock whose period is not the grade's stops the hand-off.
$(HANDOFF_WORK)/views/mac_engine.func.%.sdc $(HANDOFF_WORK)/views/mac_engine.shift.%.sdc: $(HANDOFF_WORK)/final.stamp \
    flow/common/write_constraints.tcl constraints/mac_engine.func.sdc constraints/mac_engine.shift.sdc
	@mkdir -p $(@D)
	for mode in func shift; do \
	  VIEW_MODE=$$mode $(call handoff_env,$(HANDOFF_WORK)/$*,$*) \
	    $(PNR_RUN) -log $(HANDOFF_WORK)/logs/constraints_$$mode.$*.log flow/common/write_constraints.tcl > /dev/null \
	    || { tail -5 $(HANDOFF_WORK)/logs/constraints_$$mode.$*.log; exit 1; }; \
	done
	period=$$(sed -nE 's/^create_clock .*-name clk .*-period ([0-9.]+).*/\1/p; s/^create_clock .*-period ([0-9.]+) .*get_ports \{?clk\}?\].*/\1/p' \
	  $(HANDOFF_WORK)/$*/views/mac_engine.func.sdc | head -1); \
	awk -v written="$$period" -v grade=$(call grade_period,$*) 'BEGIN { exit !(written != "" && written + 0 == grade + 0) }' \
	  || { echo "handoff: the $* constraints hold a core period of '$$period' ps, not $(call grade_period,$*) ps: FAIL"; exit 1; }
	cp $(HANDOFF_WORK)/$*/views/mac_engine.func.sdc $(HANDOFF_WORK)/views/mac_engine.func.$*.sdc
	cp $(HANDOFF_WORK)/$*/views/mac_engine.shift.sdc $(HANDOFF_WORK)/views/mac_engine.shift.$*.sdc

$(HANDOFF_WORK)/views/mac_engine.port_slack.%.rpt: $(HANDOFF_WORK)/final.stamp scripts/port_slack.tcl \
    flow/common/modes.tcl constraints/mac_engine.func.sdc
	@mkdir -p $(@D)
	for corner in slow fast; do \
	  PORT_SLACK_CORNER=$$corner $(call handoff_env,$(HANDOFF_WORK)/$*,$*) \
	    $(PNR_RUN) -log $(HANDOFF_WORK)/logs/port_slack.$*.$$corner.log scripts/port_slack.tcl > /dev/null \
	    || { tail -5 $(HANDOFF_WORK)/logs/port_slack.$*.$$corner.log; exit 1; }; \
	done
	cat $(HANDOFF_WORK)/$*/views/mac_engine.port_slack.slow.rpt $(HANDOFF_WORK)/$*/views/mac_engine.port_slack.fast.rpt > $@

HANDOFF_WRITTEN := $(HANDOFF_WORK)/views/mac_engine.lef $(HANDOFF_MODELS_WRITTEN) \
  $(foreach grade,$(GRADES),$(foreach mode,func shift,$(HANDOFF_WORK)/views/mac_engine.$(mode).$(grade).sdc)) \
  $(HANDOFF_WORK)/views/mac_engine.clock_latency.rpt \
  $(foreach grade,$(GRADES),$(HANDOFF_WORK)/views/mac_engine.port_slack.$(grade).rpt)

handoff-views: $(HANDOFF_WRITTEN)

# POWER RATIO
# The own checks measure it at each grade on the final netlists (make power-ratio), and the
# hand-off takes their verdict lines.
handoff_power_log = $(POWER_DIR)/$(1)/verdict.log

# COPY
# The GDS, netlists and parasitics are taken as the flow left them.
HANDOFF_BUILT := $(HANDOFF_TOP)/final/mac_engine.gds $(HANDOFF_TOP)/final/mac_engine.v $(HANDOFF_TOP)/final/mac_engine.spef \
  $(BUILD)/mac_tile/final/mac_tile.v $(BUILD)/mac_tile/final/mac_tile.spef
HANDOFF_FILES := $(notdir $(HANDOFF_BUILT) $(HANDOFF_WRITTEN)) \
  $(foreach grade,$(GRADES),mac_engine_power_ratio.$(grade).txt)

handoff: $(HANDOFF_WRITTEN)
	@for file in $(HANDOFF_BUILT) $(foreach grade,$(GRADES),$(call handoff_power_log,$(grade))); do \
	  test -f $$file || { echo "handoff: $$file is missing: FAIL"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_BUILT) $(HANDOFF_WRITTEN) $(HANDOFF_DIR)/
	$(foreach grade,$(GRADES),grep -e '^power-ratio $(grade): ' $(call handoff_power_log,$(grade)) \
	  > $(HANDOFF_DIR)/mac_engine_power_ratio.$(grade).txt;)
	{ git rev-parse HEAD && git status --porcelain --untracked-files=no | sed 's/^/uncommitted: /'; } \
	  > $(HANDOFF_DIR)/commit.txt 2>/dev/null || echo "no git checkout" > $(HANDOFF_DIR)/commit.txt
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) commit.txt > SHA256SUMS
	@echo "hand-off: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"
	$(MAKE) --no-print-directory handoff-check

# Rebuilds the reference from release 1.2's commit in a worktree of its own, with that
# commit's make targets, and compares it with the kept copy.
handoff-reference:
	bash tests/handoff/rebuild_reference.sh $(HANDOFF_REFERENCE)

.PHONY: handoff handoff-views handoff-reference

# PORT SLACK
# The worst setup and hold slack of each interface at SS and FF, one session a corner, for the
# integration notes.
$(BUILD)/mac_engine/views/mac_engine.port_slack.rpt: $(BUILD)/mac_engine/final/mac_engine.odb \
    $(BUILD)/mac_engine/final/mac_engine.spef scripts/port_slack.tcl constraints/mac_engine.func.sdc
	for corner in slow fast; do \
	  PORT_SLACK_CORNER=$$corner $(call stage_env,mac_engine) \
	    $(PNR_RUN) -log $(BUILD)/mac_engine/port_slack.$$corner.log scripts/port_slack.tcl > /dev/null \
	    || { tail -5 $(BUILD)/mac_engine/port_slack.$$corner.log; exit 1; }; \
	done
	cat $(BUILD)/mac_engine/views/mac_engine.port_slack.slow.rpt $(BUILD)/mac_engine/views/mac_engine.port_slack.fast.rpt > $@

port-slack: $(BUILD)/mac_engine/views/mac_engine.port_slack.rpt

.PHONY: port-slack

# HAND-OFF CHECK
# The views as the NPU reads them: the abstract placed in a parent of one engine and its pins
# against the reference abstract, and the three timing models in one session with sign-off's
# global derates, against the flat netlists and parasitics with the same derates at SS and FF,
# on every bit of the operand, result and APB ports and on op_replay and fault. It runs at each
# grade with that grade's constraints, in a folder of its own. The check reads the views and
# never builds them. HANDOFF_VIEW_DIR may name views written elsewhere.
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_VIEW_DIR  := $(HANDOFF_DIR)
HANDOFF_ABSTRACT  := $(HANDOFF_VIEW_DIR)/mac_engine.lef
HANDOFF_MODELS    := $(foreach corner,slow fast typical,$(HANDOFF_VIEW_DIR)/mac_engine_$(corner).lib)

# $(1) folder, $(2) abstract, $(3) models at SS, FF and TT, $(4) grade. Every step runs, and the
# verdict fails on whatever an earlier step left out.
handoff_check = bash -c 'export CORE_PERIOD=$(call grade_period,$(4)) HANDOFF_LABEL="handoff-check $(4)" \
    HANDOFF_DIR=$(strip $(1)) HANDOFF_SDC=$(HANDOFF_VIEW_DIR)/mac_engine.func.$(4).sdc \
    HANDOFF_TOP_BUILD=$(HANDOFF_TOP) HANDOFF_TILE_BUILD=$(BUILD)/mac_tile; \
  HANDOFF_STEP=reference HANDOFF_REFERENCE_LEF=$(HANDOFF_REFERENCE) $(PNR_RUN) scripts/handoff_check.tcl; \
  HANDOFF_STEP=parent HANDOFF_LEF=$(strip $(2)) HANDOFF_LIBS="$(strip $(3))" $(PNR_RUN) scripts/handoff_check.tcl; \
  HANDOFF_STEP=flat HANDOFF_CORNER=slow FLAT_LIBS="$(FLAT_LIBS_slow)" $(PNR_RUN) scripts/handoff_check.tcl; \
  HANDOFF_STEP=flat HANDOFF_CORNER=fast FLAT_LIBS="$(FLAT_LIBS_fast)" $(PNR_RUN) scripts/handoff_check.tcl; \
  HANDOFF_STEP=verdict $(PNR_RUN) scripts/handoff_check.tcl'

handoff-check: THREADS := $(OWN_THREADS)
handoff-check:
	@failed=; \
	for grade in $(GRADES); do \
	  rm -rf $(HANDOFF_CHECK_DIR)/$$grade; \
	  mkdir -p $(HANDOFF_CHECK_DIR)/$$grade; \
	done; \
	$(foreach grade,$(GRADES),( $(call own_run,handoff-check $(grade),$(HANDOFF_CHECK_DIR)/$(grade)/views.log,\
	  $(call handoff_check,$(HANDOFF_CHECK_DIR)/$(grade)/views,$(HANDOFF_ABSTRACT),$(HANDOFF_MODELS),$(grade))) ) \
	  || failed="$$failed $(grade)";) \
	test -z "$$failed" || { echo "handoff-check: failed at$$failed: FAIL"; exit 1; }

# Seven bad inputs, checked at the grade that the flow closes. Six are made from the views by
# an edit in tests/cases: res_data[0] moved to the north edge, res_data[0] moved along the east
# edge onto a free track, the pin shapes of res_data[0] and res_data[1] swapped, the pins in
# another order, the three models under one library name, and the clock-to-output delays of
# res_data[0] in the FF model scaled by 1.1, which makes its early arrival later than the flat
# one. The seventh is the three models written without the constraints' derates, whose setup
# and hold arcs lack what the block's own derates add to them. The patterns name the failure each
# must cause. The models as the writer leaves them, without the paths through a cell's
# output-to-output arcs, are no bad input on the current layout: they make the slow setup arc of
# res_ready at most 1.99 ps optimistic, inside the check's 2 ps.
HANDOFF_BAD_GRADE    := 1g1
HANDOFF_BAD_LABEL    := handoff-check $(HANDOFF_BAD_GRADE)
HANDOFF_BAD_DIR      := $(HANDOFF_CHECK_DIR)/bad
HANDOFF_NORTH_DIR    := $(HANDOFF_BAD_DIR)/result_pin_north
HANDOFF_MOVED_DIR    := $(HANDOFF_BAD_DIR)/result_pin_moved
HANDOFF_SWAPPED_DIR  := $(HANDOFF_BAD_DIR)/result_pins_swapped
HANDOFF_ORDER_DIR    := $(HANDOFF_BAD_DIR)/pin_order
HANDOFF_ONE_NAME_DIR := $(HANDOFF_BAD_DIR)/one_library_name
HANDOFF_SCALED_DIR   := $(HANDOFF_BAD_DIR)/clock_to_output_scaled
HANDOFF_NOMINAL_DIR  := $(HANDOFF_BAD_DIR)/models_nominal
HANDOFF_NORTH_FAULT    := ^$(HANDOFF_BAD_LABEL): FAULT: port res_data\[0\] is on the north edge
HANDOFF_MOVED_FAULT    := ^$(HANDOFF_BAD_LABEL): FAULT: pin res_data\[0\] differs from the reference abstract in its shapes
HANDOFF_SWAPPED_FAULT  := ^$(HANDOFF_BAD_LABEL): FAULT: pin res_data\[0\] differs from the reference abstract in its shapes
HANDOFF_ORDER_FAULT    := ^$(HANDOFF_BAD_LABEL): FAULT: the pins are in another order than in the reference abstract
HANDOFF_ONE_NAME_FAULT := ^$(HANDOFF_BAD_LABEL): FAULT: the slow model must be the one library mac_engine_slow
HANDOFF_SCALED_FAULT   := ^$(HANDOFF_BAD_LABEL): res  *early  *fast .* optimistic by .* at res_data\[0\]: FAIL$$
HANDOFF_NOMINAL_FAULT  := ^$(HANDOFF_BAD_LABEL): opa  *setup  *slow .* optimistic by .*: FAIL$$
HANDOFF_SCALED_MODELS  := $(word 1,$(HANDOFF_MODELS)) $(HANDOFF_SCALED_DIR)/mac_engine_fast.lib $(word 3,$(HANDOFF_MODELS))
HANDOFF_NOMINAL_MODELS := $(foreach corner,slow fast typical,$(HANDOFF_NOMINAL_DIR)/mac_engine_$(corner).lib)

# $(1) folder, $(2) abstract, $(3) models, $(4) pattern of the expected failure.
handoff_bad = $(call own_run_bad,$(HANDOFF_BAD_LABEL),$(strip $(1)).log,\
  $(call handoff_check,$(1),$(2),$(3),$(HANDOFF_BAD_GRADE)),$(4))

# $(1) folder, $(2) settings of the model session, $(3) name of the models in a failure.
handoff_bad_models = for corner in slow fast typical; do \
	  VIEW_DIR=$(1) VIEW_CORNER=$$corner $(2) $(call handoff_env,$(HANDOFF_WORK),$(HANDOFF_VIEW_GRADE)) \
	    $(PNR_RUN) -log $(1)/model_$$corner.log flow/common/write_abstract.tcl > /dev/null \
	    || { tail -5 $(1)/model_$$corner.log; echo "$(HANDOFF_BAD_LABEL): the $(3) $$corner model was not written: FAIL"; exit 1; }; \
	done;

handoff-check-bad: THREADS := $(OWN_THREADS)
handoff-check-bad:
	@rm -rf $(HANDOFF_BAD_DIR)
	@mkdir -p $(HANDOFF_NORTH_DIR) $(HANDOFF_MOVED_DIR) $(HANDOFF_SWAPPED_DIR) $(HANDOFF_ORDER_DIR) \
	  $(HANDOFF_ONE_NAME_DIR) $(HANDOFF_SCALED_DIR) $(HANDOFF_NOMINAL_DIR)
	@failed=0; \
	python3 tests/cases/mac_engine_result_pin_north.py $(HANDOFF_ABSTRACT) $(HANDOFF_NORTH_DIR)/mac_engine.lef; \
	( $(call handoff_bad,$(HANDOFF_NORTH_DIR),$(HANDOFF_NORTH_DIR)/mac_engine.lef,$(HANDOFF_MODELS),$(HANDOFF_NORTH_FAULT)) ) \
	  || failed=1; \
	python3 tests/cases/handoff_result_pin_moved.py $(HANDOFF_ABSTRACT) $(HANDOFF_MOVED_DIR)/mac_engine.lef; \
	( $(call handoff_bad,$(HANDOFF_MOVED_DIR),$(HANDOFF_MOVED_DIR)/mac_engine.lef,$(HANDOFF_MODELS),$(HANDOFF_MOVED_FAULT)) ) \
	  || failed=1; \
	python3 tests/cases/mac_engine_result_pins_swapped.py $(HANDOFF_ABSTRACT) $(HANDOFF_SWAPPED_DIR)/mac_engine.lef; \
	( $(call handoff_bad,$(HANDOFF_SWAPPED_DIR),$(HANDOFF_SWAPPED_DIR)/mac_engine.lef,$(HANDOFF_MODELS),$(HANDOFF_SWAPPED_FAULT)) ) \
	  || failed=1; \
	python3 tests/cases/handoff_pin_order.py $(HANDOFF_ABSTRACT) $(HANDOFF_ORDER_DIR)/mac_engine.lef; \
	( $(call handoff_bad,$(HANDOFF_ORDER_DIR),$(HANDOFF_ORDER_DIR)/mac_engine.lef,$(HANDOFF_MODELS),$(HANDOFF_ORDER_FAULT)) ) \
	  || failed=1; \
	python3 tests/cases/mac_engine_models_one_name.py $(HANDOFF_ONE_NAME_DIR) $(HANDOFF_MODELS); \
	( $(call handoff_bad,$(HANDOFF_ONE_NAME_DIR),$(HANDOFF_ABSTRACT),\
	  $(addprefix $(HANDOFF_ONE_NAME_DIR)/,$(notdir $(HANDOFF_MODELS))),$(HANDOFF_ONE_NAME_FAULT)) ) || failed=1; \
	python3 tests/cases/mac_engine_clock_to_output_scaled.py $(word 2,$(HANDOFF_MODELS)) $(HANDOFF_SCALED_DIR)/mac_engine_fast.lib; \
	( $(call handoff_bad,$(HANDOFF_SCALED_DIR),$(HANDOFF_ABSTRACT),$(HANDOFF_SCALED_MODELS),$(HANDOFF_SCALED_FAULT)) ) \
	  || failed=1; \
	$(call handoff_bad_models,$(HANDOFF_NOMINAL_DIR),MODEL_DERATES=none,nominal) \
	( $(call handoff_bad,$(HANDOFF_NOMINAL_DIR),$(HANDOFF_ABSTRACT),$(HANDOFF_NOMINAL_MODELS),$(HANDOFF_NOMINAL_FAULT)) ) \
	  || failed=1; \
	test $$failed = 0

.PHONY: handoff-check handoff-check-bad
