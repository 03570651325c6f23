# OWN CHECKS
# The targets that the sign-off command does not measure. Each check reads what is built and
# never builds it, so a missing file fails the check instead of starting the flow.
OWN_DIR      ?= $(BUILD)/own_checks
RTL_DIR      ?= rtl
TB_DIR       ?= tb
OWN_THREADS  := 4
OWN_TIMEOUT  := 900
OWN_LEVELS   := mac_tile mac_engine
OWN_CHECKS   := x-after-reset hold-buffers slvt-share utilization channel-widths power-ratio

# $(1) label of the verdict lines, $(2) log, $(3) command. The check passes only when the
# command exits 0 and its last verdict line ends in PASS. A crash, a time-out or a log without
# a verdict fails.
define own_run
status=0; timeout $(OWN_TIMEOUT) $(3) > $(2) 2>&1 || status=$$?; \
grep -e '^$(1): ' $(2) || true; \
last=$$(grep -e '^$(1): ' $(2) | tail -n 1 || true); \
case "$$last" in \
  *": PASS") test $$status = 0 || { echo "$(1): exit $$status after the verdict: FAIL"; false; } ;; \
  *": FAIL") false ;; \
  *) tail -n 5 $(2); echo "$(1): no verdict (exit $$status), see $(2): FAIL"; false ;; \
esac
endef

# $(1) label, $(2) log, $(3) command, $(4) pattern of the line that names the expected failure.
define own_run_bad
if ( $(call own_run,$(1),$(2),$(3)) ); then echo "$(1): passed its bad input"; exit 1; fi; \
grep -q -e '$(4)' $(2) || { echo "$(1): failed on its bad input for another reason"; exit 1; }; \
echo "$(1): failed on its bad input, as it must"
endef

# $(1) level. The folder of its build, the top's from TOP_BUILD.
own_build = $(if $(filter mac_engine,$(1)),$(TOP_BUILD),$(BUILD)/$(1))

# $(1) script, $(2) level, $(3) change to the design or empty. The final database of the level.
own_database = env BLOCK=$(2) CHECK_DESIGN=$(call own_build,$(2))/final/$(2).odb CHECK_EDIT=$(strip $(3)) $(PNR_RUN) $(1)

# X AFTER RESET
X_RESET_DIR     := $(OWN_DIR)/x_after_reset
X_RESET_TOP     := x_after_reset_tb
X_RESET_RTL      = $(RTL_DIR)/mac_pkg.sv $(filter-out $(RTL_DIR)/mac_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) \
                   sim/fakeram7_64x256.sv
X_RESET_SOURCES := tests/x_after_reset/x_after_reset_tb.sv
X_RESET_PATCH   := tests/cases/x_after_reset_fault_without_reset.patch
X_RESET_CELLS    = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# $(1) folder of the RTL, $(2) log.
x_reset_run = bash -c '$(SIM_RUN) --top-module $(X_RESET_TOP) --timescale 1ns/1ps \
  $(addprefix $(1),$(X_RESET_RTL)) $(X_RESET_CELLS) $(X_RESET_SOURCES) > $(2).sim 2>&1; \
  python3 scripts/x_after_reset.py $(2).sim --status $$?'

x-after-reset: THREADS := $(OWN_THREADS)
x-after-reset:
	@mkdir -p $(X_RESET_DIR)
	@$(call own_run,x-after-reset,$(X_RESET_DIR)/rtl.log,$(call x_reset_run,,$(X_RESET_DIR)/rtl.log))

# The fault flop without its reset stays unknown, and so does fault.
x-after-reset-bad: THREADS := $(OWN_THREADS)
x-after-reset-bad:
	@rm -rf $(X_RESET_DIR)/fault_without_reset
	@mkdir -p $(X_RESET_DIR)/fault_without_reset
	@cp --parents $(X_RESET_RTL) $(X_RESET_DIR)/fault_without_reset/
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(X_RESET_DIR)/fault_without_reset < $(X_RESET_PATCH)
	@$(call own_run_bad,x-after-reset,$(X_RESET_DIR)/fault_without_reset.log,$(call x_reset_run,$(X_RESET_DIR)/fault_without_reset/,$(X_RESET_DIR)/fault_without_reset.log),^x-after-reset: fault  *[1-9][0-9]* unknown)

