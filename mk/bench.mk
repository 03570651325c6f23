# TESTBENCH
BENCH_DIR     := $(BUILD)/bench
BENCH_THREADS := 4
BENCH_PERIOD  := 1.0
BENCH_TOP     := mac_engine_tb
BENCH_RTL     := rtl/mac_pkg.sv $(filter-out rtl/mac_pkg.sv,$(sort $(wildcard rtl/*.sv))) sim/fakeram7_64x256.sv
BENCH_SOURCES := tb/mac_engine_tb_pkg.sv tb/mac_engine_tb.sv
BENCH_DATA    := tests/cases/model_vectors.hex
BENCH_BINARY  := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
BENCH_RUNS    := workload depths random1 random2 backpressure retry_fault inject core_reset apb_reset both_resets \
                 model_vectors retry_limit

# The root clock gates instantiate the kit's integrated clock gate cell.
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

bench_args_workload      := +test=workload
bench_args_depths        := +test=depths
bench_args_random1       := +test=random +seed=1
bench_args_random2       := +test=random +seed=2
bench_args_backpressure  := +test=backpressure
bench_args_retry_fault   := +test=retry_fault
bench_args_inject        := +test=inject
bench_args_core_reset    := +test=core_reset
bench_args_apb_reset     := +test=apb_reset
bench_args_both_resets   := +test=both_resets
bench_args_model_vectors := +test=model_vectors
bench_args_retry_limit   := +test=retry_limit

# A run passes when its last line, ahead of the simulator's own closing report, is BENCH PASS.
define bench_verdict
last=$$(grep -v -e '^- ' -e '^$$' $(1) | tail -n 1 || true); \
printf '%-14s %8.2f s  %s\n' $(2) $(3) "$$last"; \
grep '^FIGURE' $(1) || true; \
test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(1)
endef

# VERILATOR
$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/verilator $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1

bench: $(addprefix bench-,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY) $(BENCH_DATA)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) $(bench_args_$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$*.log 2>&1 || true; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	$(call bench_verdict,$(BENCH_DIR)/logs/$*.log,$*,$$seconds)

# FOUR-STATE SIMULATOR
# SIM_RUN comes from the tools include and compiles and runs in one call.
bench-four-state: THREADS := $(BENCH_THREADS)
bench-four-state: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_DATA)
	@mkdir -p $(BENCH_DIR)/four_state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in \
	    random1) args="+test=random +seed=1" ;; \
	    random2) args="+test=random +seed=2" ;; \
	    *) args="+test=$$run" ;; \
	  esac; \
	  log=$(BENCH_DIR)/four_state/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_RUN) --top-module $(BENCH_TOP) --timescale 1ns/1ps $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES) \
	    $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  ( $(call bench_verdict,$$log,$$run,$$seconds) ) || failed=1; \
	done; \
	test $$failed = 0

.PHONY: bench bench-four-state $(addprefix bench-,$(BENCH_RUNS))
