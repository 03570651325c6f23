module output_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mac_pkg::*;

  localparam int DEPTH = 8;
  localparam int RESET_CYCLES = 6;
  localparam int WATCHDOG_CYCLES = 5000;

  // rst_n falls this long after a clk falling edge and the outputs are taken this long after it,
  // both well before the next rising edge, which resets the registers behind the outputs.
  localparam realtime FALL_DELAY = 0.1ns;
  localparam realtime SAMPLE_DELAY = 0.1ns;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
  localparam logic [11:0] DEPTH_ADDRESS = 12'h004;

  // RUN
  bit    test_mode_run;
  string run;
  int    failures;
  logic  test_mode;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    test_mode_run = $test$plusargs("test_mode");
    run = test_mode_run ? "test" : "func";
    test_mode = test_mode_run;
    failures = 0;
  end

  task automatic fail(input string message);
    failures++;
    $display("OUTPUT_RESET FAIL %s: %s", run, message);
  endtask

  // PORTS
  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           opa_ready;
  logic                           opb_ready;
  logic                           op_replay;
  logic                           res_valid;
  logic [255:0]                   res_data;
  logic                           res_first;
  logic                           res_last;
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

  // The source never offers a beat, so the readies stay high once a tile has started.
  mac_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .opa_valid   (1'b0),
    .opa_data    ('0),
    .opa_ready   (opa_ready),
    .opb_valid   (1'b0),
    .opb_data    ('0),
    .opb_ready   (opb_ready),
    .op_replay   (op_replay),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_first   (res_first),
    .res_last    (res_last),
    .res_ready   (1'b1),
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
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // clk runs at 1.0 GHz in functional mode and at the 100 MHz of scan in test mode.
  realtime clk_half_period;

  initial begin
    #0;
    clk_half_period = test_mode_run ? 5ns : 0.5ns;
    forever #clk_half_period clk = ~clk;
  end

  initial begin
    #0.013;
    forever #5 pclk = ~pclk;
  end

  // APB MASTER
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= 4'hf;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    if (apb_pslverr)
      fail($sformatf("APB write to %03h returned an error", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // GATED OUTPUTS
  // Taken just after rst_n falls and at every clk falling edge while it is low.
  int checks = 0;

  task automatic check_gated(input string moment);
    checks++;
    if (opa_ready !== 1'b0)
      fail($sformatf("opa_ready high with rst_n low, %s at %t", moment, $realtime));
    if (opb_ready !== 1'b0)
      fail($sformatf("opb_ready high with rst_n low, %s at %t", moment, $realtime));
    if (op_replay !== 1'b0)
      fail($sformatf("op_replay high with rst_n low, %s at %t", moment, $realtime));
  endtask

  always @(negedge clk)
    if (!rst_n)
      check_gated("during the reset");

  // RESET
  // The scheduler's ungated outputs are read to show that the gate had something to hold down.
  task automatic drop_reset(input string moment);
    #FALL_DELAY;
    rst_n = 1'b0;
    #SAMPLE_DELAY;
    $display("OUTPUT_RESET rst_n fell %s at %t: a_ready %b, b_ready %b, replay %b, output_reset_n %b",
             moment, $realtime, dut.a_ready, dut.b_ready, dut.replay, dut.output_reset_n);
  endtask

  task automatic release_reset();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_tile();
    apb_write(DEPTH_ADDRESS, DEPTH);
    apb_write(CONTROL_ADDRESS, 32'h1);
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog of %0d cycles", WATCHDOG_CYCLES));
    $display("OUTPUT_RESET FAILED");
    $finish;
  end

  // SEQUENCE
  initial begin
    repeat (4) @(negedge pclk);
    $display("OUTPUT_RESET run %s, test_mode %b", run, test_mode);
    presetn = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // IN THE OP_REPLAY CYCLE
    start_tile();
    do @(negedge clk); while (!op_replay);
    drop_reset("in the op_replay cycle");
    if (dut.replay !== 1'b1)
      fail("the scheduler's replay fell before the outputs were taken");
    check_gated("in the op_replay cycle");
    release_reset();

    // WITH BOTH READIES HIGH
    start_tile();
    do @(negedge clk); while (!(opa_ready && opb_ready));
    repeat (3) @(negedge clk);
    drop_reset("with both readies high");
    if (dut.a_ready !== 1'b1 || dut.b_ready !== 1'b1)
      fail("the scheduler's readies fell before the outputs were taken");
    check_gated("with both readies high");
    release_reset();

    // The readies of the next tile rise again after the reset.
    start_tile();
    do @(posedge clk); while (!(opa_ready && opb_ready));
    repeat (4) @(posedge clk);

    $display("OUTPUT_RESET %0d checks with rst_n low", checks);
    if (failures == 0)
      $display("OUTPUT_RESET PASSED");
    else
      $display("OUTPUT_RESET FAILED");
    $finish;
  end

endmodule
