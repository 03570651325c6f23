# RACES AT THE CORE END
# Directed tests of an INJECT write that meets an injection and of a reset that falls inside the
# core end's access cycle. Each bad case is a patch that puts a race back on a copy of the RTL.
RACES_DIR     ?= $(BUILD)/races
RACES_THREADS := 4
RACES_TIMEOUT := 60
RACES_RTL      = rtl/mac_pkg.sv $(filter-out rtl/mac_pkg.sv,$(sort $(wildcard rtl/*.sv))) sim/fakeram7_64x256.sv
RACES_INCLUDES := tests/races/race_stream.svh $(SURVIVORS_HARNESS)

# A folder that holds another copy of rtl/ and sim/, such as an older commit's, runs the tests on
# that copy instead of the working tree (make races RACES_RTL_DIR=folder/).
RACES_RTL_DIR ?=

# TESTS
# Each test names its top, sources, runs with their plusargs and the label of its verdict lines.
RACE_TESTS := inject reset

race_top_inject     := race_inject_tb
race_sources_inject := tests/races/race_inject_tb.sv
race_label_inject   := RACE_INJECT
race_runs_inject    := output stream compare
race_args_inject_output  := +run=output
race_args_inject_stream  := +run=stream
race_args_inject_compare := +run=compare

race_top_reset     := race_reset_tb
race_sources_reset := tests/races/race_reset_tb.sv
race_label_reset   := RACE_RESET
race_runs_reset    := write read
race_args_reset_write := +run=write
race_args_reset_read  := +run=read

# BAD CASES
# Each names its test, the runs that must fail on it and the line that gives the reason. The
# other runs of the test must still pass on the copy.
race_patch = tests/cases/race_$(1).patch
RACE_BAD_CASES := output_arm_cleared_unguarded reset_asserted_asynchronously m100_apb_first_stage_stuck

# The register file clears an arm at every injection report. Where rows are judged or beats loaded
# in consecutive cycles, the unit takes the new arm at W + 2, before the clear reaches it, so only
# the output run, whose sink stalls after X, fails.
race_test_output_arm_cleared_unguarded   := inject
race_fails_output_arm_cleared_unguarded  := output
race_reason_output_arm_cleared_unguarded := RACE_INJECT FAIL output: W - X = -*[0-9]*: the rewritten arm was lost

race_test_reset_asserted_asynchronously   := reset
race_fails_reset_asserted_asynchronously  := write read
race_reason_reset_asserted_asynchronously := RACE_RESET FAIL [a-z]*: [a-z_]* changed at [0-9.]* ns, [0-9.]* ns after the clk edge

# Mutant 100 of the control draw on the mended RTL, which the bench left alive: the first stage of
# the pclk reset synchronizer stuck at 1 releases the bridge a pclk edge early, and the first
# transfer after presetn takes 5 cycles instead of 6.
race_test_m100_apb_first_stage_stuck   := reset
race_fails_m100_apb_first_stage_stuck  := write
race_reason_m100_apb_first_stage_stuck := RACE_RESET FAIL write: a transfer to [0-9a-f]* took 5 pclk cycles. expected 6

# $(1) test, $(2) run, $(3) folder of a copy or empty, $(4) log, $(5) name of the RTL. A run passes
# when the simulator exits 0, the last verdict line is PASSED and no line reports a failure.
define race_run
start=$$(date +%s.%N); status=0; \
timeout $(RACES_TIMEOUT) $(SIM_RUN) $(SIM_TOP_OPTION) $(race_top_$(1)) --timescale 1ns/1ps \
  $(addprefix $(3),$(RACES_RTL)) $(BENCH_CELLS) $(race_sources_$(1)) $(race_args_$(1)_$(2)) \
  > $(4) 2>&1 || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep '^$(race_label_$(1)) ' $(4) | tail -n 1 || true); \
if test $$status = 0 && test "$$last" = "$(race_label_$(1)) PASSED" && ! grep -q '^$(race_label_$(1)) FAIL ' $(4); then \
  printf '%-30s %-8s %-8s %7.2f s  passed\n' $(5) $(1) $(2) $$seconds; \
else \
  printf '%-30s %-8s %-8s %7.2f s  FAILED (exit %s)\n' $(5) $(1) $(2) $$seconds $$status; \
  grep '^$(race_label_$(1)) FAIL ' $(4) || tail -n 5 $(4); false; \
fi
endef

# $(1) bad case. The runs it names must fail for its reason, and every other run must pass. No
# comma may stand in the text of the branches below, since it would end an argument of $(if).
define race_bad_case
rm -rf $(RACES_DIR)/$(1); mkdir -p $(RACES_DIR)/$(1); \
cp --parents $(RACES_RTL) $(RACES_DIR)/$(1)/; \
patch -p1 --batch --forward --no-backup-if-mismatch --quiet -d $(RACES_DIR)/$(1) < $(call race_patch,$(1)) \
  || { echo "races-bad: $(call race_patch,$(1)) does not apply"; failed=1; }; \
$(foreach run,$(race_runs_$(race_test_$(1))),$(if $(filter $(run),$(race_fails_$(1))),\
if ( $(call race_run,$(race_test_$(1)),$(run),$(RACES_DIR)/$(1)/,$(RACES_DIR)/$(1)/$(run).log,$(1)) ) \
    > $(RACES_DIR)/$(1)/$(run).verdict; then \
  echo "races-bad: $(1) passed $(run)"; failed=1; \
elif ! grep -q '^$(race_reason_$(1))' $(RACES_DIR)/$(1)/$(run).log; then \
  echo "races-bad: $(1) failed $(run) for another reason"; grep '^$(race_label_$(race_test_$(1))) FAIL ' $(RACES_DIR)/$(1)/$(run).log; failed=1; \
else \
  head -n 1 $(RACES_DIR)/$(1)/$(run).verdict; \
  grep -m 1 '^$(race_reason_$(1))' $(RACES_DIR)/$(1)/$(run).log; \
fi;,\
( $(call race_run,$(race_test_$(1)),$(run),$(RACES_DIR)/$(1)/,$(RACES_DIR)/$(1)/$(run).log,$(1)) ) || failed=1;))
endef

races races-bad: THREADS := $(RACES_THREADS)

races: $(RACES_RTL) $(foreach test,$(RACE_TESTS),$(race_sources_$(test))) $(RACES_INCLUDES)
	@mkdir -p $(RACES_DIR)/design
	@failed=0; \
	$(foreach test,$(RACE_TESTS),$(foreach run,$(race_runs_$(test)),\
	( $(call race_run,$(test),$(run),$(RACES_RTL_DIR),$(RACES_DIR)/design/$(test).$(run).log,$(or $(RACES_RTL_DIR),design)) ) \
	  || failed=1;)) \
	test $$failed = 0 && echo "races: every run passed"

races-bad: $(RACES_RTL) $(foreach test,$(RACE_TESTS),$(race_sources_$(test))) $(RACES_INCLUDES) \
    $(foreach case,$(RACE_BAD_CASES),$(call race_patch,$(case)))
	@failed=0; \
	$(foreach case,$(RACE_BAD_CASES),$(call race_bad_case,$(case))) \
	test $$failed = 0 && echo "races-bad: every bad case failed its runs for its reason and passed the others"

.PHONY: races races-bad
