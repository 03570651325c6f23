module south_occupied_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mac_pkg::*;

  localparam int SIDE = ARRAY_SIDE;
  localparam int DEPTH = 8;
  localparam int BEATS = 72;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int QUIET_CYCLES = 1000;
  localparam int INJECT_SLOT = 9;           // slot of the pass-one train that loses its tag

  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
  localparam logic [11:0] DEPTH_ADDRESS = 12'h004;
  localparam logic [11:0] FAULT_ADDRESS = 12'h00c;
  localparam logic [11:0] TILE_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] RETRY_COUNT_ADDRESS = 12'h014;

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

  task automatic fail(input string message);
    failures++;
    $display("SOUTH_OCCUPIED FAIL %s: %s", run, message);
  endtask

  // PORTS
  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           opa_valid;
  logic [SIDE*OPERAND_WIDTH-1:0]  opa_data;
  logic                           opa_ready;
  logic                           opb_valid;
  logic [SIDE*OPERAND_WIDTH-1:0]  opb_data;
  logic                           opb_ready;
  logic                           op_replay;
  logic                           res_valid;
  logic [255:0]                   res_data;
  logic                           res_first;
  logic                           res_last;
  logic                           res_ready = 1'b1;
  logic                           fault;
  logic                           pclk = 1'b0;
  logic                           presetn = 1'b0;
  logic                           apb_psel = 1'b0;
  logic                           apb_penable = 1'b0;
  logic                           apb_pwrite = 1'b0;
  logic [11:0]                    apb_paddr = '0;
  logic [31:0]                    apb_pwdata = '0;
  logic [3:0]                     apb_pstrb = '0;
  logic [31:0]                    apb_prdata;
  logic                           apb_pready;
  logic                           apb_pslverr;
  logic [TILES_PER_SIDE*TILE_SCAN_CHAINS+4:0] scan_out;

  mac_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .opa_valid   (opa_valid),
    .opa_data    (opa_data),
    .opa_ready   (opa_ready),
    .opb_valid   (opb_valid),
    .opb_data    (opb_data),
    .opb_ready   (opb_ready),
    .op_replay   (op_replay),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_first   (res_first),
    .res_last    (res_last),
    .res_ready   (res_ready),
    .fault       (fault),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (3'b000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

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

  // OPERANDS
  logic signed [OPERAND_WIDTH-1:0] a_matrix [SIDE][DEPTH];   // A[i][k]
  logic signed [OPERAND_WIDTH-1:0] b_matrix [DEPTH][SIDE];   // B[k][j]
  logic [ACCUMULATOR_WIDTH-1:0]    c_matrix [SIDE][SIDE];

  initial begin
    void'($urandom(5));
    for (int k = 0; k < DEPTH; k++)
      for (int index = 0; index < SIDE; index++) begin
        a_matrix[index][k] = OPERAND_WIDTH'($urandom);
        b_matrix[k][index] = OPERAND_WIDTH'($urandom);
      end
    for (int row = 0; row < SIDE; row++)
      for (int column = 0; column < SIDE; column++) begin
        int sum;
        sum = 0;
        for (int k = 0; k < DEPTH; k++)
          sum += int'(a_matrix[row][k]) * int'(b_matrix[k][column]);
        c_matrix[row][column] = sum;
      end
  end

  // SOURCE
  // One tile. op_replay rewinds both streams to its first beat.
  int a_beat = 0;
  int b_beat = 0;
  int replays = 0;

  assign opa_valid = rst_n && a_beat < DEPTH;
  assign opb_valid = rst_n && b_beat < DEPTH;

  always_comb begin
    opa_data = '0;
    opb_data = '0;
    for (int lane = 0; lane < SIDE; lane++) begin
      if (a_beat < DEPTH)
        opa_data[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = a_matrix[lane][a_beat];
      if (b_beat < DEPTH)
        opb_data[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = b_matrix[b_beat][lane];
    end
  end

  always @(posedge clk) begin
    if (op_replay) begin
      replays++;
      if (opa_ready || opb_ready)
        fail("a ready is high with op_replay");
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
  int sink_beat = 0;
  int delivered_beats = 0;
  int wrong_beats = 0;

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      logic [255:0] expected;
      int row;
      int first_column;

      row = sink_beat / 3;
      first_column = 8 * (sink_beat % 3);
      expected = '0;
      if (sink_beat < BEATS)
        for (int index = 0; index < 8; index++)
          expected[32*index +: 32] = c_matrix[row][first_column + index];
      if (sink_beat >= BEATS || res_data !== expected || res_first !== (sink_beat == 0)
          || res_last !== (sink_beat == BEATS - 1))
        wrong_beats++;
      delivered_beats++;
      sink_beat++;
    end
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? 4'hf : 4'h0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    read_data = apb_prdata;
    if (apb_pslverr)
      fail($sformatf("APB access to %03h returned an error", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_access(1'b0, address, '0, value);
    $display("SOUTH_OCCUPIED %s = %0h", name, value);
    if (value !== expected)
      fail($sformatf("%s reads %0h, expected %0h", name, value, expected));
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog of %0d cycles", WATCHDOG_CYCLES));
    $display("SOUTH_OCCUPIED FAILED");
    $finish;
  end

  // SEQUENCE
  initial begin
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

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
    if (injections == 2) begin
      if (!fault)
        fail("the tile was not dropped and fault never rose");
      expect_register("FAULT", FAULT_ADDRESS, 32'h3);
      expect_register("TILE_COUNT", TILE_COUNT_ADDRESS, 32'h0);
      if (delivered_beats != 0)
        fail($sformatf("%0d result beats delivered", delivered_beats));
    end else begin
      if (fault)
        fail("fault rose");
      expect_register("FAULT", FAULT_ADDRESS, 32'h0);
      expect_register("TILE_COUNT", TILE_COUNT_ADDRESS, 32'h1);
      if (delivered_beats != BEATS || wrong_beats != 0)
        fail($sformatf("%0d result beats delivered, %0d wrong", delivered_beats, wrong_beats));
    end
    expect_register("RETRY_COUNT", RETRY_COUNT_ADDRESS, 32'h1);
    if (error_rows != landed)
      fail($sformatf("the south capture flagged %0d rows for %0d lost tags", error_rows, landed));

    $display("SOUTH_OCCUPIED %0d pass-one trains, %0d rows flagged by the south capture, %0d beats delivered, %0d wrong, %0d op_replay pulses",
             south_trains, error_rows, delivered_beats, wrong_beats, replays);
    if (failures == 0)
      $display("SOUTH_OCCUPIED PASSED");
    else
      $display("SOUTH_OCCUPIED FAILED");
    $finish;
  end

endmodule
