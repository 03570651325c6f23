# RELEASE 1.2.1: THE FIRST METAL-ONLY ECO
# Release 1.2's sources stay as they are. The ECO's RTL, model, bench and documents are copies
# of them with the patches in eco/ applied, under $(ECO_SOURCES).
ECO_DIR     := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The model's tests read the vector file from the repository's place for it, so it is copied too.
# The ECO's design description is release 1.2's with these copies in place of the sources.
$(ECO_SOURCES)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.py) \
    $(wildcard doc/*.rst) tests/cases/model_vectors.hex design.json scripts/eco_design.py
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests/cases
	cp -r rtl tb model doc $(ECO_SOURCES)/
	cp tests/cases/model_vectors.hex $(ECO_SOURCES)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 --quiet --forward < $$patch; done
	python3 scripts/eco_design.py design.json $(ECO_SOURCES) $(ECO_SOURCES)/design.json
	touch $@

eco-sources: $(ECO_SOURCES)/applied

.PHONY: eco-sources

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as release 1.2. Its netlist is the reference of the ECO's
# equivalence check and of the spare patch.
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(mac_engine_RTL))

$(ECO_RTL): $(ECO_SOURCES)/applied

$(ECO_DIR)/synth.stamp: $(ECO_RTL) $(mac_engine_MACRO_LIBS) $(mac_engine_MACRO_LEFS) $(SYNTH_SCRIPT) \
    constraints/mac_engine.func.sdc tools/tools.mk FORCE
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
# Release 1.2's routed top and the patched RTL's netlist.
eco_dump = @mkdir -p $(ECO_DIR)/dump && ECO_DUMP_DESIGN=$(1) ECO_DUMP_OUT=$@ $(call stage_env,mac_engine) \
  BLOCK_BUILD=$(ECO_DIR) $(PNR_RUN) -log $(basename $@).log flow/eco/dump_netlist.tcl > /dev/null

$(ECO_DIR)/dump/start.txt: $(BUILD)/mac_engine/final/mac_engine.odb flow/eco/dump_netlist.tcl
	$(call eco_dump,$<)

$(ECO_DIR)/dump/patched_synth.txt: $(ECO_DIR)/synth/mac_engine.v flow/eco/dump_netlist.tcl
	$(call eco_dump,$<)

# THE SPARE PATCH
# Ties whose value the patched netlist changes move to the spare tie beside them, and each
# register whose next state still differs gets its data input rebuilt from the nearest
# spare gates, found and checked by random simulation of both netlists.
ECO_START := $(BUILD)/mac_engine/final/mac_engine.odb
ECO_TIES  := revision

$(ECO_DIR)/patch.tcl $(ECO_DIR)/patch.rpt &: $(ECO_DIR)/dump/start.txt $(ECO_DIR)/dump/patched_synth.txt \
    flow/eco/spare_patch.py flow/eco/netlist_model.py
	$(PYTHON) flow/eco/spare_patch.py --start $(ECO_DIR)/dump/start.txt --patched $(ECO_DIR)/dump/patched_synth.txt \
	  --libs $(SLOW_LIBS) --constant $(mac_engine_SCAN_CONSTANTS) --skip-port 'scan_out*' --ties '$(ECO_TIES)' \
	  --tcl $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/patch.rpt

# THE ECO STAGE
# The patch goes into the routed start, and the final stage of the flow then runs on the
# result as on any routed database.
$(ECO_DIR)/apply.stamp: $(ECO_START) $(ECO_DIR)/patch.tcl flow/eco/metal.tcl flow/common/settings.tcl \
    flow/common/kit.tcl flow/mac_engine/setup.tcl $(PNR_HOOKS) FORCE
	$(call stamp,'$(SLOW_LIBS)')

$(ECO_DIR)/5_route.odb: $(ECO_DIR)/apply.stamp
	ECO_START=$(ECO_START) ECO_PATCH=$(ECO_DIR)/patch.tcl $(call stage_env,mac_engine) BLOCK_BUILD=$(ECO_DIR) \
	  $(PNR_RUN) -log $(ECO_DIR)/5_route.log flow/eco/metal.tcl > /dev/null || { tail -20 $(ECO_DIR)/5_route.log; exit 1; }

$(ECO_DIR)/final/mac_engine.def $(ECO_DIR)/final/mac_engine.odb $(ECO_DIR)/final/timing.rpt &: \
    $(ECO_DIR)/5_route.odb flow/common/final.tcl flow/common/modes.tcl \
    constraints/mac_engine.func.sdc constraints/mac_engine.shift.sdc
	$(call stage_env,mac_engine) BLOCK_BUILD=$(ECO_DIR) $(PNR_RUN) -log $(ECO_DIR)/6_final.log flow/common/final.tcl

$(ECO_DIR)/final/mac_engine.gds: $(ECO_DIR)/final/mac_engine.def $(mac_engine_MACRO_GDS) flow/common/merge_gds.py
	$(PYTHON) flow/common/merge_gds.py $< $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(mac_engine_MACRO_LEFS) --gds $(CELL_GDS) $(mac_engine_MACRO_GDS) \
	  --allow-empty $(mac_engine_EMPTY_MACROS) --date $(GDS_DATE) > $(ECO_DIR)/final/merge.log 2>&1 || { cat $(ECO_DIR)/final/merge.log; exit 1; }

eco-patch: $(ECO_DIR)/patch.tcl
eco-route: $(ECO_DIR)/5_route.odb
eco-final: $(ECO_DIR)/final/mac_engine.def $(ECO_DIR)/final/mac_engine.gds

.PHONY: eco-patch eco-route eco-final

# OWN CHECKS OF THE ECO
# Release 1.2's own checks on the ECO's final top, the unchanged tile, and the patched RTL and
# bench, with their results under $(ECO_CHECKS). Every check runs, whatever the ones before it
# gave, and the target fails if any did.
ECO_CHECKS       := $(ECO_DIR)/checks
ECO_CHECK_NAMES  := own-checks gating-check scan-shift clock-skew flat-timing

# Both final databases are read as built and never remade from here, since their stages go
# back to release 1.2's routed top. A missing one fails the checks that read it.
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

# HAND-OFF VIEWS OF RELEASE 1.2.1
# The views of the ECO's top, from its final database, by the scripts and settings that write
# release 1.2's views.
ECO_VIEWS    := $(ECO_DIR)/views
ECO_VIEW_LOG := $(ECO_VIEWS)/logs
eco_view_env  = $(call stage_env,mac_engine) BLOCK_BUILD=$(ECO_DIR)

# The views read the final database as built and never remake it, since its stages go back
# through release 1.2's routed top to the tile's views. The sums of its files stand for it.
ECO_FINAL_FILES := $(ECO_DIR)/final/mac_engine.odb $(ECO_DIR)/final/mac_engine.spef

$(ECO_VIEWS)/final.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_FINAL_FILES) > $@.new || { rm -f $@.new; echo "eco-views: the final database is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

$(ECO_VIEWS)/mac_engine.lef $(foreach corner,slow fast typical,$(ECO_VIEWS)/mac_engine_$(corner).lib) &: \
    $(ECO_VIEWS)/final.stamp flow/common/write_abstract.tcl constraints/mac_engine.func.sdc
	@mkdir -p $(ECO_VIEW_LOG)
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner MODEL_DERATES=$(mac_engine_MODEL_DERATES) $(eco_view_env) \
	    $(PNR_RUN) -log $(ECO_VIEW_LOG)/views_$$corner.log flow/common/write_abstract.tcl > /dev/null \
	    || { tail -5 $(ECO_VIEW_LOG)/views_$$corner.log; exit 1; }; \
	done

$(ECO_VIEWS)/mac_engine.func.sdc $(ECO_VIEWS)/mac_engine.shift.sdc &: $(ECO_VIEWS)/final.stamp \
    flow/common/write_constraints.tcl constraints/mac_engine.func.sdc constraints/mac_engine.shift.sdc
	@mkdir -p $(ECO_VIEW_LOG)
	for mode in func shift; do \
	  VIEW_MODE=$$mode $(eco_view_env) \
	    $(PNR_RUN) -log $(ECO_VIEW_LOG)/constraints_$$mode.log flow/common/write_constraints.tcl > /dev/null \
	    || { tail -5 $(ECO_VIEW_LOG)/constraints_$$mode.log; exit 1; }; \
	done

$(ECO_VIEWS)/mac_engine.clock_latency.rpt: $(ECO_VIEWS)/final.stamp flow/common/report_latency.tcl \
    constraints/mac_engine.func.sdc
	@mkdir -p $(ECO_VIEW_LOG)
	$(eco_view_env) $(PNR_RUN) -log $(ECO_VIEW_LOG)/clock_latency.log flow/common/report_latency.tcl > /dev/null

$(ECO_VIEWS)/mac_engine.port_slack.rpt: $(ECO_VIEWS)/final.stamp scripts/port_slack.tcl flow/common/modes.tcl \
    constraints/mac_engine.func.sdc
	@mkdir -p $(ECO_VIEW_LOG)
	$(eco_view_env) $(PNR_RUN) -log $(ECO_VIEW_LOG)/port_slack.log scripts/port_slack.tcl > /dev/null

eco-views: $(ECO_VIEWS)/mac_engine.lef $(ECO_VIEWS)/mac_engine.func.sdc $(ECO_VIEWS)/mac_engine.clock_latency.rpt \
    $(ECO_VIEWS)/mac_engine.port_slack.rpt

.PHONY: eco-views
