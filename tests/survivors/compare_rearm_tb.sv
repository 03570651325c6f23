module compare_rearm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mac_pkg::*;

  localparam string LABEL = "COMPARE_REARM";
  localparam int DEPTH = 8;
  localparam int OPERAND_SEED = 11;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int QUIET_CYCLES = 2000;

  // The first compare injection must land on row 21 of the first pass-two train, and the
  // re-arming write four cycles after the arming one. A second injection of the first arm, on
  // row 23, would report in the cycle after the re-arm, and no row of the train is left to
  // take the re-arm.
  localparam int INJECT_ROW = 21;
  localparam int ARM_LEAD = 2;              // cycles from the arming write to the injection
  localparam int REARM_DELAY = 4;           // cycles from the arming write to the re-arming one

  // CLOCKS
  // pclk runs ten times faster than clk, far above the interface's 100 MHz, because two
  // writes must reach the core four clk cycles apart. Its edges keep 13 ps clear of clk's,
  // so every access takes the same number of clk cycles.
  localparam bit      RESETS_START_HIGH = 1'b0;
  localparam realtime PCLK_PHASE = 0.013;
  localparam realtime PCLK_HALF_PERIOD = 0.05;

  // RUN
  bit    rearm;
  string run;
  int    failures;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    rearm = $test$plusargs("rearm");
    run = rearm ? "rearm" : "single";
    failures = 0;
  end

`define ENGINE_HARNESS_ONE_TILE
`include "engine_harness.svh"

  // INTERNAL MONITOR
  // Used to time the writes against the compare train and to report where each injection
  // landed. The verdict is taken at the ports and from the registers.
  int train_start = -1;
  int compare_rows = 0;
  int write_cycles [$];
  int inject_rows [$];
  int inject_cycles [$];

  always @(posedge clk) begin
    if (dut.u_check_scheduler.judge_compare) begin
      if (train_start < 0)
        train_start = cycle;
      compare_rows++;
    end
    if (dut.u_comparator.inject) begin
      inject_rows.push_back(int'(dut.u_check_scheduler.train_row));
      inject_cycles.push_back(cycle);
    end
    if (dut.access && dut.access_write)
      write_cycles.push_back(cycle);
  end

  // Starts a write 0.2 ns after the clk edge that ends cycle start_cycle. At that edge the
  // counter still reads start_cycle, since it moves on in the same edge.
  task automatic write_at(input int start_cycle, input logic [11:0] address, input logic [31:0] data);
    do @(posedge clk); while (cycle < start_cycle);
    #0.2;
    apb_write(address, data);
  endtask

  // SEQUENCE
  initial begin
    int latency;
    int arm_cycle;
    int rearm_cycle;
    int start;

    release_resets();
    repeat (4) @(posedge clk);

    // The DEPTH write measures how many cycles a write takes to reach the core.
    start = cycle + 1;
    write_at(start, DEPTH_ADDRESS, DEPTH);
    latency = write_cycles[0] - start;
    $display("COMPARE_REARM write latency %0d cycles", latency);
    apb_write(CONTROL_ADDRESS, 32'h1);

    // ARM AND RE-ARM
    while (train_start < 0) @(posedge clk);
    start = train_start + INJECT_ROW - ARM_LEAD - latency;
    write_at(start, INJECT_ADDRESS, 32'h1);

    // The re-arming write starts as soon as the arming one returns. The request passes three
    // synchronizer flops, so a start at the next clk edge would reach the core a cycle too late.
    if (rearm)
      apb_write(INJECT_ADDRESS, 32'h1);
    repeat (4) @(posedge clk);

    arm_cycle = write_cycles[2];
    if (arm_cycle != train_start + INJECT_ROW - ARM_LEAD)
      fail($sformatf("arming write in cycle %0d, row 0 of the train in %0d", arm_cycle, train_start));
    if (rearm) begin
      rearm_cycle = write_cycles[3];
      if (rearm_cycle != arm_cycle + REARM_DELAY)
        fail($sformatf("re-arming write in cycle %0d, %0d after the arming one", rearm_cycle, rearm_cycle - arm_cycle));
    end

    // OUTCOME
    while (!fault && sink_beat < BEATS) @(posedge clk);
    repeat (QUIET_CYCLES) @(posedge clk);

    if (inject_rows.size() == 0 || inject_rows[0] != INJECT_ROW || inject_cycles[0] != train_start + INJECT_ROW)
      fail("the first injection missed row 21 of the first train");
    foreach (inject_rows[index])
      $display("COMPARE_REARM injection in cycle %0d, row %0d", inject_cycles[index], inject_rows[index]);

    // The re-armed injection falls on the retry, which mismatches too, so the tile is dropped.
    check_retried_tile(rearm, "the re-armed injection was lost, the retry passed and fault never rose");
    expect_register("INJECT", INJECT_ADDRESS, 32'h0);

    $display("COMPARE_REARM %0d beats delivered, %0d wrong, %0d op_replay pulses, %0d compare rows",
             delivered_beats, wrong_beats, replays, compare_rows);
    finish_run();
  end

endmodule