# SCAN SHIFT
# Each level's final netlists are copied, their chains traced into a table, and every chain shifted in
# the four-state simulator with the kit's cell models. A level passes only when the trace has no fault
# and every scan output repeats its input after the traced length, with the traced polarity and no
# unknown once the chain has flushed. The check reads what is built and never builds it.
SHIFT_DIR     ?= $(BUILD)/scan_shift
SHIFT_THREADS := 4
SHIFT_TIMEOUT := 600
SHIFT_MARGIN  := 1024
SHIFT_LEVELS  := mac_tile mac_engine
SHIFT_CHECKER := tests/scan_shift/scan_shift_checker.sv
SHIFT_CELLS    = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

shift_bench_mac_tile     := tests/scan_shift/scan_shift_tile_tb.sv
shift_bench_mac_engine   := tests/scan_shift/scan_shift_engine_tb.sv
shift_top_mac_tile       := scan_shift_tile_tb
shift_top_mac_engine     := scan_shift_engine_tb
shift_chains_mac_tile    := 4
shift_chains_mac_engine  := 21
shift_netlists_mac_tile  := mac_tile
shift_netlists_mac_engine := mac_engine mac_tile
shift_models_mac_tile    :=
shift_models_mac_engine  := sim/fakeram7_64x256.sv

# $(1) folder of the copies. The flops that a reset pin clears asynchronously are the only ones
# the specification keeps off the chains.
shift_trace_mac_tile   = --top mac_tile --setup flow/mac_tile/setup.tcl
shift_trace_mac_engine = --top mac_engine --setup flow/mac_engine/setup.tcl \
  --block $(1)/mac_tile.v=flow/mac_tile/setup.tcl --unscanned 'reset_synchronizer\.(g_asynchronous\.|g_output_copy\.output_)stages' \
  --not-last 'synchronizer\.first_stage'

# The kit ships models of its RVT cells alone. The LVT and SLVT cells have the same functions,
# so their models are copies of those under their own names, made here at run time.
$(SHIFT_DIR)/cells.stamp: $(SHIFT_CELLS)
	@test -n "$(filter %.v,$(wildcard $(SHIFT_CELLS)))" || { echo "scan-shift: no cell models in $(PLATFORM_DIR)/verilog/stdcell: FAIL"; exit 1; }
	@rm -rf $(SHIFT_DIR)/cells
	@mkdir -p $(SHIFT_DIR)/cells
	@for file in $(SHIFT_CELLS); do \
	  for flavour in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(SHIFT_DIR)/cells/$$(basename $$file .v)_$$flavour.v; \
	  done; done
	@touch $@

# $(1) level, $(2) folder. The final netlists are copied, so that a rebuild while the run goes
# cannot mix two layouts. The top's netlist comes from TOP_BUILD when that names another build.
shift_top_source = $(if $(filter-out $(BUILD)/mac_engine,$(TOP_BUILD)), test $$netlist != mac_engine || source=$(TOP_BUILD)/final/mac_engine.v;)

define shift_copy
for netlist in $(shift_netlists_$(1)); do \
  source=$(BUILD)/$$netlist/final/$$netlist.v;$(shift_top_source) \
  test -f $$source || { echo "scan-shift $(1): $$source is missing: FAIL"; exit 1; }; \
  cp $$source $(2)/ && cmp -s $$source $(2)/$$netlist.v \
    || { echo "scan-shift $(1): $$source changed while it was copied: FAIL"; exit 1; }; \
done
endef

# $(1) level, $(2) folder that holds the netlists. Prints the trace, each chain's verdict and the
# level's verdict last. The simulation runs even when the trace has faults, and the judge fails them.
define shift_run
rm -f $(2)/chains.txt; \
trace=0; python3 scripts/scan_chains.py trace $(2)/$(1).v $(call shift_trace_$(1),$(2)) \
  --table $(2)/chains.txt > $(2)/trace.log 2>&1 || trace=$$?; \
cat $(2)/trace.log; \
start=$$(date +%s.%N); \
status=0; timeout $(SHIFT_TIMEOUT) $(SIM_RUN) $(SIM_TOP_OPTION) $(shift_top_$(1)) $(SIM_NETLIST_OPTIONS) \
  $(SHIFT_CHECKER) $(shift_bench_$(1)) $(SHIFT_DIR)/cells/*.v $(shift_models_$(1)) \
  $(foreach netlist,$(shift_netlists_$(1)),$(2)/$(netlist).v) \
  +chains=$(2)/chains.txt +margin=$(SHIFT_MARGIN) > $(2)/shift.log 2>&1 || status=$$?; \
printf 'scan-shift $(1): simulation %.1f s, exit %s\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$status; \
python3 scripts/scan_chains.py judge $(2)/shift.log --table $(2)/chains.txt --level $(1) \
  --chains $(shift_chains_$(1)) --status $$status --trace-status $$trace
endef

$(addprefix scan-shift-,$(SHIFT_LEVELS)): THREADS := $(SHIFT_THREADS)
$(addprefix scan-shift-,$(SHIFT_LEVELS)): scan-shift-%: $(SHIFT_DIR)/cells.stamp
	@rm -rf $(SHIFT_DIR)/$*
	@mkdir -p $(SHIFT_DIR)/$*
	@$(call shift_copy,$*,$(SHIFT_DIR)/$*)
	@$(call shift_run,$*,$(SHIFT_DIR)/$*) | tee $(SHIFT_DIR)/$*.log

# Both levels run, whatever the first gave.
scan-shift:
	@failed=0; \
	for level in $(SHIFT_LEVELS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-$$level || failed=1; done; \
	test $$failed = 0

# BAD INPUTS
# Copies of the tile's netlist, each with one defect, must fail for the reason given:
#   skip-stage      a flop's scan input moved to skip the flop before it, which the trace finds
#   gate-test-low   the root clock gate's test enable tied low, which only the shift finds, since
#                   the flops never clock and their unknowns never flush
SHIFT_DEFECTS := skip-stage gate-test-low
shift_reason_skip-stage    := ^FAULT: chain [0-9]* forks at net
shift_reason_gate-test-low := ^scan-shift mac_tile chain [0-9]*: .* [1-9][0-9]* unknown.*: FAIL

scan-shift-bad: THREADS := $(SHIFT_THREADS)
scan-shift-bad: $(SHIFT_DIR)/cells.stamp
	@failed=0; \
	for defect in $(SHIFT_DEFECTS); do \
	  folder=$(SHIFT_DIR)/bad_$$defect; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  ( $(call shift_copy,mac_tile,$$folder) ) || { failed=1; continue; }; \
	  python3 tests/cases/scan_shift_defect.py $$folder/mac_tile.v $$folder/mac_tile.v --defect $$defect || { failed=1; continue; }; \
	  if ( $(call shift_run,mac_tile,$$folder) ) > $$folder.log 2>&1; then \
	    echo "scan-shift: passed the $$defect netlist"; failed=1; continue; fi; \
	  case $$defect in \
	    skip-stage) reason='$(shift_reason_skip-stage)' ;; \
	    gate-test-low) reason='$(shift_reason_gate-test-low)' ;; \
	  esac; \
	  grep -m 1 -e "$$reason" $$folder.log || { echo "scan-shift: failed the $$defect netlist for another reason"; failed=1; continue; }; \
	  tail -n 1 $$folder.log; \
	  echo "scan-shift: failed on the $$defect netlist, as it must"; \
	done; \
	test $$failed = 0

.PHONY: scan-shift scan-shift-bad $(addprefix scan-shift-,$(SHIFT_LEVELS))
