module compare_rearm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mac_pkg::*;

  localparam int SIDE = ARRAY_SIDE;
  localparam int DEPTH = 8;
  localparam int BEATS = 72;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int QUIET_CYCLES = 2000;

  // The first compare injection must land on row 21 of the first pass-two train, and the
  // re-arming write four cycles after the arming one, so that the arm is set again while the
  // injection's own clear is still due and no row of the train is left to take it.
  localparam int INJECT_ROW = 21;
  localparam int ARM_LEAD = 2;              // cycles from the arming write to the injection
  localparam int REARM_DELAY = 4;           // cycles from the arming write to the re-arming one

  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
  localparam logic [11:0] DEPTH_ADDRESS = 12'h004;
  localparam logic [11:0] FAULT_ADDRESS = 12'h00c;
  localparam logic [11:0] TILE_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] RETRY_COUNT_ADDRESS = 12'h014;
  localparam logic [11:0] INJECT_ADDRESS = 12'h018;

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

  task automatic fail(input string message);
    failures++;
    $display("COMPARE_REARM FAIL %s: %s", run, message);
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
  // pclk runs ten times faster than clk, far above the interface's 100 MHz, because two
  // writes must reach the core four clk cycles apart. Its edges keep 13 ps clear of clk's,
  // so every access takes the same number of clk cycles.
  always #0.5 clk = ~clk;

  initial begin
    #0.013;
    forever #0.05 pclk = ~pclk;
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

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

  // OPERANDS
  logic signed [OPERAND_WIDTH-1:0] a_matrix [SIDE][DEPTH];   // A[i][k]
  logic signed [OPERAND_WIDTH-1:0] b_matrix [DEPTH][SIDE];   // B[k][j]
  logic [ACCUMULATOR_WIDTH-1:0]    c_matrix [SIDE][SIDE];

  initial begin
    void'($urandom(11));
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

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_access(1'b0, address, '0, value);
    $display("COMPARE_REARM %s = %0h", name, value);
    if (value !== expected)
      fail($sformatf("%s reads %0h, expected %0h", name, value, expected));
  endtask

  // Starts a write 0.2 ns after the clk edge that ends cycle start_cycle. At that edge the
  // counter still reads start_cycle, since it moves on in the same edge.
  task automatic write_at(input int start_cycle, input logic [11:0] address, input logic [31:0] data);
    do @(posedge clk); while (cycle < start_cycle);
    #0.2;
    apb_write(address, data);
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog of %0d cycles", WATCHDOG_CYCLES));
    $display("COMPARE_REARM FAILED");
    $finish;
  end

  // SEQUENCE
  initial begin
    int latency;
    int arm_cycle;
    int rearm_cycle;
    int start;

    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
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
    if (rearm)
      write_at(start + REARM_DELAY, INJECT_ADDRESS, 32'h1);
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

    if (rearm) begin
      // The re-armed injection falls on the retry, which mismatches too, so the tile is dropped.
      if (!fault)
        fail("the re-armed injection was lost, the retry passed and fault never rose");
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
    expect_register("INJECT", INJECT_ADDRESS, 32'h0);

    $display("COMPARE_REARM %0d beats delivered, %0d wrong, %0d op_replay pulses, %0d compare rows",
             delivered_beats, wrong_beats, replays, compare_rows);
    if (failures == 0)
      $display("COMPARE_REARM PASSED");
    else
      $display("COMPARE_REARM FAILED");
    $finish;
  end

endmodule
