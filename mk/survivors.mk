# MUTANT SURVIVORS
# Directed tests that kill survivors of the mutant draws, proofs that others change no output,
# and runs of the open ones. Every mutant is a patch applied to a copy of the RTL.
SURVIVORS_DIR     ?= $(BUILD)/survivors
SURVIVORS_THREADS := 4
SURVIVORS_TIMEOUT := 300
SURVIVORS_RTL      = rtl/mac_pkg.sv $(filter-out rtl/mac_pkg.sv,$(sort $(wildcard rtl/*.sv))) sim/fakeram7_64x256.sv

# DIRECTED TESTS
# Each test names its top, sources, runs with their plusargs and the label of its verdict lines.
SURVIVOR_TESTS := compare_rearm output_reset core_reset south_occupied

# Ports, clocks, APB master and verdict shared by the tests and by the stuck drain test. The
# benches include it by name, and the simulator finds it beside them.
SURVIVORS_HARNESS := tests/survivors/engine_harness.svh

survivor_top_compare_rearm     := compare_rearm_tb
survivor_sources_compare_rearm := tests/survivors/compare_rearm_tb.sv
survivor_label_compare_rearm   := COMPARE_REARM
survivor_runs_compare_rearm    := single rearm
survivor_args_compare_rearm_single :=
survivor_args_compare_rearm_rearm  := +rearm

survivor_top_output_reset     := output_reset_tb
survivor_sources_output_reset := tests/survivors/output_reset_tb.sv
survivor_label_output_reset   := OUTPUT_RESET
survivor_runs_output_reset    := func test
survivor_args_output_reset_func :=
survivor_args_output_reset_test := +test_mode

survivor_top_core_reset     := core_reset_tb
survivor_sources_core_reset := tests/survivors/core_reset_tb.sv
survivor_label_core_reset   := CORE_RESET
survivor_runs_core_reset    := cuts deep single
survivor_args_core_reset_cuts   := +run=cuts +depth=24 +cut_delay=4
survivor_args_core_reset_deep   := +run=deep +depth=64 +cut_delay=12
survivor_args_core_reset_single := +run=single +depth=1 +cut_delay=0

survivor_top_south_occupied     := south_occupied_tb
survivor_sources_south_occupied := tests/survivors/south_occupied_tb.sv
survivor_label_south_occupied   := SOUTH_OCCUPIED
survivor_runs_south_occupied    := once twice
survivor_args_south_occupied_once  := +injections=1
survivor_args_south_occupied_twice := +injections=2

# MUTANTS
# Each mutant names its test, the runs that must fail on it and the line that gives the reason.
# The other runs of the test must still pass on the mutant. A patch outside tests/cases is named.
survivor_patch = $(or $(survivor_patch_$(1)),tests/cases/survivor_$(1).patch)
SURVIVOR_MUTANTS := bad_rearm_cleared r13_18_output_reset_in_test_mode bad_short_flush \
  3_4_south_occupied_stuck bad_south_error_dropped

# A bad case of the compare re-arm test. Mutant 3 of seed 3 with the register file clearing the
# compare arm on every injection report, as before the arm bits carried a generation, so the
# extra injection's clear takes the re-arm.
survivor_test_bad_rearm_cleared   := compare_rearm
survivor_fails_bad_rearm_cleared  := rearm
survivor_reason_bad_rearm_cleared := COMPARE_REARM FAIL rearm: the re-armed injection was lost

# A bad case of the core reset test rather than a mutant of a draw. A flush of 61 cycles lets the
# southbound flush train reach the captures after they start to listen.
survivor_test_bad_short_flush   := core_reset
survivor_fails_bad_short_flush  := cuts deep single
survivor_reason_bad_short_flush := CORE_RESET FAIL [a-z]*: RETRY_COUNT reads 1

# Mutant 18 of release 1.3's draw, of the output copy in the core reset synchronizer.
survivor_test_r13_18_output_reset_in_test_mode   := output_reset
survivor_fails_r13_18_output_reset_in_test_mode  := test
survivor_reason_r13_18_output_reset_in_test_mode := OUTPUT_RESET FAIL test: opa_ready high with rst_n low

survivor_test_3_4_south_occupied_stuck   := south_occupied
survivor_fails_3_4_south_occupied_stuck  := once twice
survivor_reason_3_4_south_occupied_stuck := SOUTH_OCCUPIED FAIL [a-z]*: RETRY_COUNT reads 0

# A bad case of the south occupied test. The check scheduler drops the south capture's error, so
# the capture still flags the row but the verdict never hears of it.
survivor_test_bad_south_error_dropped   := south_occupied
survivor_fails_bad_south_error_dropped  := once twice
survivor_reason_bad_south_error_dropped := SOUTH_OCCUPIED FAIL [a-z]*: RETRY_COUNT reads 0

# OPEN MUTANTS
# Mutants that no test kills. Each names the test that drives what it changes and a line that
# the test's runs must print on its copy at least once, to show what they saw of the mutant.
# Every run must still pass on the copy, so a test that starts to kill one fails here until the
# mutant moves to the list above.
SURVIVOR_OPEN := 3_3_injected_before_held 2_101_flush_south_never 2_8_north_valid_stage_unreset \
  2_20_hold_bit_toggles

# The generation keeps the re-arm, so the extra injection lands only on row 23 of a train that
# already mismatches on row 21.
survivor_test_3_3_injected_before_held  := compare_rearm
survivor_shows_3_3_injected_before_held := COMPARE_REARM injection in cycle [0-9]*, row 23

survivor_test_2_101_flush_south_never  := core_reset
survivor_shows_2_101_flush_south_never := CORE_RESET flush over in cycle [0-9]*: [1-9][0-9]* of 24

survivor_test_2_8_north_valid_stage_unreset  := core_reset
survivor_shows_2_8_north_valid_stage_unreset := CORE_RESET north valid line: set after the first reset edge in [1-9]

survivor_test_2_20_hold_bit_toggles  := core_reset
survivor_shows_2_20_hold_bit_toggles := CORE_RESET PE (13, 19): [1-9][0-9]* takes, 0 after an odd number of edges, [1-9]

# $(1) folder, $(2) patch.
define survivor_copy
rm -rf $(1); mkdir -p $(1); \
cp --parents $(SURVIVORS_RTL) $(1)/; \
patch -p1 --batch --forward --no-backup-if-mismatch --quiet -d $(1) < $(2)
endef

# $(1) test, $(2) run, $(3) folder of a patched copy or empty, $(4) log, $(5) name of the RTL.
# A run passes when the simulator exits 0, the last verdict line is PASSED and no line reports
# a failure.
define survivor_run
start=$$(date +%s.%N); status=0; \
timeout $(SURVIVORS_TIMEOUT) $(SIM_RUN) $(SIM_TOP_OPTION) $(survivor_top_$(1)) --timescale 1ns/1ps \
  $(addprefix $(3),$(SURVIVORS_RTL)) $(BENCH_CELLS) $(survivor_sources_$(1)) $(survivor_args_$(1)_$(2)) \
  > $(4) 2>&1 || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep '^$(survivor_label_$(1)) ' $(4) | tail -n 1 || true); \
if test $$status = 0 && test "$$last" = "$(survivor_label_$(1)) PASSED" && ! grep -q '^$(survivor_label_$(1)) FAIL ' $(4); then \
  printf '%-30s %-16s %-8s %7.2f s  passed\n' $(5) $(1) $(2) $$seconds; \
else \
  printf '%-30s %-16s %-8s %7.2f s  FAILED (exit %s)\n' $(5) $(1) $(2) $$seconds $$status; \
  grep '^$(survivor_label_$(1)) FAIL ' $(4) || tail -n 5 $(4); false; \
fi
endef

# $(1) mutant. The runs it names must fail for its reason, and every other run must pass.
define survivor_mutant
$(call survivor_copy,$(SURVIVORS_DIR)/$(1),$(call survivor_patch,$(1))) || failed=1; \
$(foreach run,$(survivor_runs_$(survivor_test_$(1))),$(if $(filter $(run),$(survivor_fails_$(1))),\
if ( $(call survivor_run,$(survivor_test_$(1)),$(run),$(SURVIVORS_DIR)/$(1)/,$(SURVIVORS_DIR)/$(1)/$(run).log,$(1)) ); then \
  echo "survivors: mutant $(1) passed $(run)"; failed=1; \
elif ! grep -q '^$(survivor_reason_$(1))' $(SURVIVORS_DIR)/$(1)/$(run).log; then \
  echo "survivors: mutant $(1) failed $(run) for another reason"; failed=1; \
fi;,\
( $(call survivor_run,$(survivor_test_$(1)),$(run),$(SURVIVORS_DIR)/$(1)/,$(SURVIVORS_DIR)/$(1)/$(run).log,$(1)) ) || failed=1;))
endef

# $(1) open mutant. Every run must pass, and one of them must print the mutant's line.
define survivor_open
$(call survivor_copy,$(SURVIVORS_DIR)/$(1),$(call survivor_patch,$(1))) || failed=1; \
$(foreach run,$(survivor_runs_$(survivor_test_$(1))),\
( $(call survivor_run,$(survivor_test_$(1)),$(run),$(SURVIVORS_DIR)/$(1)/,$(SURVIVORS_DIR)/$(1)/$(run).log,$(1)) ) \
  || { echo "survivors: open mutant $(1) failed $(run)"; failed=1; };) \
if cat $(foreach run,$(survivor_runs_$(survivor_test_$(1))),$(SURVIVORS_DIR)/$(1)/$(run).log) \
    | grep -q '^$(survivor_shows_$(1))'; then \
  grep -H '^$(survivor_shows_$(1))' $(foreach run,$(survivor_runs_$(survivor_test_$(1))),$(SURVIVORS_DIR)/$(1)/$(run).log) \
    | sed 's|^$(SURVIVORS_DIR)/\(.*\)\.log:$(survivor_label_$(survivor_test_$(1))) |\1: |'; \
else \
  echo "survivors: open mutant $(1) did not show in any run"; failed=1; \
fi;
endef

survivors: THREADS := $(SURVIVORS_THREADS)
survivors: $(SURVIVORS_RTL) $(foreach test,$(SURVIVOR_TESTS),$(survivor_sources_$(test))) $(SURVIVORS_HARNESS) \
    $(foreach mutant,$(SURVIVOR_MUTANTS) $(SURVIVOR_OPEN),$(call survivor_patch,$(mutant)))
	@mkdir -p $(SURVIVORS_DIR)/design
	@failed=0; \
	$(foreach test,$(SURVIVOR_TESTS),$(foreach run,$(survivor_runs_$(test)),\
	( $(call survivor_run,$(test),$(run),,$(SURVIVORS_DIR)/design/$(test).$(run).log,design) ) || failed=1;)) \
	$(foreach mutant,$(SURVIVOR_MUTANTS),$(call survivor_mutant,$(mutant))) \
	$(foreach mutant,$(SURVIVOR_OPEN),$(call survivor_open,$(mutant))) \
	test $$failed = 0 && echo "survivors: every test passed on the design and killed its mutant, and the open mutants showed and passed"

# PROOFS
# Mutant 12 of seed 2 sets the parity select's default arm, which only output word 3 reaches.
# The buffer's other signals are first matched against the design with the SRAMs as shared
# black boxes. The parity select is then proved with the result output's read sequence driving
# it, from all inputs of the pair. The proof must refute a select that sends word 2 to the
# default arm.
PROOFS_DIR   := $(SURVIVORS_DIR)/proofs
PROOF_FILES  := tests/survivors/parity_path.sv tests/survivors/sram_blackbox.sv tests/survivors/parity_select.blacklist
PROOF_SBY    := tests/survivors/parity_select.sby
PROOF_EQUIV  := tests/survivors/parity_buffer.ys
PROOF_TIMEOUT := 900

# $(1) case, $(2) patch. The design and the patched copy side by side.
define proof_case
rm -rf $(PROOFS_DIR)/$(1); mkdir -p $(PROOFS_DIR)/$(1)/design; \
cp --parents $(SURVIVORS_RTL) $(PROOF_FILES) $(PROOFS_DIR)/$(1)/design/; \
$(call survivor_copy,$(PROOFS_DIR)/$(1)/mutant,$(2)); \
cp --parents $(PROOF_FILES) $(PROOFS_DIR)/$(1)/mutant/
endef

# $(1) case. Prints the verdict line of the proof and its time.
define proof_run
start=$$(date +%s); status=0; \
timeout $(PROOF_TIMEOUT) sby -f -d $(PROOFS_DIR)/$(1)/proof $(PROOF_SBY) > $(PROOFS_DIR)/$(1)/proof.log 2>&1 || status=$$?; \
echo "$(1): $$(grep -o 'DONE (.*' $(PROOFS_DIR)/$(1)/proof.log || echo "no verdict, exit $$status"), $$(( $$(date +%s) - start )) s"; \
test $$status = 0 && grep -q 'DONE (PASS, rc=0)' $(PROOFS_DIR)/$(1)/proof.log
endef

survivors-proofs: $(SURVIVORS_RTL) $(PROOF_FILES) $(PROOF_SBY) $(PROOF_EQUIV) \
    tests/cases/survivor_2_12_parity_default.patch tests/cases/survivor_bad_parity_word_two.patch
	@$(call proof_case,2_12_parity_default,tests/cases/survivor_2_12_parity_default.patch)
	@cd $(PROOFS_DIR)/2_12_parity_default && yosys -q -l equiv.log -s $(CURDIR)/$(PROOF_EQUIV) > /dev/null 2>&1 \
	  || { tail -n 5 $(PROOFS_DIR)/2_12_parity_default/equiv.log; echo "survivors-proofs: the buffer differs outside the parity select"; exit 1; }
	@grep 'Of those cells' $(PROOFS_DIR)/2_12_parity_default/equiv.log | sed 's/^ */2_12_parity_default: buffer outside the select: /'
	@$(call proof_run,2_12_parity_default) || { echo "survivors-proofs: the parity select was not proved"; exit 1; }
	@$(call proof_case,bad_parity_word_two,tests/cases/survivor_bad_parity_word_two.patch)
	@if ( $(call proof_run,bad_parity_word_two) ); then echo "survivors-proofs: the proof passed a select that drops word 2"; exit 1; fi; \
	grep -q 'DONE (FAIL, rc=2)' $(PROOFS_DIR)/bad_parity_word_two/proof.log && \
	  grep -q 'failed assertion miter\.' $(PROOFS_DIR)/bad_parity_word_two/proof.log \
	  || { echo "survivors-proofs: the bad case failed for another reason"; exit 1; }
	@echo "survivors-proofs: mutant 12 of seed 2 proved equal, and the bad case refuted"

.PHONY: survivors survivors-proofs
