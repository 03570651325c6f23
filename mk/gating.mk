# CLOCK GATING AND OPERAND HOLD
# The bench runs inside a wrapper that watches every tile's root clock gate and every PE's
# operand registers, on the RTL and on the final netlists of both levels. The probes are
# generated for each level into the build folder.
GATING_DIR       ?= $(BUILD)/gating
GATING_THREADS   := 4
GATING_TIMEOUT   := 1800
GATING_TOP       := gating_tb
GATING_RUNS      := workload random1 core_reset
GATING_RTL        = $(RTL_DIR)/mac_pkg.sv $(filter-out $(RTL_DIR)/mac_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) \
                    sim/fakeram7_64x256.sv
GATING_SOURCES   := $(TB_DIR)/mac_engine_tb_pkg.sv $(TB_DIR)/mac_engine_tb.sv tests/gating/gating_tb.sv
GATING_PROBES    := tests/gating/gating_probes.py
GATING_NETLISTS   = $(TOP_BUILD)/final/mac_engine.v $(BUILD)/mac_tile/final/mac_tile.v
GATING_NETLIST_EDIT := tests/cases/gating_netlist_edit.py

gating_args_workload := +test=workload
gating_args_random1  := +test=random +seed=1
gating_args_core_reset := +test=core_reset

# PROBES
$(GATING_DIR)/rtl/gating_probes.svh: $(GATING_PROBES)
	@mkdir -p $(@D)
	python3 $(GATING_PROBES) rtl $@

$(GATING_DIR)/netlist/gating_probes.svh: $(GATING_DIR)/design.stamp $(GATING_PROBES)
	@mkdir -p $(@D)
	python3 $(GATING_PROBES) netlist $@ --tile-netlist $(GATING_DIR)/design/mac_tile.v \
	  --top-netlist $(GATING_DIR)/design/mac_engine.v