# CHECKS ON THE FINAL DATABASES
# $(1) target, $(2) script, $(3) levels.
define database_check
$(1): THREADS := $(OWN_THREADS)
$(1):
	@mkdir -p $(OWN_DIR)
	@failed=0; \
	$$(foreach level,$(3),( $$(call own_run,$(1) $$(level),$(OWN_DIR)/$(1).$$(level).log,$$(call own_database,$(2),$$(level),)) ) || failed=1; ) \
	test $$$$failed = 0
endef

$(eval $(call database_check,hold-buffers,scripts/hold_buffers.tcl,$(OWN_LEVELS)))
$(eval $(call database_check,slvt-share,scripts/slvt_share.tcl,$(OWN_LEVELS)))
$(eval $(call database_check,utilization,scripts/utilization.tcl,$(OWN_LEVELS)))
$(eval $(call database_check,channel-widths,scripts/channel_widths.tcl,mac_engine))

# $(1) target, $(2) script, $(3) level, $(4) change, $(5) pattern of the expected failure.
define database_check_bad
$(1)-bad: THREADS := $(OWN_THREADS)
$(1)-bad:
	@mkdir -p $(OWN_DIR)
	@$$(call own_run_bad,$(1) $(3),$(OWN_DIR)/$(1).bad.log,$$(call own_database,$(2),$(3),$(4)),$(strip $(5)))
endef

# Commas in the patterns are written as dots, since make would split the arguments there.
$(eval $(call database_check_bad,hold-buffers,scripts/hold_buffers.tcl,mac_tile,\
  tests/cases/mac_tile_hold_eco_cells_added.tcl,of standard-cell area. limit under 8%: FAIL))
$(eval $(call database_check_bad,slvt-share,scripts/slvt_share.tcl,mac_tile,\
  tests/cases/mac_tile_all_slvt.tcl,of cells are SLVT. limit at most 25%: FAIL))
$(eval $(call database_check_bad,utilization,scripts/utilization.tcl,mac_tile,\
  tests/cases/mac_tile_half_core_blocked.tcl,of the free core. limit at most 75%: FAIL))
$(eval $(call database_check_bad,channel-widths,scripts/channel_widths.tcl,mac_engine,\
  tests/cases/mac_engine_tile_moved_east.tcl,FAULT: vertical channel 2 between u_tile_1_1 and u_tile_1_2 is))

# POWER RATIO
# The bench's workload runs on the final netlists of both levels. A first run gives the load and
# idle windows, and one more run for each window dumps the nets of the top and of every tile.
# The router takes the power of each window at the typical corner with the final parasitics.
# The activity follows the clock, so each grade runs the bench at its own core period and the
# router reads the constraints at that period, with the runs and the verdict in a folder per
# grade. The copies of the design and of the cell models are shared.
POWER_DIR     := $(OWN_DIR)/power_ratio
POWER_TOP     := power_ratio_dump
POWER_INPUTS   = $(foreach level,$(OWN_LEVELS),$(call own_build,$(level))/final/$(level).v $(call own_build,$(level))/final/$(level).spef)
POWER_SOURCES := sim/fakeram7_64x256.sv $(TB_DIR)/mac_engine_tb_pkg.sv $(TB_DIR)/mac_engine_tb.sv tests/power_ratio/power_ratio_dump.sv
POWER_TIMEOUT := 3600
POWER_SCOPE   := $(POWER_TOP)/bench/dut
POWER_KIT_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
POWER_GRADE   := 1g1

