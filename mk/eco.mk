# METAL-ONLY ECO
# A metal step of the released top: the patches in eco/ are applied to copies of the release's
# sources under $(ECO_SOURCES), and the stage rewires spare cells of the routed top to match.
# ECO_BASE may name a checkout of the release commit whose sources the patches apply to.
ECO_DIR     := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_BASE    ?= .
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The model's tests read the vector file from the repository's place for it, so it is copied too.
# The ECO's design description is the release's with these copies in place of the sources.
$(ECO_SOURCES)/applied: $(ECO_PATCHES) $(wildcard $(ECO_BASE)/rtl/*.sv) $(wildcard $(ECO_BASE)/tb/*.sv) \
    $(wildcard $(ECO_BASE)/model/*.py) $(wildcard $(ECO_BASE)/doc/*.rst) $(ECO_BASE)/tests/cases/model_vectors.hex \
    $(ECO_BASE)/design.json scripts/eco_design.py
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests/cases
	cp -r $(ECO_BASE)/rtl $(ECO_BASE)/tb $(ECO_BASE)/model $(ECO_BASE)/doc $(ECO_SOURCES)/
	cp $(ECO_BASE)/tests/cases/model_vectors.hex $(ECO_SOURCES)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 --quiet --forward < $$patch; done
	python3 scripts/eco_design.py $(ECO_BASE)/design.json $(ECO_SOURCES) $(ECO_SOURCES)/design.json
	touch $@

# The 1.1 GHz grade's sign-off reads the same description with the core clock at 909 ps.
ECO_GRADE_DESIGN := $(ECO_DIR)/grades/1g1/design.json

$(ECO_GRADE_DESIGN): $(ECO_SOURCES)/applied scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ECO_SOURCES)/design.json clk $(call grade_ns,1g1) $@

eco-sources: $(ECO_SOURCES)/applied $(ECO_GRADE_DESIGN)

.PHONY: eco-sources

# RELEASED DATABASES
# The ECO reads the released top and the tile's views and GDS as built and never remakes them,
# since their stages, run again with another core period or newer sources, would give another
# layout. The sums of the files stand for them.
ECO_START    := $(BUILD)/mac_engine/final/mac_engine.odb
ECO_RELEASED := $(ECO_START) $(BUILD)/mac_engine/final/mac_engine.def $(BUILD)/mac_engine/final/mac_engine.v \
  $(sort $(mac_engine_MACRO_LEFS) $(mac_engine_MACRO_LIBS)) $(mac_engine_MACRO_GDS)

$(ECO_DIR)/released.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RELEASED) > $@.new || { rm -f $@.new; echo "eco: a released database or view is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the release. Its netlist is the reference of the ECO's
# equivalence check and of the spare patch.
ECO_RTL = $(ECO_SOURCES)/rtl/mac_pkg.sv \
  $(patsubst $(ECO_BASE)/rtl/%,$(ECO_SOURCES)/rtl/%,$(filter-out $(ECO_BASE)/rtl/mac_pkg.sv \
    $(addprefix $(ECO_BASE)/,$(mac_tile_RTL)),$(wildcard $(ECO_BASE)/rtl/*.sv))) \
  $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(filter-out rtl/mac_pkg.sv,$(mac_tile_RTL)))

$(ECO_RTL): $(ECO_SOURCES)/applied

$(ECO_DIR)/synth.stamp: $(ECO_RTL) $(ECO_DIR)/released.stamp $(SYNTH_SCRIPT) constraints/mac_engine.func.sdc \
    tools/tools.mk FORCE
	$(call stamp,'$(SLOW_LIBS)' '$(mac_engine_BLACKBOXES)')

$(ECO_DIR)/synth/mac_engine.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_DIR)/synth
	$(call stage_env,mac_engine) DESIGN_TOP=mac_engine RTL_FILES="$(ECO_RTL)" SDC_FILE=constraints/mac_engine.func.sdc \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(mac_engine_MACRO_LEFS)" BLACKBOXES="$(mac_engine_BLACKBOXES)" \
	  SYNTH_DIR=$(ECO_DIR)/synth $(SYNTHESIZE) > $(ECO_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }

eco-synth: $(ECO_DIR)/synth/mac_engine.v

.PHONY: eco-synth

# NETLIST DUMPS
# The released routed top and the patched RTL's netlist.
eco_dump = @mkdir -p $(ECO_DIR)/dump && ECO_DUMP_DESIGN=$(1) ECO_DUMP_OUT=$@ $(call stage_env,mac_engine) \
  BLOCK_BUILD=$(ECO_DIR) $(PNR_RUN) -log $(basename $@).log flow/eco/dump_netlist.tcl > /dev/null

$(ECO_DIR)/dump/start.txt: $(ECO_DIR)/released.stamp flow/eco/dump_netlist.tcl
	$(call eco_dump,$(ECO_START))

$(ECO_DIR)/dump/patched_synth.txt: $(ECO_DIR)/synth/mac_engine.v flow/eco/dump_netlist.tcl
	$(call eco_dump,$<)

# THE SPARE PATCH
# Ties whose value the patched netlist changes move to the spare tie beside them, and each
# register whose next state still differs gets its data input rebuilt from the nearest
# spare gates, found and checked by random simulation of both netlists. With no patch in
# eco/ the patch comes out empty, and the check shows the routed top to match its sources.
ECO_TIES  := revision

$(ECO_DIR)/patch.tcl $(ECO_DIR)/patch.rpt &: $(ECO_DIR)/dump/start.txt $(ECO_DIR)/dump/patched_synth.txt \
    flow/eco/spare_patch.py flow/eco/netlist_model.py
	$(PYTHON) flow/eco/spare_patch.py --start $(ECO_DIR)/dump/start.txt --patched $(ECO_DIR)/dump/patched_synth.txt \
	  --libs $(SLOW_LIBS) --constant $(mac_engine_SCAN_CONSTANTS) --skip-port 'scan_out*' --ties '$(ECO_TIES)' \
	  --tcl $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/patch.rpt

# THE ECO STAGE
# The patch goes into the routed start, and the final stage of the flow then runs on the
# result as on any routed database.
# $(1) folder of the stage, $(2) patch.
define eco_stage
$(1)/apply.stamp: $(ECO_DIR)/released.stamp $(2) flow/eco/metal.tcl flow/common/settings.tcl \
    flow/common/kit.tcl flow/mac_engine/setup.tcl $(PNR_HOOKS) FORCE
	$$(call stamp,'$(SLOW_LIBS)')

$(1)/5_route.odb: $(1)/apply.stamp
	ECO_START=$(ECO_START) ECO_PATCH=$(2) $(call stage_env,mac_engine) BLOCK_BUILD=$(1) \
	  $(PNR_RUN) -log $(1)/5_route.log flow/eco/metal.tcl > /dev/null || { tail -20 $(1)/5_route.log; exit 1; }

$(1)/final/mac_engine.def $(1)/final/mac_engine.odb $(1)/final/mac_engine.v $(1)/final/timing.rpt &: \
    $(1)/5_route.odb flow/common/final.tcl flow/common/modes.tcl \
    constraints/mac_engine.func.sdc constraints/mac_engine.shift.sdc
	$(call stage_env,mac_engine) BLOCK_BUILD=$(1) $(PNR_RUN) -log $(1)/6_final.log flow/common/final.tcl > /dev/null \
	  || { tail -20 $(1)/6_final.log; exit 1; }

$(1)/final/mac_engine.gds: $(1)/final/mac_engine.def $(ECO_DIR)/released.stamp flow/common/merge_gds.py
	$(PYTHON) flow/common/merge_gds.py $$< $$@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(mac_engine_MACRO_LEFS) --gds $(CELL_GDS) $(mac_engine_MACRO_GDS) \
	  --allow-empty $(mac_engine_EMPTY_MACROS) --date $(GDS_DATE) > $(1)/final/merge.log 2>&1 \
	  || { cat $(1)/final/merge.log; exit 1; }
endef

$(eval $(call eco_stage,$(ECO_DIR),$(ECO_DIR)/patch.tcl))

# WITHOUT A PATCH
# With no patch in eco/, the stage must hand back its start: the same DEF and netlist as the
# released top, and no net rerouted.
$(ECO_DIR)/unchanged.rpt: $(ECO_DIR)/final/mac_engine.def $(ECO_DIR)/final/mac_engine.v $(ECO_DIR)/released.stamp
	@{ for view in def v; do \
	     if cmp -s $(BUILD)/mac_engine/final/mac_engine.$$view $(ECO_DIR)/final/mac_engine.$$view; \
	     then echo "eco: final mac_engine.$$view equals the released top's"; \
	     else echo "eco: final mac_engine.$$view differs from the released top's: FAIL"; fi; \
	   done; \
	   grep -e '^nets rerouted' $(ECO_DIR)/eco_changes.rpt; \
	   grep -e '^registers corrected\|^ties swapped\|^check:' $(ECO_DIR)/patch.rpt; } > $@.new
	@cat $@.new
	@! grep -q -e ': FAIL$$' $@.new && grep -qx 'nets rerouted 0' $@.new || { rm $@.new; exit 1; }
	@mv $@.new $@
	@echo "eco: with no patch the ECO's top equals the released top: PASS"

# SIGN-OFF OF THE ECO
# Each grade's configuration judges the ECO's top against the released one. With no patch in
# eco/ there is nothing to judge, since sign-off will not compare a layout with itself: the
# stage's own comparison above then stands for it.
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff
ECO_CONFIGS     := 1g0=mac_engine_eco 1g1=mac_engine_eco_1g1
eco_config       = $(lastword $(subst =, ,$(filter $(1)=%,$(ECO_CONFIGS))))

eco-signoff: eco-final
	@failed=; \
	$(if $(ECO_PATCHES),for config in $(foreach grade,$(GRADES),$(call eco_config,$(grade))); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)/$$config || failed="$$failed $$config"; \
	done;,echo "eco-signoff: no patch in eco/, the ECO's top is the released top";) \
	test -z "$$failed" || { echo "eco-signoff: failed:$$failed"; exit 1; }

eco-patch: $(ECO_DIR)/patch.tcl
eco-route: $(ECO_DIR)/5_route.odb
eco-final: $(ECO_DIR)/final/mac_engine.def $(ECO_DIR)/final/mac_engine.gds $(ECO_GRADE_DESIGN) \
    $(if $(ECO_PATCHES),,$(ECO_DIR)/unchanged.rpt)

.PHONY: eco-patch eco-route eco-final eco-signoff

# BAD PATCHES
# Each patch of tests/cases/eco_*.tcl goes through the stage on the released top, and sign-off
# then judges the result at both grades with the checks that must refuse it. The clock pin of
# a register moved to another leaf of the tree must fail the frozen clock tree at both grades.
# A detour of a register's data input through two spare inverters, which keeps the function,
# must leave setup met at 1.0 GHz and fail it at 909 ps on that register. The runs use the
# configurations' eco variable to read the case's folder.
ECO_CASE_DIR := $(ECO_DIR)/cases
ECO_CASES    := clock_sink_moved parity_detour

$(foreach case,$(ECO_CASES),$(eval $(call eco_stage,$(ECO_CASE_DIR)/$(case),tests/cases/eco_$(case).tcl)))

ECO_CASE_CHECKS_clock_sink_moved := frozen,goals
ECO_CASE_CHECKS_parity_detour    := slack
ECO_CASE_EXPECT_clock_sink_moved := 1g0=frozen:clock_tree:fail 1g1=frozen:clock_tree:fail
ECO_CASE_EXPECT_parity_detour    := 1g0=slack:setup/func/SS:pass 1g1=slack:setup/func/SS:fail:u_comparator.row_parity[0]

# $(1) case, $(2) grade. The run's own verdict is kept in its log; the case's expectation is
# judged on the item of report.json that it names.
eco_case_run = signoff run signoff/$(call eco_config,$(2)).toml -D eco=$(ECO_CASE_DIR)/$(1) -j $(THREADS) \
    --only $(ECO_CASE_CHECKS_$(1)) --out $(ECO_CASE_DIR)/$(1)/signoff_$(2) > $(ECO_CASE_DIR)/$(1)/signoff_$(2).log 2>&1; \
  tail -n 1 $(ECO_CASE_DIR)/$(1)/signoff_$(2).log; \
  python3 flow/eco/case_verdict.py $(ECO_CASE_DIR)/$(1)/signoff_$(2)/report.json \
    '$(lastword $(subst =, ,$(filter $(2)=%,$(ECO_CASE_EXPECT_$(1)))))' --label 'eco-cases $(1) $(2)'

eco-cases: $(foreach case,$(ECO_CASES),$(ECO_CASE_DIR)/$(case)/final/mac_engine.def $(ECO_CASE_DIR)/$(case)/final/mac_engine.gds) \
    eco-sources
	@failed=; \
	$(foreach case,$(ECO_CASES),$(foreach grade,$(GRADES),{ $(call eco_case_run,$(case),$(grade)); } || failed="$$failed $(case)/$(grade)";)) \
	test -z "$$failed" || { echo "eco-cases: not as expected:$$failed: FAIL"; exit 1; }
	@echo "eco-cases: every bad patch was refused where it must be: PASS"

.PHONY: eco-cases

# OWN CHECKS OF THE ECO
# The release's own checks on the ECO's final top, the unchanged tile, and the patched RTL and
# bench, with their results under $(ECO_CHECKS). Flat timing runs at both grades, and so does
# every other check whose figure follows the clock. Every check runs, whatever the ones before
# it gave, and the target fails if any did.
ECO_CHECKS       := $(ECO_DIR)/checks
ECO_CHECK_NAMES  := own-checks gating-check scan-shift clock-skew flat-timing

# Both final databases are read as built and never remade from here, since their stages go
# back to the released routed top. A missing one fails the checks that read it.
eco_checks_make = $(MAKE) --no-print-directory \
  --assume-old=$(ECO_DIR)/final/mac_engine.odb --assume-old=$(BUILD)/mac_tile/final/mac_tile.odb \
  TOP_BUILD=$(ECO_DIR) RTL_DIR=$(ECO_SOURCES)/rtl TB_DIR=$(ECO_SOURCES)/tb \
  OWN_DIR=$(ECO_CHECKS)/own_checks GATING_DIR=$(ECO_CHECKS)/gating SHIFT_DIR=$(ECO_CHECKS)/scan_shift \
  CLOCK_SKEW=$(ECO_CHECKS)/clock_skew FLAT_TIMING=$(ECO_CHECKS)/flat_timing SPARE_DIR=$(ECO_CHECKS)/spares

eco-own-checks: $(ECO_SOURCES)/applied
	@mkdir -p $(ECO_CHECKS)
	@failed=; \
	for check in $(ECO_CHECK_NAMES); do \
	  $(eco_checks_make) $$check 2>&1 | tee $(ECO_CHECKS)/$$check.log || failed="$$failed $$check"; \
	done; \
	for check in $(ECO_CHECK_NAMES); do \
	  case " $$failed " in *" $$check "*) verdict=FAIL ;; *) verdict=PASS ;; esac; \
	  echo "eco-own-checks: $$check: $$verdict"; \
	done; \
	test -z "$$failed"

.PHONY: eco-own-checks

# VIEWS OF THE ECO
# The hand-off's views of the ECO's top, written under $(ECO_DIR)/handoff_views by the rules
# that write the release's. make handoff HANDOFF_TOP=$(ECO_DIR) hands them off.
eco-views:
	$(MAKE) --no-print-directory handoff-views HANDOFF_TOP=$(ECO_DIR)

.PHONY: eco-views
