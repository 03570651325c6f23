# STUCK DRAIN BIT
STUCK_DIR      := $(BUILD)/stuck_drain
STUCK_THREADS  := 3
STUCK_TOP      := stuck_drain_tb
STUCK_RTL       = rtl/mac_pkg.sv $(filter-out rtl/mac_pkg.sv,$(sort $(wildcard rtl/*.sv))) sim/fakeram7_64x256.sv
STUCK_SOURCES  := tests/stuck_drain/stuck_drain_tb.sv
STUCK_HARNESS  := tests/survivors/engine_harness.svh
STUCK_PATCH    := tests/cases/stuck_drain_no_inversion.patch
STUCK_RUNS     := control stuck
STUCK_TIMEOUT  := 60
STUCK_BAD_COPY := $(STUCK_DIR)/no_inversion

# $(1) binary folder, $(2) sources, $(3) label. The cell model is the one the top-level bench uses.
define stuck_build
	@mkdir -p $(1)
	@start=$$(date +%s.%N); \
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(STUCK_THREADS) --top-module $(STUCK_TOP) \
	  -I$(dir $(STUCK_HARNESS)) -Mdir $(1) $(2) $(BENCH_CELLS) $(STUCK_SOURCES) > $(1)/verilator.log 2>&1 \
	  || { tail -n 20 $(1)/verilator.log; exit 1; }; \
	printf '%-24s %8.2f s\n' "build ($(3))" $$(echo "$$(date +%s.%N) - $$start" | bc)
endef

# $(1) binary, $(2) log folder. A run passes when the binary exits cleanly, its last
# STUCK_DRAIN line is PASSED and no line reports a failure. Prints the tally last.
define stuck_runs
mkdir -p $(2); \
passed=0; failed=0; \
for run in $(STUCK_RUNS); do \
  case $$run in stuck) args=+stuck ;; *) args= ;; esac; \
  log=$(2)/$$run.log; \
  start=$$(date +%s.%N); \
  status=0; timeout $(STUCK_TIMEOUT) $(1) $$args > $$log 2>&1 || status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(grep '^STUCK_DRAIN' $$log | tail -n 1 || true); \
  if test $$status = 0 && test "$$last" = "STUCK_DRAIN PASSED" && ! grep -q '^STUCK_DRAIN FAIL ' $$log; then \
    passed=$$((passed + 1)); printf '%-24s %8.2f s  passed\n' $$run $$seconds; \
  else \
    failed=$$((failed + 1)); printf '%-24s %8.2f s  FAILED (exit %s)\n' $$run $$seconds $$status; \
    grep -e '^STUCK_DRAIN FAIL ' -e '^STUCK_DRAIN wrong' $$log || tail -n 5 $$log; \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed = 0
endef

# RTL AS WRITTEN
$(STUCK_DIR)/rtl/V$(STUCK_TOP): $(STUCK_RTL) $(STUCK_SOURCES) $(STUCK_HARNESS)
	$(call stuck_build,$(STUCK_DIR)/rtl,$(STUCK_RTL),rtl)

stuck-drain: $(STUCK_DIR)/rtl/V$(STUCK_TOP)
	@$(call stuck_runs,$<,$(STUCK_DIR)/logs)

# RTL WITHOUT THE PASS-TWO INVERSION
# The copy holds the same files with the patch applied, so the binary differs only by it.
$(STUCK_BAD_COPY)/copied: $(STUCK_RTL) $(STUCK_PATCH)
	@rm -rf $(STUCK_BAD_COPY)/rtl $(STUCK_BAD_COPY)/sim
	@mkdir -p $(STUCK_BAD_COPY)
	@cp --parents $(STUCK_RTL) $(STUCK_BAD_COPY)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(STUCK_BAD_COPY) < $(STUCK_PATCH)
	@touch $@

$(STUCK_BAD_COPY)/build/V$(STUCK_TOP): $(STUCK_BAD_COPY)/copied $(STUCK_SOURCES) $(STUCK_HARNESS)
	$(call stuck_build,$(STUCK_BAD_COPY)/build,$(addprefix $(STUCK_BAD_COPY)/,$(STUCK_RTL)),no inversion)

# The control run must still pass on the copy, so the failure belongs to the stuck bit. The
# stuck run must complete and fail because wrong results were delivered with fault low.
stuck-drain-bad: $(STUCK_BAD_COPY)/build/V$(STUCK_TOP)
	@$(call stuck_runs,$<,$(STUCK_BAD_COPY)/logs) || true
	@logs=$(STUCK_BAD_COPY)/logs; \
	grep -qx 'STUCK_DRAIN PASSED' $$logs/control.log && ! grep -q '^STUCK_DRAIN FAIL ' $$logs/control.log \
	  || { echo "stuck-drain-bad: the control run did not pass on the patched copy"; exit 1; }; \
	grep -qx 'STUCK_DRAIN FAILED' $$logs/stuck.log \
	  || { echo "stuck-drain-bad: the stuck run did not complete with a failure"; exit 1; }; \
	grep -q '^STUCK_DRAIN FAIL stuck: every tile was delivered and fault never rose' $$logs/stuck.log \
	  && grep -q '^STUCK_DRAIN FAIL stuck: [0-9]* wrong result beats' $$logs/stuck.log \
	  || { echo "stuck-drain-bad: the stuck run failed for another reason"; exit 1; }; \
	echo "stuck-drain-bad: the test fails without the inversion, wrong tiles delivered and no fault"

.PHONY: stuck-drain stuck-drain-bad
