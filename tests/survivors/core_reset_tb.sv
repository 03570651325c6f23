module core_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mac_pkg::*;

  localparam string LABEL = "CORE_RESET";
  localparam int MAX_DEPTH = 64;
  localparam int TILES = 4;
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam bit      RESETS_START_HIGH = 1'b1;
  localparam realtime PCLK_PHASE = 0.013;
  localparam realtime PCLK_HALF_PERIOD = 5.0;

  // RUN
  // Each run sets the depth and the cycles from a train's start to the reset that cuts it.
  string run;
  int    depth;
  int    cut_delay;
  int    failures;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("run=%s", run))
      run = "cuts";
    if (!$value$plusargs("depth=%d", depth))
      depth = 24;
    if (!$value$plusargs("cut_delay=%d", cut_delay))
      cut_delay = 4;
    failures = 0;
    if (depth < 1 || depth > MAX_DEPTH)
      fail($sformatf("depth %0d outside 1 to %0d", depth, MAX_DEPTH));
  end

`include "engine_harness.svh"

  // OPERANDS
  logic signed [OPERAND_WIDTH-1:0] a_matrix [TILES][SIDE][MAX_DEPTH];   // A[i][k]
  logic signed [OPERAND_WIDTH-1:0] b_matrix [TILES][MAX_DEPTH][SIDE];   // B[k][j]
  logic [ACCUMULATOR_WIDTH-1:0]    c_matrix [TILES][SIDE][SIDE];

  initial begin
    #0;
    void'($urandom(23));
    for (int tile = 0; tile < TILES; tile++) begin
      for (int k = 0; k < depth; k++)
        for (int index = 0; index < SIDE; index++) begin
          a_matrix[tile][index][k] = OPERAND_WIDTH'($urandom);
          b_matrix[tile][k][index] = OPERAND_WIDTH'($urandom);
        end
      for (int row = 0; row < SIDE; row++)
        for (int column = 0; column < SIDE; column++) begin
          int sum;
          sum = 0;
          for (int k = 0; k < depth; k++)
            sum += int'(a_matrix[tile][row][k]) * int'(b_matrix[tile][k][column]);
          c_matrix[tile][row][column] = sum;
        end
    end
  end

  // SOURCE
  // The source holds one tile at a time. op_replay rewinds both streams to its first beat,
  // which is also where the engine restarts after a core reset.
  int  tile = 0;
  int  a_beat = 0;
  int  b_beat = 0;
  bit  offering = 1'b0;

  assign opa_valid = offering && a_beat < depth;
  assign opb_valid = offering && b_beat < depth;

  always_comb begin
    opa_data = '0;
    opb_data = '0;
    for (int lane = 0; lane < SIDE; lane++) begin
      if (a_beat < depth)
        opa_data[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = a_matrix[tile][lane][a_beat];
      if (b_beat < depth)
        opb_data[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = b_matrix[tile][b_beat][lane];
    end
  end

  always @(posedge clk) begin
    if (op_replay) begin
      a_beat <= 0;
      b_beat <= 0;
    end else begin
      if (opa_valid && opa_ready)
        a_beat <= a_beat + 1;
      if (opb_valid && opb_ready)
        b_beat <= b_beat + 1;
    end
  end

  // SINK
  // A tile cut by a core reset is dropped, so the count starts again at the next res_first.
  int sink_beat = 0;
  int delivered_tiles = 0;
  int wrong_beats = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sink_beat <= 0;
    end else if (res_valid && res_ready) begin
      logic [255:0] expected;
      int row;
      int first_column;

      row = sink_beat / 3;
      first_column = 8 * (sink_beat % 3);
      expected = '0;
      if (sink_beat < BEATS)
        for (int index = 0; index < 8; index++)
          expected[32*index +: 32] = c_matrix[tile][row][first_column + index];
      if (sink_beat >= BEATS || res_data !== expected || res_first !== (sink_beat == 0)
          || res_last !== (sink_beat == BEATS - 1)) begin
        if (wrong_beats < 4)
          fail($sformatf("tile %0d beat %0d wrong at %t", tile, sink_beat, $realtime));
        wrong_beats++;
      end
      if (sink_beat == BEATS - 1) begin
        delivered_tiles++;
        sink_beat <= 0;
      end else begin
        sink_beat <= sink_beat + 1;
      end
    end
  end

  bit released = 1'b0;
  bit fault_seen = 1'b0;

  always @(posedge clk)
    if (released && fault && !fault_seen) begin
      fault_seen = 1'b1;
      fail($sformatf("fault rose at %t", $realtime));
    end

  // CORE RESET
  // rst_n falls 0.2 ns after a rising edge and is low for the minimum of four cycles.
  task automatic core_reset(input string cause);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    offering = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    $display("CORE_RESET core reset %s, released in cycle %0d", cause, cycle);
  endtask

  // Starts the engine on the source's tile, as after every core reset.
  task automatic start_engine();
    apb_write(DEPTH_ADDRESS, depth);
    apb_write(CONTROL_ADDRESS, 32'h1);
    offering = 1'b1;
  endtask

  task automatic deliver(input int next_tile);
    int delivered;
    delivered = delivered_tiles;
    while (delivered_tiles == delivered) @(posedge clk);
    $display("CORE_RESET tile %0d delivered in cycle %0d", tile, cycle);
    offering = 1'b0;
    @(posedge clk);
    if (next_tile < TILES) begin
      tile = next_tile;
      a_beat = 0;
      b_beat = 0;
      offering = 1'b1;
    end
  endtask

  // INTERNAL MONITOR
  // Used only to time the resets against the trains and to show what each open mutant changes
  // inside. The verdict is taken at the ports and from the registers.
  localparam int WATCHED_ROW = 13;
  localparam int WATCHED_COLUMN = 19;

  int   edges_since_load = -1;
  int   watched_takes = 0;
  int   odd_takes = 0;
  int   take_edges [int];               // takes by edges since the load
  int   hold_changes = 0;               // of hold[1] at an edge without finish
  logic hold_bit_before = 1'b0;
  logic finish_before = 1'b1;

  // PE (13, 19), PE (1, 1) of tile (2, 3), on its own gated clock.
  always @(posedge dut.u_tile_2_3.gated_clock) begin
    if (edges_since_load >= 0)
      edges_since_load++;
    if (!finish_before && dut.u_tile_2_3.g_row[1].g_column[1].pe.hold[1] !== hold_bit_before)
      hold_changes++;
    hold_bit_before = dut.u_tile_2_3.g_row[1].g_column[1].pe.hold[1];
    finish_before = dut.u_tile_2_3.g_row[1].g_column[1].pe.finish;
    if (dut.u_tile_2_3.g_row[1].g_column[1].pe.take && !dut.u_south_capture.check_flushing) begin
      watched_takes++;
      take_edges[edges_since_load]++;
      if (edges_since_load % 2 == 1)
        odd_takes++;
    end
    if (dut.u_tile_2_3.g_row[1].g_column[1].pe.finish)
      edges_since_load = 0;
  end

  // North valid bits after the first edge of a core reset, and the south capture's lane 0.
  int  stale_north_cycles = 0;
  int  lane_zero_slots = 0;
  int  empty_lane_zero = 0;

  logic core_reset_before = 1'b0;

  always @(posedge clk) begin
    if (core_reset_before && dut.core_reset && dut.north_valid != '0)
      stale_north_cycles++;
    core_reset_before <= dut.core_reset;
    if (dut.u_south_capture.slot_present[0]) begin
      lane_zero_slots++;
      if (!dut.u_south_capture.slot_occupied[0])
        empty_lane_zero++;
    end
  end

  // Column 0 PEs with a pass-one result still pending at the end of a flush.
  logic [SIDE-1:0] column_zero_pending;
  logic [SIDE-1:0] column_zero_pass;

  for (genvar row = 0; row < PE_SIDE; row++) begin : g_column_zero
    assign column_zero_pending[row] = dut.u_tile_0_0.g_row[row].g_column[0].pe.pending;
    assign column_zero_pending[row + PE_SIDE] = dut.u_tile_1_0.g_row[row].g_column[0].pe.pending;
    assign column_zero_pending[row + 2*PE_SIDE] = dut.u_tile_2_0.g_row[row].g_column[0].pe.pending;
    assign column_zero_pending[row + 3*PE_SIDE] = dut.u_tile_3_0.g_row[row].g_column[0].pe.pending;
    assign column_zero_pass[row] = dut.u_tile_0_0.g_row[row].g_column[0].pe.hold_pass;
    assign column_zero_pass[row + PE_SIDE] = dut.u_tile_1_0.g_row[row].g_column[0].pe.hold_pass;
    assign column_zero_pass[row + 2*PE_SIDE] = dut.u_tile_2_0.g_row[row].g_column[0].pe.hold_pass;
    assign column_zero_pass[row + 3*PE_SIDE] = dut.u_tile_3_0.g_row[row].g_column[0].pe.hold_pass;
  end

  logic flushing_before = 1'b0;

  always @(posedge clk) begin
    if (flushing_before && !dut.flushing)
      $display("CORE_RESET flush over in cycle %0d: %0d of 24 column 0 PEs with a pass-one result pending",
               cycle, $countones(column_zero_pending & ~column_zero_pass));
    flushing_before <= dut.flushing;
  end

  // SEQUENCE
  initial begin
    // Both resets fall after time 0, so that their asynchronous clears see an edge from any start state.
    // The core reset is as short as allowed, so that state it does not clear can outlast it.
    #0.1;
    presetn = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    released = 1'b1;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;

    // Tile 0 runs through.
    start_engine();
    deliver(1);

    // Tile 1 is cut while its pass-one beats stream, then restarted.
    while (a_beat < (depth + 1) / 2) @(posedge clk);
    core_reset($sformatf("after %0d beats of pass one", a_beat));
    start_engine();
    deliver(2);

    // Tile 2 is cut after its pass-one train has started, with most results still pending.
    @(posedge dut.u_train_injection.start_south);
    repeat (cut_delay) @(posedge clk);
    core_reset("on the pass-one train");
    start_engine();
    deliver(3);

    // Tile 3 is cut on its pass-two train.
    @(posedge dut.u_train_injection.start_east);
    repeat (cut_delay) @(posedge clk);
    core_reset("on the pass-two train");
    start_engine();
    deliver(TILES);

    repeat (100) @(posedge clk);
    expect_register("FAULT", FAULT_ADDRESS, 32'h0);
    expect_register("TILE_COUNT", TILE_COUNT_ADDRESS, 32'h1);
    expect_register("RETRY_COUNT", RETRY_COUNT_ADDRESS, 32'h0);
    if (wrong_beats != 0)
      fail($sformatf("%0d wrong result beats", wrong_beats));

    $display("CORE_RESET %0d tiles delivered", delivered_tiles);
    $display("CORE_RESET north valid line: set after the first reset edge in %0d cycles", stale_north_cycles);
    $display("CORE_RESET PE (%0d, %0d): %0d takes, %0d after an odd number of edges, %0d changes of %s",
             WATCHED_ROW, WATCHED_COLUMN, watched_takes, odd_takes, hold_changes, "hold[1] without finish");
    foreach (take_edges[edges])
      $display("CORE_RESET PE (%0d, %0d): %0d takes %0d edges after the load", WATCHED_ROW, WATCHED_COLUMN,
               take_edges[edges], edges);
    $display("CORE_RESET south capture: %0d slots in lane 0, %0d of them empty", lane_zero_slots, empty_lane_zero);
    finish_run();
  end

endmodule