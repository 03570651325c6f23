# TEST-MODE RESET ON THE NETLISTS
# Sign-off's gate-level simulation of the bench's apb_reset run fails on both netlists of the
# top in its test-mode section: in its two-state model the core reset stays low while test_mode
# is 1 and rst_n is 0, although the cell that forms it (an AO22 of test_mode and the inverted
# pin, and of the synchronizer's output) has both inputs of its first term at 1. The bench
# drives both pins from a task of its test class. The same run passes on the RTL, and in the
# four-state simulator on both netlists. This target runs apb_reset on the synthesized and the
# routed netlists of the top with the four-state simulator, at each grade's period and three
# seeds. Every run must end in BENCH PASS.
OWN_CHECKS    += gate-test-mode
GATE_DIR      ?= $(BUILD)/gate_test_mode
GATE_THREADS  := 4
GATE_TIMEOUT  := 900
GATE_SEEDS    := 1 2 3
GATE_CELLS    := $(GATE_DIR)/cells
GATE_KIT      := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
GATE_SOURCES  := rtl/mac_pkg.sv sim/fakeram7_64x256.sv $(BENCH_SOURCES)

# The kit's models are of its RVT cells. The other thresholds have the same function.
$(GATE_CELLS)/cells.stamp: $(GATE_KIT)
	@test -n "$(GATE_KIT)" || { echo "gate-test-mode: no cell models in $(PLATFORM_DIR)/verilog/stdcell: FAIL"; exit 1; }
	@rm -rf $(GATE_CELLS)
	@mkdir -p $(GATE_CELLS)
	@for file in $(GATE_KIT); do \
	  for flavour in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(GATE_CELLS)/$$(basename $$file .v)_$$flavour.v; \
	  done; done
	@touch $@

# $(1) label, $(2) top netlist, $(3) tile netlist, $(4) folder of the logs. Every netlist, grade
# and seed runs, and a missing netlist fails.
define gate_runs
failed=0; mkdir -p $(4); \
for netlist in $(2) $(3); do test -f $$netlist || { echo "$(1): $$netlist is missing: FAIL"; failed=1; }; done; \
for grade in $(GRADE_PERIODS); do \
  period=$$(awk "BEGIN { print $${grade#*=} / 1000 }"); \
  for seed in $(GATE_SEEDS); do \
    log=$(4)/apb_reset.$${grade%%=*}.seed$$seed.log; \
    timeout $(GATE_TIMEOUT) $(SIM_RUN) $(SIM_TOP_OPTION) $(BENCH_TOP) --timescale 1ns/1ps $(GATE_SOURCES) $(2) $(3) \
      $(GATE_CELLS)/*.v +test=apb_reset +seed=$$seed +period_ns=$$period \
      > $$log 2>&1 || true; \
    last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1 || true); \
    if test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $$log && grep -q '\] test mode$$' $$log; then \
      echo "$(1): $(notdir $(4)) $${grade%%=*} seed $$seed passed"; \
    else \
      echo "$(1): $(notdir $(4)) $${grade%%=*} seed $$seed: $$last"; grep 'BENCH FAIL' $$log | head -n 3; failed=1; \
    fi; \
  done; \
done; \
test $$failed = 0
endef

gate-test-mode: THREADS := $(GATE_THREADS)
gate-test-mode: $(GATE_CELLS)/cells.stamp
	@failed=0; \
	( $(call gate_runs,gate-test-mode,$(TOP_BUILD)/synth/mac_engine.v,$(BUILD)/mac_tile/synth/mac_tile.v,$(GATE_DIR)/synth) ) || failed=1; \
	( $(call gate_runs,gate-test-mode,$(TOP_BUILD)/final/mac_engine.v,$(BUILD)/mac_tile/final/mac_tile.v,$(GATE_DIR)/final) ) || failed=1; \
	if test $$failed = 0; then echo "gate-test-mode: PASS"; else echo "gate-test-mode: FAIL"; false; fi

# The synthesized top with test_mode cut from the reset selection of the core reset synchronizer
# must fail the run's test-mode section.
GATE_BAD := $(GATE_DIR)/bad/mac_engine.v
gate-test-mode-bad: THREADS := $(GATE_THREADS)
gate-test-mode-bad: $(GATE_CELLS)/cells.stamp
	@mkdir -p $(GATE_DIR)/bad
	@python3 tests/gate_test_mode/cut_test_mode.py $(TOP_BUILD)/synth/mac_engine.v $(GATE_BAD)
	@if ( $(call gate_runs,gate-test-mode-bad,$(GATE_BAD),$(BUILD)/mac_tile/synth/mac_tile.v,$(GATE_DIR)/bad/logs) ); then \
	  echo "gate-test-mode-bad: the runs passed a netlist without the test-mode reset: FAIL"; exit 1; fi
	@grep -q 'BENCH FAIL: read inside a core reset in test mode' $(GATE_DIR)/bad/logs/*.log \
	  || { echo "gate-test-mode-bad: the runs failed for another reason: FAIL"; exit 1; }
	@echo "gate-test-mode-bad: the runs failed on a netlist without the test-mode reset, as they must"

.PHONY: gate-test-mode gate-test-mode-bad
