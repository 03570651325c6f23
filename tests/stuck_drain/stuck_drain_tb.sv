module stuck_drain_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mac_pkg::*;

  localparam string LABEL = "STUCK_DRAIN";
  localparam int DEPTH = 8;
  localparam int TILES = 4;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int QUIET_CYCLES = 2000;       // watched after the fault for late beats
  localparam int REPORT_LIMIT = 8;

  // The drain register of PE (22, 23), the one both copies of C[0..22][23] pass.
  localparam int STUCK_LANE = 22;           // its east lane at the capture

  localparam bit      RESETS_START_HIGH = 1'b0;
  localparam realtime PCLK_PHASE = 3.3;
  localparam realtime PCLK_HALF_PERIOD = 5.0;

  // RUN
  bit    stuck;
  string run;
  int    failures;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    stuck = $test$plusargs("stuck");
    run = stuck ? "stuck" : "control";
    failures = 0;
  end

`include "engine_harness.svh"

  // STUCK DRAIN BIT
  // The force sits on the register inside the PE, so the PE's own logic, both neighbours
  // and the east capture all see bit 0 at 0.
  initial begin
    if ($test$plusargs("stuck"))
      force dut.u_tile_3_3.g_row[4].g_column[5].pe.drain[0] = 1'b0;
  end

  // The register's output net and the capture's input are watched every cycle, to show that
  // the force holds for the whole run. Present slots with bit 0 high are counted too, since
  // the control run must have some for a stuck-at-0 to act on.
  int bit_high_cycles = 0;
  int present_cycles = 0;
  int present_high_cycles = 0;

  always @(posedge clk) begin
    logic [DRAIN_WIDTH-1:0] slot;
    logic                   high;
    slot = dut.u_tile_3_3.g_row[4].g_column[5].drain;
    high = slot[0] || dut.east_rows[DRAIN_WIDTH*STUCK_LANE];
    if (high)
      bit_high_cycles++;
    if (slot[DRAIN_PRESENT]) begin
      present_cycles++;
      if (high)
        present_high_cycles++;
    end
  end

  // OPERANDS
  logic signed [OPERAND_WIDTH-1:0] a_matrix [TILES][SIDE][DEPTH];   // A[i][k]
  logic signed [OPERAND_WIDTH-1:0] b_matrix [TILES][DEPTH][SIDE];   // B[k][j]
  logic [ACCUMULATOR_WIDTH-1:0]    c_matrix [TILES][SIDE][SIDE];

  // Random operands, with C[r][23] odd exactly for even r. B[0][23] is odd and every other
  // B[k][23] even, so C[r][23] takes the parity of A[r][0].
  initial begin
    void'($urandom(7));
    for (int tile = 0; tile < TILES; tile++) begin
      for (int k = 0; k < DEPTH; k++)
        for (int index = 0; index < SIDE; index++) begin
          a_matrix[tile][index][k] = OPERAND_WIDTH'($urandom);
          b_matrix[tile][k][index] = OPERAND_WIDTH'($urandom);
        end

      for (int k = 0; k < DEPTH; k++)
        b_matrix[tile][k][SIDE-1][0] = (k == 0);
      for (int row = 0; row < SIDE; row++)
        a_matrix[tile][row][0][0] = (row % 2 == 0);

      for (int row = 0; row < SIDE; row++)
        for (int column = 0; column < SIDE; column++) begin
          int sum;
          sum = 0;
          for (int k = 0; k < DEPTH; k++)
            sum += int'(a_matrix[tile][row][k]) * int'(b_matrix[tile][k][column]);
          c_matrix[tile][row][column] = sum;
        end

      for (int row = 0; row < SIDE - 1; row++)
        if (c_matrix[tile][row][SIDE-1][0] != (row % 2 == 0))
          fail($sformatf("tile %0d: C[%0d][23] has the wrong parity", tile, row));
    end
  end

  // SOURCE
  // Each stream walks its own beats. The current tile moves on once beat 0 of the next
  // tile has gone on both streams, and op_replay rewinds both to beat 0 of it.
  int a_tile = 0;
  int a_beat = 0;
  int b_tile = 0;
  int b_beat = 0;
  int a_opened = 0;
  int b_opened = 0;
  int current_tile = 0;
  int replays = 0;

  assign opa_valid = rst_n && a_tile < TILES;
  assign opb_valid = rst_n && b_tile < TILES;

  always_comb begin
    opa_data = '0;
    opb_data = '0;
    for (int lane = 0; lane < SIDE; lane++) begin
      if (a_tile < TILES)
        opa_data[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = a_matrix[a_tile][lane][a_beat];
      if (b_tile < TILES)
        opb_data[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = b_matrix[b_tile][b_beat][lane];
    end
  end

  always @(posedge clk) begin
    int next_a_tile;
    int next_a_beat;
    int next_b_tile;
    int next_b_beat;
    int next_a_opened;
    int next_b_opened;

    next_a_tile = a_tile;
    next_a_beat = a_beat;
    next_b_tile = b_tile;
    next_b_beat = b_beat;
    next_a_opened = a_opened;
    next_b_opened = b_opened;

    if (opa_valid && opa_ready) begin
      if (a_beat == 0) next_a_opened = a_tile;
      next_a_beat = a_beat + 1;
      if (next_a_beat == DEPTH) begin
        next_a_beat = 0;
        next_a_tile = a_tile + 1;
      end
    end
    if (opb_valid && opb_ready) begin
      if (b_beat == 0) next_b_opened = b_tile;
      next_b_beat = b_beat + 1;
      if (next_b_beat == DEPTH) begin
        next_b_beat = 0;
        next_b_tile = b_tile + 1;
      end
    end

    if (op_replay) begin
      replays++;
      if (opa_ready || opb_ready)
        fail("a ready is high with op_replay");
      next_a_tile = current_tile;
      next_a_beat = 0;
      next_b_tile = current_tile;
      next_b_beat = 0;
    end

    a_tile <= next_a_tile;
    a_beat <= next_a_beat;
    b_tile <= next_b_tile;
    b_beat <= next_b_beat;
    a_opened <= next_a_opened;
    b_opened <= next_b_opened;
    current_tile <= (next_a_opened < next_b_opened) ? next_a_opened : next_b_opened;
  end

  // SINK
  // Every beat is checked against the next tile in order, since a dropped tile is never
  // followed by another here.
  int sink_tile = 0;
  int sink_beat = 0;
  int delivered_beats = 0;
  int wrong_beats = 0;
  int wrong_tiles = 0;
  bit tile_wrong = 1'b0;

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      int row;
      int first_column;
      logic [255:0] expected;

      row = sink_beat / 3;
      first_column = 8 * (sink_beat % 3);
      expected = '0;
      if (sink_tile < TILES)
        for (int index = 0; index < 8; index++)
          expected[32*index +: 32] = c_matrix[sink_tile][row][first_column + index];

      delivered_beats++;
      if (sink_tile >= TILES) begin
        fail($sformatf("beat %0d delivered after the last tile", sink_beat));
      end else if (res_data !== expected || res_first !== (sink_beat == 0) || res_last !== (sink_beat == BEATS - 1)) begin
        wrong_beats++;
        tile_wrong = 1'b1;
        if (wrong_beats <= REPORT_LIMIT)
          for (int index = 0; index < 8; index++)
            if (res_data[32*index +: 32] !== expected[32*index +: 32])
              $display("STUCK_DRAIN wrong result: tile %0d C[%0d][%0d] = %08h, expected %08h", sink_tile, row,
                       first_column + index, res_data[32*index +: 32], expected[32*index +: 32]);
      end

      if (sink_beat == BEATS - 1) begin
        if (tile_wrong) wrong_tiles++;
        tile_wrong = 1'b0;
        sink_beat = 0;
        sink_tile++;
      end else begin
        sink_beat++;
      end
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;

    release_resets();

    apb_write(DEPTH_ADDRESS, DEPTH);
    apb_write(CONTROL_ADDRESS, 32'h1);
    apb_read(DEPTH_ADDRESS, value);
    if (value !== DEPTH)
      fail($sformatf("DEPTH reads %0d", value));

    if (stuck) begin
      // Tile 0 must mismatch twice and fault, and nothing may come out after it.
      while (!fault && sink_tile < TILES) @(posedge clk);
      if (!fault)
        fail("every tile was delivered and fault never rose");
      else
        $display("STUCK_DRAIN fault rose at %0t with %0d op_replay pulses", $time, replays);
      repeat (QUIET_CYCLES) @(posedge clk);
      expect_register("FAULT", FAULT_ADDRESS, 32'h3);
      expect_register("RETRY_COUNT", RETRY_COUNT_ADDRESS, 32'h1);
      expect_register("TILE_COUNT", TILE_COUNT_ADDRESS, 32'h0);
      if (delivered_beats != 0)
        fail($sformatf("%0d result beats delivered", delivered_beats));
      if (bit_high_cycles != 0)
        fail($sformatf("the forced bit was high in %0d cycles", bit_high_cycles));
    end else begin
      while (sink_tile < TILES && !fault) @(posedge clk);
      repeat (QUIET_CYCLES) @(posedge clk);
      if (fault)
        fail("fault rose");
      expect_register("FAULT", FAULT_ADDRESS, 32'h0);
      expect_register("RETRY_COUNT", RETRY_COUNT_ADDRESS, 32'h0);
      expect_register("TILE_COUNT", TILE_COUNT_ADDRESS, TILES);
      if (sink_tile != TILES)
        fail($sformatf("%0d of %0d tiles delivered", sink_tile, TILES));
      if (present_high_cycles == 0)
        fail("bit 0 of the drain register was never high in a slot, so a stuck-at-0 would act on nothing");
    end

    if (wrong_beats != 0)
      fail($sformatf("%0d wrong result beats in %0d tiles delivered", wrong_beats, wrong_tiles));

    $display("STUCK_DRAIN %0d tiles, %0d beats delivered, %0d wrong, %0d op_replay pulses",
             sink_tile, delivered_beats, wrong_beats, replays);
    $display("STUCK_DRAIN drain register of PE (22, 23): bit 0 high in %0d cycles, present slot in %0d, both in %0d",
             bit_high_cycles, present_cycles, present_high_cycles);
    finish_run();
  end

endmodule