# The netlists and parasitics are copied, and copied again only when they change, so that a
# rebuild of either level while the runs go cannot mix two layouts.
$(POWER_DIR)/design.stamp: FORCE
	@mkdir -p $(POWER_DIR)/design
	@for file in $(POWER_INPUTS); do \
	  test -f $$file || { echo "power-ratio: $$file is missing: FAIL"; exit 1; }; done
	@sha256sum $(POWER_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  cp $(POWER_INPUTS) $(POWER_DIR)/design/ && mv $@.new $@ && echo "power-ratio: final netlists and parasitics copied"; fi

# The kit ships models of its RVT cells alone. The LVT and SLVT cells have the same functions,
# so their models are copies of those under their own names, made here at run time.
$(POWER_DIR)/cells.stamp: $(POWER_KIT_CELLS)
	@mkdir -p $(POWER_DIR)/cells
	@for file in $(POWER_KIT_CELLS); do \
	  for flavour in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(POWER_DIR)/cells/$$(basename $$file .v)_$$flavour.v; \
	  done; done
	@touch $@

# $(1) grade, $(2) log, $(3) plusargs.
power_run = timeout $(POWER_TIMEOUT) $(SIM_RUN) --top-module $(POWER_TOP) --timescale 1ns/1ps +nospecify \
  $(POWER_DIR)/cells/*.v $(POWER_DIR)/design/mac_engine.v $(POWER_DIR)/design/mac_tile.v $(POWER_SOURCES) \
  +test=workload +period_ns=$(call grade_ns,$(1)) $(3) > $(2) 2>&1 \
  || { tail -n 5 $(2); echo "power-ratio $(1): the run of $(2) failed: FAIL"; exit 1; }

# $(1) grade, $(2) window, load or idle. Its start and end in ns from the first run.
power_window = $$(awk '$$1 == "FIGURE" && $$2 == "$(2)_start_ns" { print $$3 }' $(POWER_DIR)/$(1)/windows.log) \
               $$(awk '$$1 == "FIGURE" && $$2 == "$(2)_end_ns" { print $$3 }' $(POWER_DIR)/$(1)/windows.log)

# $(1) grade, $(2) window, $(3) folder of the reports, $(4) change or empty, $(5) log.
power_report = set -- $(call power_window,$(1),$(2)); \
  test -n "$$2" || { echo "power-ratio $(1): no $(2) window in $(POWER_DIR)/$(1)/windows.log: FAIL"; exit 1; }; \
  env CORE_PERIOD=$(call grade_period,$(1)) POWER_DESIGN=$(POWER_DIR)/design POWER_VCD=$(POWER_DIR)/$(1)/$(2).vcd \
    POWER_SCOPE=$(POWER_SCOPE) POWER_REPORT_DIR=$(3) \
    POWER_FROM_PS=$$(awk "BEGIN { printf \"%.0f\", $$1 * 1000 }") POWER_TO_PS=$$(awk "BEGIN { printf \"%.0f\", $$2 * 1000 }") \
    SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) CHECK_EDIT=$(4) \
    timeout $(POWER_TIMEOUT) env $(PNR_RUN) scripts/power_ratio.tcl > $(5) 2>&1 \
  || { rm -f $(3)/power.json; tail -n 5 $(5); echo "power-ratio $(1): the router's $(2) run failed: FAIL"; exit 1; }

# $(1) grade, $(2) folder of the idle reports, $(3) more options.
power_verdict = python3 scripts/power_ratio.py --label 'power-ratio $(1)' --period-ns $(call grade_ns,$(1)) \
  --windows $(POWER_DIR)/$(1)/windows.log --load-log $(POWER_DIR)/$(1)/load.log --idle-log $(POWER_DIR)/$(1)/idle.log \
  --load-report $(POWER_DIR)/$(1)/load --idle-report $(2) --tile-design designs/mac_tile.json $(3)

# $(1) grade. The idle run waits for the load run, so that the two never share the threads.
define power_grade
$(POWER_DIR)/$(1)/windows.log: THREADS := $(OWN_THREADS)
$(POWER_DIR)/$(1)/windows.log: $(POWER_DIR)/design.stamp $(POWER_DIR)/cells.stamp $(POWER_SOURCES)
	@mkdir -p $$(@D)
	@$$(call power_run,$(1),$$@.run,)
	@grep -qx 'BENCH PASS' $$@.run || { echo "power-ratio $(1): the workload failed on the netlists: FAIL"; exit 1; }
	@mv $$@.run $$@

$(POWER_DIR)/$(1)/idle.vcd: | $(POWER_DIR)/$(1)/load.vcd
$(POWER_DIR)/$(1)/load.vcd $(POWER_DIR)/$(1)/idle.vcd: THREADS := $(OWN_THREADS)
$(POWER_DIR)/$(1)/load.vcd $(POWER_DIR)/$(1)/idle.vcd: $(POWER_DIR)/$(1)/%.vcd: $(POWER_DIR)/$(1)/windows.log
	@set -- $$(call power_window,$(1),$$*); \
	test -n "$$$$2" || { echo "power-ratio $(1): no $$* window in $$<: FAIL"; exit 1; }; \
	$$(call power_run,$(1),$(POWER_DIR)/$(1)/$$*.log,+dump_file=$$@.part +dump_from_ns=$$$$1 +dump_to_ns=$$$$2)
	@mv $$@.part $$@

$(POWER_DIR)/$(1)/load/power.json $(POWER_DIR)/$(1)/idle/power.json: THREADS := $(OWN_THREADS)
$(POWER_DIR)/$(1)/load/power.json $(POWER_DIR)/$(1)/idle/power.json: $(POWER_DIR)/$(1)/%/power.json: \
    $(POWER_DIR)/$(1)/%.vcd scripts/power_ratio.tcl
	@$$(call power_report,$(1),$$*,$$(@D),,$(POWER_DIR)/$(1)/$$*.power.log)

power-ratio-$(1): $(POWER_DIR)/$(1)/load/power.json $(POWER_DIR)/$(1)/idle/power.json
	@$$(call own_run,power-ratio $(1),$(POWER_DIR)/$(1)/verdict.log,$$(call power_verdict,$(1),$(POWER_DIR)/$(1)/idle))
endef

$(foreach grade,$(GRADES),$(eval $(call power_grade,$(grade))))

# Both grades run, whatever the first gave.
power-ratio:
	@failed=0; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) power-ratio-$$grade || failed=1; done; \
	test $$failed = 0

# Every tile clock pin toggles in the idle window as under full load, as with clock gates
# that never close. A second case names the northwest copy, the quietest, as the tile's
# source of activity. Neither depends on the period, so the flow's grade alone runs them. A
# third judges the flow's grade against the other grade's period, as when a bench runs at
# the wrong clock.
POWER_BAD_EDIT := tests/cases/power_ratio_tile_clocks_running.tcl
POWER_BAD_DIR  := $(POWER_DIR)/$(POWER_GRADE)
POWER_OTHER_GRADE := 1g0

power-ratio-bad: THREADS := $(OWN_THREADS)
power-ratio-bad: $(POWER_BAD_DIR)/load/power.json $(POWER_BAD_DIR)/idle.vcd
	@$(call power_report,$(POWER_GRADE),idle,$(POWER_BAD_DIR)/idle_clocks_running,$(POWER_BAD_EDIT),$(POWER_BAD_DIR)/idle_clocks_running.power.log)
	@$(call own_run_bad,power-ratio $(POWER_GRADE),$(POWER_BAD_DIR)/verdict_bad.log,$(call power_verdict,$(POWER_GRADE),$(POWER_BAD_DIR)/idle_clocks_running),of full load. typical corner. .* limit under 15%: FAIL)
	@$(call own_run_bad,power-ratio $(POWER_GRADE),$(POWER_BAD_DIR)/verdict_quiet_tile.log,$(call power_verdict,$(POWER_GRADE),$(POWER_BAD_DIR)/idle,--tile-instance u_tile_0_0),not from the busiest copy)
	@$(call own_run_bad,power-ratio $(POWER_GRADE),$(POWER_BAD_DIR)/verdict_other_period.log,$(call power_verdict,$(POWER_GRADE),$(POWER_BAD_DIR)/idle,--period-ns $(call grade_ns,$(POWER_OTHER_GRADE))),ran the bench at [0-9.]* ns. not at the grade)

# ALL
# Every check runs, whatever the ones before it gave.
OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check || failed=1; done; \
	test $$failed = 0

own-checks-bad:
	@failed=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check-bad || failed=1; done; \
	test $$failed = 0

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) $(addprefix power-ratio-,$(GRADES))
