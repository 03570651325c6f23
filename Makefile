include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD ?= build

# GRADES
# One layout serves both speed grades. The flow closes it at the faster grade's core period, in
# ps, which the constraints read from CORE_PERIOD; sign-off and the checks that depend on the
# clock set each grade's period themselves.
CORE_PERIOD ?= 909
export CORE_PERIOD

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS     := $(PLATFORM_DIR)/lib/NLDM
KIT_LEFS     := $(PLATFORM_DIR)/lef
FLAVOURS     := RVT LVT SLVT
# The kit's dated views of one release; a later SIMPLE view of the fast corner lacks arcs.
slow_libs     = $(filter-out %FAKE.lib %_250407.lib.gz,$(wildcard $(KIT_LIBS)/asap7sc7p5t_*_$(1)_SS_nldm_*.lib*))
fast_libs     = $(filter-out %FAKE.lib %_250407.lib.gz,$(wildcard $(KIT_LIBS)/asap7sc7p5t_*_$(1)_FF_nldm_*.lib*))
typical_libs  = $(filter-out %FAKE.lib %_250407.lib.gz,$(wildcard $(KIT_LIBS)/asap7sc7p5t_*_$(1)_TT_nldm_*.lib*))

export PLATFORM_DIR
export TECH_LEF  := $(KIT_LEFS)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(KIT_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(KIT_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(KIT_LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef
export SLOW_LIBS := $(foreach flavour,$(FLAVOURS),$(call slow_libs,$(flavour)))
export FAST_LIBS := $(foreach flavour,$(FLAVOURS),$(call fast_libs,$(flavour)))
export TYPICAL_LIBS := $(foreach flavour,$(FLAVOURS),$(call typical_libs,$(flavour)))
export THREADS

CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON ?= $(or $(PYTHON_EXE),python3)

# The GDS files carry the date of the commit that they are built from, so that a rebuild of one
# commit gives the same bytes.
GDS_DATE ?= $(or $(shell git log -1 --format=%cd --date=format:'%Y %-m %-d %-H %-M %-S' 2>/dev/null),2000 1 1 0 0 0)

# The kit's SRAM ships a LEF and a Liberty view but no layout.
SRAM_LEF := $(KIT_LEFS)/fakeram7_64x256.lef
SRAM_LIB := $(KIT_LIBS)/fakeram7_64x256.lib

# BLOCKS
mac_tile_RTL := rtl/mac_pkg.sv rtl/mac_prefix_adder.sv rtl/mac_clock_gate.sv rtl/mac_pe.sv rtl/mac_tile.sv
mac_tile_MACRO_LEFS :=
mac_tile_MACRO_LIBS :=
mac_tile_MACRO_FAST_LIBS :=
mac_tile_MACRO_TYPICAL_LIBS :=
mac_tile_BLACKBOXES :=
mac_tile_MACRO_GDS :=
mac_tile_EMPTY_MACROS :=
mac_tile_CLOCKS := clk
mac_tile_SCAN_CONSTANTS := west_scan_enable=0
mac_tile_SCAN_OUTPUTS := east_scan_out
mac_tile_MODEL_DERATES := kept
# Scripts that a block's own place-stage file sources besides the common ones.
mac_tile_PLACE_SCRIPTS :=

mac_engine_RTL = rtl/mac_pkg.sv $(filter-out rtl/mac_pkg.sv $(mac_tile_RTL),$(wildcard rtl/*.sv)) \
                 $(filter-out rtl/mac_pkg.sv,$(mac_tile_RTL))
mac_engine_MACRO_LEFS := $(SRAM_LEF) $(BUILD)/mac_tile/views/mac_tile.lef
mac_engine_MACRO_LIBS := $(SRAM_LIB) $(BUILD)/mac_tile/views/mac_tile_slow.lib
mac_engine_MACRO_FAST_LIBS := $(SRAM_LIB) $(BUILD)/mac_tile/views/mac_tile_fast.lib
mac_engine_MACRO_TYPICAL_LIBS := $(SRAM_LIB) $(BUILD)/mac_tile/views/mac_tile_typical.lib
mac_engine_BLACKBOXES := mac_tile
mac_engine_MACRO_GDS := $(BUILD)/mac_tile/final/mac_tile.gds
mac_engine_EMPTY_MACROS := fakeram7_64x256
mac_engine_CLOCKS := clk pclk
mac_engine_SCAN_CONSTANTS := scan_en=0 test_mode=0
mac_engine_SCAN_OUTPUTS := scan_out
mac_engine_PLACE_SCRIPTS := flow/common/spare_flops.tcl
mac_engine_MODEL_DERATES := kept

BLOCKS := mac_tile mac_engine

# CONTENT STAMPS
# A stage's stamp holds the sums of its inputs and the settings that shape it, and is
# rewritten only when they change, so make's dates follow content, not file times.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

FORCE:
.PHONY: FORCE

# STAGE ENVIRONMENT
stage_env = BLOCK=$(1) BLOCK_BUILD=$(BUILD)/$(1) MACRO_LEFS="$($(1)_MACRO_LEFS)" \
            MACRO_LIBS="$($(1)_MACRO_LIBS)" MACRO_FAST_LIBS="$($(1)_MACRO_FAST_LIBS)" \
            MACRO_TYPICAL_LIBS="$($(1)_MACRO_TYPICAL_LIBS)"

# STAGES

define block_rules

$(BUILD)/$(1)/synth.stamp: $($(1)_RTL) $($(1)_MACRO_LIBS) $($(1)_MACRO_LEFS) $(SYNTH_SCRIPT) constraints/$(1).func.sdc tools/tools.mk FORCE
	$$(call stamp,'$(SLOW_LIBS)' '$($(1)_BLACKBOXES)' 'CORE_PERIOD=$(CORE_PERIOD)')

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1)/synth
	$(stage_env) DESIGN_TOP=$(1) RTL_FILES="$($(1)_RTL)" SDC_FILE=constraints/$(1).func.sdc \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)" BLACKBOXES="$($(1)_BLACKBOXES)" \
	  SYNTH_DIR=$(BUILD)/$(1)/synth $(SYNTHESIZE) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth/$(1).v flow/common/settings.tcl flow/common/kit.tcl \
    flow/common/floorplan.tcl flow/common/scan_swap.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
    constraints/$(1).func.sdc $(PNR_HOOKS) FORCE
	$$(call stamp,'$(SLOW_LIBS)' 'CORE_PERIOD=$(CORE_PERIOD)')

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/1_floorplan.log flow/common/floorplan.tcl

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/1_floorplan.odb flow/common/settings.tcl flow/common/kit.tcl \
    flow/common/place.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl \
    $($(1)_PLACE_SCRIPTS) constraints/$(1).func.sdc $(PNR_HOOKS) FORCE
	$$(call stamp,'$(SLOW_LIBS)' 'CORE_PERIOD=$(CORE_PERIOD)')

$(BUILD)/$(1)/2_place.odb: $(BUILD)/$(1)/place.stamp
	$(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/2_place.log flow/common/place.tcl

$(BUILD)/$(1)/timing.stamp: $(BUILD)/$(1)/2_place.odb flow/common/settings.tcl flow/common/kit.tcl \
    flow/common/timing.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc \
    $(PNR_HOOKS) FORCE
	$$(call stamp,'$(SLOW_LIBS)' 'CORE_PERIOD=$(CORE_PERIOD)')

$(BUILD)/$(1)/3_timing.rpt: $(BUILD)/$(1)/timing.stamp
	TIMING_STAGE=place $(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/3_timing.log flow/common/timing.tcl

$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/2_place.odb flow/common/settings.tcl flow/common/kit.tcl \
    flow/common/cts.tcl flow/common/modes.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
    constraints/$(1).func.sdc constraints/$(1).shift.sdc $(PNR_HOOKS) FORCE
	$$(call stamp,'$(SLOW_LIBS)' '$(FAST_LIBS)' 'CORE_PERIOD=$(CORE_PERIOD)')

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.stamp
	$(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/4_cts.log flow/common/cts.tcl

$(BUILD)/$(1)/4_cts_timing.rpt: $(BUILD)/$(1)/4_cts.odb flow/common/timing.tcl constraints/$(1).func.sdc
	TIMING_STAGE=cts $(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/4_cts_timing.log flow/common/timing.tcl

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/4_cts.odb flow/common/settings.tcl flow/common/kit.tcl \
    flow/common/route.tcl flow/common/hold_eco.tcl flow/common/modes.tcl flow/$(1)/setup.tcl \
    constraints/$(1).func.sdc constraints/$(1).shift.sdc $(PNR_HOOKS) FORCE
	$$(call stamp,'$(SLOW_LIBS)' '$(FAST_LIBS)' 'CORE_PERIOD=$(CORE_PERIOD)')

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/route.stamp
	$(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/5_route.log flow/common/route.tcl

$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/timing.rpt &: \
    $(BUILD)/$(1)/5_route.odb flow/common/final.tcl flow/common/modes.tcl \
    constraints/$(1).func.sdc constraints/$(1).shift.sdc
	$(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/6_final.log flow/common/final.tcl

$(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed.v &: $(BUILD)/$(1)/2_place.odb flow/common/write_views.tcl
	$(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/placed_views.log flow/common/write_views.tcl

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def $($(1)_MACRO_GDS) flow/common/merge_gds.py
	$(PYTHON) flow/common/merge_gds.py $$< $$@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS) --gds $(CELL_GDS) $($(1)_MACRO_GDS) \
	  --allow-empty $($(1)_EMPTY_MACROS) --date $(GDS_DATE) > $(BUILD)/$(1)/final/merge.log 2>&1 || { cat $(BUILD)/$(1)/final/merge.log; exit 1; }

$(BUILD)/$(1)/views/$(1).lef $(foreach corner,slow fast typical,$(BUILD)/$(1)/views/$(1)_$(corner).lib) &: \
    $(BUILD)/$(1)/final/$(1).odb flow/common/write_abstract.tcl flow/common/model_output_arcs.tcl \
    constraints/$(1).func.sdc
	VIEW_CORNER=slow MODEL_DERATES=$($(1)_MODEL_DERATES) $(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/views_slow.log \
	  flow/common/write_abstract.tcl
	VIEW_CORNER=fast MODEL_DERATES=$($(1)_MODEL_DERATES) $(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/views_fast.log \
	  flow/common/write_abstract.tcl
	VIEW_CORNER=typical MODEL_DERATES=$($(1)_MODEL_DERATES) $(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/views_typical.log \
	  flow/common/write_abstract.tcl

$(BUILD)/$(1)/views/$(1).func.sdc $(BUILD)/$(1)/views/$(1).shift.sdc &: $(BUILD)/$(1)/final/$(1).odb \
    flow/common/write_constraints.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc
	VIEW_MODE=func $(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/constraints_func.log flow/common/write_constraints.tcl
	VIEW_MODE=shift $(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/constraints_shift.log flow/common/write_constraints.tcl

$(BUILD)/$(1)/views/$(1).clock_latency.rpt: $(BUILD)/$(1)/final/$(1).odb flow/common/report_latency.tcl \
    constraints/$(1).func.sdc
	$(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/clock_latency.log flow/common/report_latency.tcl

# CHECKS
# The placed design against its constraints, macros and supplies, then against the RTL.
$(BUILD)/$(1)/checks.rpt: $(BUILD)/$(1)/2_place.odb flow/common/checks.tcl constraints/$(1).func.sdc
	$(stage_env) $(PNR_RUN) -log $(BUILD)/$(1)/checks.log flow/common/checks.tcl

$(BUILD)/$(1)/equivalence.log: $(BUILD)/$(1)/placed.v $(BUILD)/$(1)/synth/$(1).v $($(1)_RTL) $(EQUIVALENCE_JOB)
	MACRO_LIBS="$($(1)_MACRO_LIBS)" BLACKBOXES="$($(1)_BLACKBOXES)" $(EQUIVALENCE) $(1) $(BUILD)/$(1)/placed.v $(BUILD)/$(1)/synth/hints \
	  $(BUILD)/$(1)/equivalence "$($(1)_CLOCKS)" "$($(1)_SCAN_CONSTANTS)" "$($(1)_SCAN_OUTPUTS)" \
	  $($(1)_RTL) | tee $$@.new
	mv $$@.new $$@

# FLOORPLAN AND SCAN TARGETS
$(BUILD)/$(1)/floorplan_check.rpt: $(BUILD)/$(1)/2_place.odb scripts/check_floorplan.tcl \
    flow/common/netlist_trace.tcl flow/$(1)/setup.tcl signoff/$(1).limits.toml
	CHECK_DESIGN=$(BUILD)/$(1)/2_place.odb CHECK_REPORT=$$@.new $(stage_env) $(PNR_RUN) \
	  -log $(BUILD)/$(1)/floorplan_check.log scripts/check_floorplan.tcl
	mv $$@.new $$@

$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-place: $(BUILD)/$(1)/2_place.odb
$(1)-timing: $(BUILD)/$(1)/3_timing.rpt
$(1)-cts: $(BUILD)/$(1)/4_cts.odb $(BUILD)/$(1)/4_cts_timing.rpt
$(1)-route: $(BUILD)/$(1)/5_route.odb
$(1)-final: $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).gds
$(1)-def: $(BUILD)/$(1)/placed.def
$(1)-checks: $(BUILD)/$(1)/checks.rpt
$(1)-floorplan-check: $(BUILD)/$(1)/floorplan_check.rpt
$(1)-equivalence: $(BUILD)/$(1)/equivalence.log
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-timing $(1)-cts $(1)-route $(1)-final $(1)-def $(1)-checks $(1)-equivalence \
        $(1)-floorplan-check

endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# CHECKS ON BAD INPUTS
# Each check of the flow must fail, for the reason given, on a bad input kept in tests/cases.
CASES := $(BUILD)/mac_tile/cases

check-cases: $(BUILD)/mac_tile/2_place.odb $(BUILD)/mac_tile/placed.v
	@mkdir -p $(CASES)
	if CHECK_SDC=tests/cases/mac_tile.unmatched_port.sdc CHECK_REPORT=$(CASES)/unmatched_port.rpt \
	  $(call stage_env,mac_tile) $(PNR_RUN) flow/common/checks.tcl > $(CASES)/unmatched_port.log 2>&1; \
	  then echo "design checks passed a constraint that matches nothing"; exit 1; fi
	grep -q "constraint matches nothing" $(CASES)/unmatched_port.rpt
	if CHECK_DESIGN=$(BUILD)/mac_tile/2_place.odb CHECK_SETTINGS=tests/cases/mac_tile_setup_layer_too_high.tcl \
	  $(call stage_env,mac_tile) $(PNR_RUN) scripts/check_floorplan.tcl > $(CASES)/layer_too_high.log 2>&1; \
	  then echo "floorplan check passed a routing layer above the limit"; exit 1; fi
	grep -q "FAULT: signal routing tops out at M6" $(CASES)/layer_too_high.log
	if CHECK_DESIGN=$(BUILD)/mac_tile/2_place.odb CHECK_EDIT=tests/cases/mac_tile_moved_pin_broken_chain.tcl \
	  $(call stage_env,mac_tile) $(PNR_RUN) scripts/check_floorplan.tcl > $(CASES)/moved_pin_broken_chain.log 2>&1; \
	  then echo "floorplan check passed a moved pin and a broken chain"; exit 1; fi
	grep -q "FAULT: port east_a\[0\] is on the north edge" $(CASES)/moved_pin_broken_chain.log
	grep -q "scan flops are on no chain" $(CASES)/moved_pin_broken_chain.log
	python3 tests/cases/netlist_swap_gate.py $(BUILD)/mac_tile/placed.v $(CASES)/swapped_gate.v
	if MACRO_LIBS= $(EQUIVALENCE) mac_tile $(CASES)/swapped_gate.v $(BUILD)/mac_tile/synth/hints \
	  $(CASES)/equivalence "$(mac_tile_CLOCKS)" "$(mac_tile_SCAN_CONSTANTS)" "$(mac_tile_SCAN_OUTPUTS)" \
	  $(mac_tile_RTL) > $(CASES)/swapped_gate.log 2>&1; \
	  then echo "the RTL check passed a netlist with a swapped gate"; exit 1; fi
	grep -q "NOT-EQUIVALENT" $(CASES)/swapped_gate.log
	@echo "check cases: every check failed on its bad input"

# CLOCK SKEW ACROSS THE TILES
# The top's arrival at each tile's clock pin plus that tile's own latency to each of its
# registers, from the final databases of both levels, at the slow corner. The spread across
# all tiles' registers must stay within the specification's 100 ps. No arrival depends on
# the core period, so the check runs once, at the flow's grade.
# TOP_BUILD may name another build of the top, whose final views these checks then read
# beside the tile's.
TOP_BUILD ?= $(BUILD)/mac_engine
FINALS := $(TOP_BUILD)/final/mac_engine.odb $(BUILD)/mac_tile/final/mac_tile.odb
CLOCK_SKEW ?= $(BUILD)/mac_engine/clock_skew
top_env = $(subst BLOCK_BUILD=$(BUILD)/mac_engine ,BLOCK_BUILD=$(TOP_BUILD) ,$(call stage_env,mac_engine))

clock_skew = mkdir -p $(1) && rm -f $(1)/clock_skew.rpt && \
  { CLOCK_SKEW_STEP=top CLOCK_SKEW_DIR=$(1) CLOCK_SKEW_EDIT=$(2) $(top_env) \
      $(PNR_RUN) -log $(1)/top.log scripts/clock_skew.tcl > /dev/null || { tail -3 $(1)/top.log; false; }; } && \
  { CLOCK_SKEW_STEP=tile CLOCK_SKEW_DIR=$(1) $(call stage_env,mac_tile) \
      $(PNR_RUN) -log $(1)/tile.log scripts/clock_skew.tcl > /dev/null || { tail -3 $(1)/tile.log; false; }; }

clock-skew: $(FINALS)
	$(call clock_skew,$(CLOCK_SKEW),) || { cat $(CLOCK_SKEW)/clock_skew.rpt 2>/dev/null; false; }
	cat $(CLOCK_SKEW)/clock_skew.rpt

# A tile whose clock pin is reached 150 ps late must fail the check.
clock-skew-bad: $(FINALS)
	if $(call clock_skew,$(CLOCK_SKEW)_bad,tests/cases/mac_engine_late_tile_clock.tcl); \
	  then echo "the skew check passed a tile clocked late"; exit 1; fi
	grep "limit 100 ps: FAIL" $(CLOCK_SKEW)_bad/clock_skew.rpt
	@echo "clock skew: the check failed on a late tile"

# FLAT TIMING ACROSS THE LEVELS
# The top linked with the tiles' netlists, each level's extracted wires, both modes, one
# session a corner. The figures follow the core period, so every grade runs with its own
# period into a folder of its own, and both corners run before each grade's verdict.
FLAT_TIMING ?= $(BUILD)/mac_engine/flat_timing
FLAT_LIBS_slow = $(SLOW_LIBS) $(SRAM_LIB)
FLAT_LIBS_fast = $(FAST_LIBS) $(SRAM_LIB)
FLAT_INPUTS := $(FINALS) $(TOP_BUILD)/final/mac_engine.spef $(BUILD)/mac_tile/final/mac_tile.spef \
               scripts/flat_timing.tcl constraints/mac_engine.func.sdc constraints/mac_engine.shift.sdc

# Speed grades and their core periods in ps
GRADE_PERIODS := 1g0=1000 1g1=909
GRADES := $(foreach grade,$(GRADE_PERIODS),$(firstword $(subst =, ,$(grade))))
grade_period = $(lastword $(subst =, ,$(filter $(1)=%,$(GRADE_PERIODS))))

# $(1) corner, $(2) folder, $(3) change or empty, $(4) grade.
flat_corner = mkdir -p $(2) && CORE_PERIOD=$(call grade_period,$(4)) FLAT_CORNER=$(1) FLAT_LIBS="$(FLAT_LIBS_$(1))" \
  FLAT_DIR=$(2) FLAT_EDIT=$(3) FLAT_TOP_BUILD=$(TOP_BUILD) FLAT_TILE_BUILD=$(BUILD)/mac_tile \
  $(PNR_RUN) -log $(2)/$(1).log scripts/flat_timing.tcl > /dev/null

# $(1) grade. Prints each corner's summary and the grade's verdict.
flat_grade = status=0; \
  $(call flat_corner,slow,$(FLAT_TIMING)/$(1),,$(1)) || status=1; \
  $(call flat_corner,fast,$(FLAT_TIMING)/$(1),,$(1)) || status=1; \
  for corner in slow fast; do head -4 $(FLAT_TIMING)/$(1)/$$corner.rpt || tail -3 $(FLAT_TIMING)/$(1)/$$corner.log; done; \
  if test $$status = 0; then echo "flat-timing $(1): PASS"; else echo "flat-timing $(1): FAIL"; false; fi

$(addprefix flat-timing-,$(GRADES)): flat-timing-%: $(FLAT_INPUTS)
	@$(call flat_grade,$*)

flat-timing: $(FLAT_INPUTS)
	@failed=0; \
	$(foreach grade,$(GRADES),( $(call flat_grade,$(grade)) ) || failed=1; ) \
	test $$failed = 0

# The tiles' parasitics read for all copies but one must fail the check. The annotation does
# not depend on the period, so the flow's grade is enough.
flat-timing-bad: $(FLAT_INPUTS)
	if $(call flat_corner,slow,$(FLAT_TIMING)_bad,tests/cases/mac_engine_flat_tile_spef_left_out.tcl,1g1); \
	  then echo "flat timing passed a tile without parasitics"; exit 1; fi
	grep "FAIL: .* drivers with loads have no parasitics" $(FLAT_TIMING)_bad/slow.log
	@echo "flat timing: the check failed on a tile without parasitics"

.PHONY: clock-skew clock-skew-bad flat-timing flat-timing-bad $(addprefix flat-timing-,$(GRADES))

# GRADE DESCRIPTIONS
# The 1.1 GHz configurations read the design descriptions with the grade's core period, at
# which sign-off also runs the bench. They are written again only when their content changes.
GRADE_DIR := $(BUILD)/grades
grade_ns = $(shell awk 'BEGIN { print $(call grade_period,$(1)) / 1000 }')

# $(1) design description, $(2) grade.
define grade_design
$(GRADE_DIR)/$(2)/$(notdir $(1)): $(1) scripts/grade_design.py FORCE
	@mkdir -p $$(@D)
	@python3 scripts/grade_design.py $(1) clk $$(call grade_ns,$(2)) $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "grades: $$@ written"; fi
endef

GRADE_DESIGNS := $(GRADE_DIR)/1g1/design.json $(GRADE_DIR)/1g1/mac_tile.json
$(eval $(call grade_design,design.json,1g1))
$(eval $(call grade_design,designs/mac_tile.json,1g1))

grades: $(GRADE_DESIGNS)

.PHONY: grades

# CONTINUOUS INTEGRATION
# The tile through global placement: design checks (unconstrained endpoints, constraints
# that match nothing, illegal macros, open supplies), floorplan and scan targets, the RTL
# check of the placed netlist, slow-corner timing, and the checks on their bad inputs.
ci-tile: mac_tile-checks mac_tile-floorplan-check mac_tile-equivalence mac_tile-timing check-cases

.PHONY: check-cases ci-tile

# TESTBENCH AND CONTINUOUS INTEGRATION
include mk/bench.mk mk/stuck_drain.mk mk/pictures.mk mk/own_checks.mk mk/gating.mk mk/scan_shift.mk mk/signoff.mk mk/handoff.mk mk/eco.mk mk/ci.mk mk/spares.mk mk/survivors.mk
include mk/races.mk
