  // The including bench declares LABEL, WATCHDOG_CYCLES, RESETS_START_HIGH, PCLK_PHASE and
  // PCLK_HALF_PERIOD, and the variables run and failures, ahead of this file. With
  // ENGINE_HARNESS_ONE_TILE defined it also declares DEPTH and OPERAND_SEED, and gets the
  // operands, source, sink and outcome check of a single tile.

  localparam int SIDE = ARRAY_SIDE;
  localparam int BEATS = 72;

  // REGISTERS
  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
  localparam logic [11:0] DEPTH_ADDRESS = 12'h004;
  localparam logic [11:0] FAULT_ADDRESS = 12'h00c;
  localparam logic [11:0] TILE_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] RETRY_COUNT_ADDRESS = 12'h014;
  localparam logic [11:0] INJECT_ADDRESS = 12'h018;

  task automatic fail(input string message);
    failures++;
    $display("%s FAIL %s: %s", LABEL, run, message);
  endtask

  // PORTS
  logic                           clk = 1'b0;
  logic                           rst_n = RESETS_START_HIGH;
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
  logic                           presetn = RESETS_START_HIGH;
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
    #(PCLK_PHASE);
    forever #(PCLK_HALF_PERIOD) pclk = ~pclk;
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

`ifdef ENGINE_HARNESS_ONE_TILE
  // OPERANDS
  logic signed [OPERAND_WIDTH-1:0] a_matrix [SIDE][DEPTH];   // A[i][k]
  logic signed [OPERAND_WIDTH-1:0] b_matrix [DEPTH][SIDE];   // B[k][j]
  logic [ACCUMULATOR_WIDTH-1:0]    c_matrix [SIDE][SIDE];

  initial begin
    void'($urandom(OPERAND_SEED));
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

  // OUTCOME
  // After one retry the tile is delivered whole. A mismatch on the retry too drops it with fault.
  task automatic check_retried_tile(input bit dropped, input string no_fault_message);
    if (dropped) begin
      if (!fault)
        fail(no_fault_message);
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
  endtask
`endif

  // APB MASTER
  // A transfer starts at the first pclk edge after the call.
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

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value);
    $display("%s %s = %0h", LABEL, name, value);
    if (value !== expected)
      fail($sformatf("%s reads %0h, expected %0h", name, value, expected));
  endtask

  // RESETS
  // For benches whose resets start low. presetn rises at the fourth falling pclk edge and
  // rst_n ten falling clk edges after that.
  task automatic release_resets();
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // VERDICT
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog of %0d cycles", WATCHDOG_CYCLES));
    $display("%s FAILED", LABEL);
    $finish;
  end

  task automatic finish_run();
    if (failures == 0)
      $display("%s PASSED", LABEL);
    else
      $display("%s FAILED", LABEL);
    $finish;
  endtask