# FINAL NETLISTS
# The netlists are copied, and copied again only when they change, so that a rebuild of either
# level during the runs cannot mix two layouts.
$(GATING_DIR)/design.stamp: FORCE
	@mkdir -p $(GATING_DIR)/design
	@for file in $(GATING_NETLISTS); do test -f $$file || \
	  { echo "gating: $$file is missing, and the netlist runs need the final netlists of both levels: FAIL"; exit 1; }; done
	@sha256sum $(GATING_NETLISTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  cp $(GATING_NETLISTS) $(GATING_DIR)/design/ && mv $@.new $@ && echo "gating: final netlists copied"; fi

# RUNS
# $(1) folder of the probes, $(2) options and design files, $(3) run, $(4) label.
gating_sim = $(SIM_RUN) $(SIM_TOP_OPTION) $(GATING_TOP) +incdir+$(1) $(2) $(GATING_SOURCES) \
  $(gating_args_$(3)) +period_ns=$(BENCH_PERIOD) +gating_label=$(4)/$(3)

# $(1) folder of an edited copy of the RTL or empty.
gating_rtl_design = --timescale 1ns/1ps $(addprefix $(1),$(GATING_RTL)) $(BENCH_CELLS)

# $(1) edited tile netlist or empty.
gating_netlist_design = $(SIM_NETLIST_OPTIONS) $(POWER_DIR)/cells/*.v $(GATING_DIR)/design/mac_engine.v \
  $(or $(1),$(GATING_DIR)/design/mac_tile.v) sim/fakeram7_64x256.sv

# $(1) label, $(2) log, $(3) command. The monitors' verdict, and the bench must pass too.
define gating_run
( $(call own_run,gating,$(2),$(3)) ) && \
{ grep -qx 'BENCH PASS' $(2) || { echo "gating: $(1): no BENCH PASS in $(2): FAIL"; false; }; }
endef

# $(1) level, rtl or netlist, $(2) options and design files.
define gating_level
$(foreach run,$(GATING_RUNS),( $(call gating_run,$(1)/$(run),$(GATING_DIR)/$(1)/$(run).log,$(call gating_sim,$(GATING_DIR)/$(1),$(2),$(run),$(1))) ) || failed=1; )
endef

gating-check-rtl gating-check: THREADS := $(GATING_THREADS)
gating-check-rtl gating-check: OWN_TIMEOUT := $(GATING_TIMEOUT)

gating-check-rtl: $(GATING_DIR)/rtl/gating_probes.svh
	@failed=0; \
	$(call gating_level,rtl,$(call gating_rtl_design,)) \
	test $$failed = 0

gating-check: $(GATING_DIR)/rtl/gating_probes.svh $(GATING_DIR)/netlist/gating_probes.svh $(POWER_DIR)/cells.stamp
	@failed=0; \
	$(call gating_level,rtl,$(call gating_rtl_design,)) \
	$(call gating_level,netlist,$(call gating_netlist_design,)) \
	test $$failed = 0

# BAD INPUTS
# Each case must fail for its own reason: clock edges in disabled cycles for a root gate held
# open, operand faults for operands loaded without a valid word. In the RTL such a load changes
# a value only after a core reset has cut a beat short, so that case runs core_reset. In the
# netlist it shows at the operand registers' clock pins in any run.
GATING_EDGES_FAULT   := root gates of .* [1-9][0-9]* edges in .*: FAIL
GATING_OPERAND_FAULT := operand hold of .* [1-9][0-9]* faults.*: FAIL

# $(1) case, $(2) patch.
define gating_rtl_case
rm -rf $(GATING_DIR)/$(1); mkdir -p $(GATING_DIR)/$(1); \
cp --parents $(GATING_RTL) $(GATING_DIR)/$(1)/; \
patch -p1 --batch --forward --no-backup-if-mismatch --quiet -d $(GATING_DIR)/$(1) < $(2)
endef

# $(1) case, $(2) defect of the edit script.
define gating_netlist_case
rm -rf $(GATING_DIR)/$(1); mkdir -p $(GATING_DIR)/$(1); \
python3 $(GATING_NETLIST_EDIT) $(GATING_DIR)/design/mac_tile.v $(GATING_DIR)/$(1)/mac_tile.v --defect $(2); \
python3 $(GATING_PROBES) netlist $(GATING_DIR)/$(1)/gating_probes.svh --tile-netlist $(GATING_DIR)/$(1)/mac_tile.v \
  --top-netlist $(GATING_DIR)/design/mac_engine.v
endef

# $(1) case, $(2) options and design files, $(3) folder of the probes, $(4) run, $(5) pattern of the expected failure.
define gating_bad_run
( $(call own_run_bad,gating,$(GATING_DIR)/$(1)/$(4).log,$(call gating_sim,$(3),$(2),$(4),$(1)),$(5)) ) || failed=1;
endef

GATING_RTL_CASES := tests/cases/gating_root_gate_test_high.patch tests/cases/gating_operands_load_always.patch

gating-check-bad: THREADS := $(GATING_THREADS)
gating-check-bad: OWN_TIMEOUT := $(GATING_TIMEOUT)
gating-check-bad: $(GATING_DIR)/rtl/gating_probes.svh $(GATING_DIR)/design.stamp $(POWER_DIR)/cells.stamp \
    $(GATING_RTL_CASES) $(GATING_NETLIST_EDIT) $(GATING_PROBES)
	@failed=0; \
	$(call gating_rtl_case,rtl_root_gate_test_high,tests/cases/gating_root_gate_test_high.patch); \
	$(call gating_bad_run,rtl_root_gate_test_high,$(call gating_rtl_design,$(GATING_DIR)/rtl_root_gate_test_high/),$(GATING_DIR)/rtl,workload,$(GATING_EDGES_FAULT)) \
	$(call gating_rtl_case,rtl_operands_load_always,tests/cases/gating_operands_load_always.patch); \
	$(call gating_bad_run,rtl_operands_load_always,$(call gating_rtl_design,$(GATING_DIR)/rtl_operands_load_always/),$(GATING_DIR)/rtl,core_reset,$(GATING_OPERAND_FAULT)) \
	$(call gating_netlist_case,netlist_root_gate_test_high,root-gate-test-high); \
	$(call gating_bad_run,netlist_root_gate_test_high,$(call gating_netlist_design,$(GATING_DIR)/netlist_root_gate_test_high/mac_tile.v),$(GATING_DIR)/netlist_root_gate_test_high,workload,$(GATING_EDGES_FAULT)) \
	$(call gating_netlist_case,netlist_operand_gates_open,operand-gates-open); \
	$(call gating_bad_run,netlist_operand_gates_open,$(call gating_netlist_design,$(GATING_DIR)/netlist_operand_gates_open/mac_tile.v),$(GATING_DIR)/netlist_operand_gates_open,workload,$(GATING_OPERAND_FAULT)) \
	test $$failed = 0 && echo "gating: every bad input failed the check"

.PHONY: gating-check gating-check-rtl gating-check-bad
