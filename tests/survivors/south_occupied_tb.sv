module south_occupied_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mac_pkg::*;

  localparam string LABEL = "SOUTH_OCCUPIED";
  localparam int DEPTH = 8;
  localparam int OPERAND_SEED = 5;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int QUIET_CYCLES = 1000;
  localparam int INJECT_SLOT = 9;           // slot of the pass-one train that loses its tag

  localparam bit      RESETS_START_HIGH = 1'b0;
  localparam realtime PCLK_PHASE = 3.3;
  localparam realtime PCLK_HALF_PERIOD = 5.0;

  // RUN
  // The once run clears the tag on the first pass-one train, the twice run on its retry too.
  string run;
  int    injections;
  int    failures;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("injections=%d", injections))
      injections = 1;
    run = injections == 2 ? "twice" : "once";
    failures = 0;
    if (injections < 1 || injections > 2)
      fail($sformatf("%0d injections asked for, 1 or 2 allowed", injections));
  end

`define ENGINE_HARNESS_ONE_TILE
`include "engine_harness.svh"

  // LOST TAG
  // The occupied tag is cleared in the drain register of PE (23, 0), the last PE of lane 0, while
  // it holds the slot, as an upset would clear it. The force is released before the next rising
  // edge, so the register keeps the cleared tag only until it loads the following slot.
  localparam realtime RELEASE_DELAY = 0.4;  // after the falling edge

  int south_trains = 0;                     // pass-one trains seen by the capture in lane 0
  int train_slot = 0;
  int injected = 0;
  int landed = 0;
  int landed_cycles [$];
  int error_rows = 0;
  bit injecting = 1'b0;
  logic [DRAIN_WIDTH-1:0] upset_slot;

  always @(negedge clk) begin
    if (dut.u_south_capture.slot_present[0]) begin
      if (train_slot == INJECT_SLOT && south_trains < injections) begin
        upset_slot = dut.u_tile_3_0.g_row[5].g_column[0].pe.drain;
        if (!upset_slot[DRAIN_OCCUPIED])
          fail($sformatf("slot %0d of south train %0d is empty before the injection", train_slot, south_trains));
        upset_slot[DRAIN_OCCUPIED] = 1'b0;
        force dut.u_tile_3_0.g_row[5].g_column[0].pe.drain = upset_slot;
        injecting = 1'b1;
        injected++;
      end
      train_slot++;
    end else if (train_slot != 0) begin
      south_trains++;
      train_slot = 0;
    end

    if (injecting) begin
      #(RELEASE_DELAY);
      release dut.u_tile_3_0.g_row[5].g_column[0].pe.drain;
    end
  end

  // The capture must see the slot present and not occupied at the edge that registers it.
  always @(posedge clk) begin
    if (injecting) begin
      if (dut.u_south_capture.slot_present[0] && !dut.u_south_capture.slot_occupied[0]) begin
        landed++;
        landed_cycles.push_back(cycle);
      end
      injecting = 1'b0;
    end
    if (dut.u_south_capture.row_error)
      error_rows++;
  end

  // SEQUENCE
  initial begin
    release_resets();

    apb_write(DEPTH_ADDRESS, DEPTH);
    apb_write(CONTROL_ADDRESS, 32'h1);

    while (!fault && sink_beat < BEATS) @(posedge clk);
    repeat (QUIET_CYCLES) @(posedge clk);

    // INJECTIONS
    foreach (landed_cycles[index])
      $display("SOUTH_OCCUPIED lane 0 slot %0d present and not occupied at the capture in cycle %0d",
               INJECT_SLOT, landed_cycles[index]);
    if (injected != injections)
      fail($sformatf("%0d of %0d pass-one trains reached slot %0d", injected, injections, INJECT_SLOT));
    if (landed != injected)
      fail($sformatf("%0d of %0d injections reached the capture", landed, injected));

    // OUTCOME
    // One lost tag makes the tile retry, and a second one on the retry drops it with fault.
    check_retried_tile(injections == 2, "the tile was not dropped and fault never rose");
    if (error_rows != landed)
      fail($sformatf("the south capture flagged %0d rows for %0d lost tags", error_rows, landed));

    $display("SOUTH_OCCUPIED %0d pass-one trains, %0d rows flagged by the south capture, %0d beats delivered, %0d wrong, %0d op_replay pulses",
             south_trains, error_rows, delivered_beats, wrong_beats, replays);
    finish_run();
  end

endmodule