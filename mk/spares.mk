# SPARE DISTANCE
# The farthest cell of each level's units from a free spare of each kind, from the final
# databases. On release 1.2 every kind must lie within the level's spare_distance_bound. On
# another build of the top, or with SPARE_REFERENCE naming release 1.2's report of the top, the
# top's distances are set beside release 1.2's and not judged. Each level's report goes to
# SPARE_DIR when that is given, else beside its build.
SPARE_DIR       ?=
SPARE_REFERENCE ?=
SPARE_RELEASE   := $(BUILD)/mac_engine/spare_distance.rpt
OWN_CHECKS      += spare-distance

spare_report    = $(if $(SPARE_DIR),$(SPARE_DIR)/$(1).spare_distance.rpt,$(call own_build,$(1))/spare_distance.rpt)
spare_reference = $(if $(filter mac_engine,$(1)),$(or $(SPARE_REFERENCE),$(if $(filter-out $(BUILD)/mac_engine,$(TOP_BUILD)),$(SPARE_RELEASE))))

# $(1) level, $(2) database, $(3) change or empty, $(4) report, $(5) release 1.2's report or empty.
spare_run = env BLOCK=$(1) CHECK_DESIGN=$(2) CHECK_EDIT=$(3) SPARE_REPORT=$(4) SPARE_REFERENCE=$(5) \
  $(PNR_RUN) scripts/spare_distance.tcl

spare-distance: THREADS := $(OWN_THREADS)
spare-distance:
	@mkdir -p $(OWN_DIR)
	@failed=0; \
	$(foreach level,$(OWN_LEVELS),( $(call own_run,spare-distance $(level),$(OWN_DIR)/spare-distance.$(level).log,$(call spare_run,$(level),$(call own_build,$(level))/final/$(level).odb,,$(call spare_report,$(level)),$(call spare_reference,$(level)))) ) || failed=1; ) \
	test $$failed = 0

# Release 1.2's top without the spare group nearest to the register file, and with every spare
# inverter driving a port. The first must leave a kind over the bound, the second must list the
# inverters as used and find none free.
SPARE_BAD_DIR     = $(OWN_DIR)/spare_distance_bad
SPARE_BAD_TOP     = $(BUILD)/mac_engine/final/mac_engine.odb
SPARE_GROUP_GONE := tests/cases/mac_engine_spares_register_file_group_removed.tcl
SPARE_INVERTERS  := tests/cases/mac_engine_spare_inverters_used.tcl

spare-distance-bad: THREADS := $(OWN_THREADS)
spare-distance-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	@$(call own_run_bad,spare-distance mac_engine,$(SPARE_BAD_DIR)/group_removed.log,$(call spare_run,mac_engine,$(SPARE_BAD_TOP),$(SPARE_GROUP_GONE),$(SPARE_BAD_DIR)/group_removed.rpt,),^spare-distance mac_engine: [a-z]* [a-z0-9]* [0-9.]* um from .* bound [0-9.]* um: FAIL)
	@$(call own_run_bad,spare-distance mac_engine,$(SPARE_BAD_DIR)/inverters_used.log,$(call spare_run,mac_engine,$(SPARE_BAD_TOP),$(SPARE_INVERTERS),$(SPARE_BAD_DIR)/inverters_used.rpt,),^spare-distance mac_engine: inv has no free spare, bounds .*: FAIL)
	@grep -q '^spare-distance mac_engine: used spare_[0-9]*_inv_[0-9]* INVx1_ASAP7_75t_R .*: Y drives ' $(SPARE_BAD_DIR)/inverters_used.rpt \
	  || { echo "spare-distance mac_engine: the used inverters are not listed in $(SPARE_BAD_DIR)/inverters_used.rpt"; exit 1; }

.PHONY: spare-distance spare-distance-bad
