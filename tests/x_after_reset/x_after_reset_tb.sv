// Samples the engine's control outputs for unknown values after both resets, through two short tiles.
module x_after_reset_tb;
  import mac_pkg::*;

  localparam int DEPTH = 4;
  localparam int TILES = 2;
  localparam int LANES = ARRAY_SIDE;
  localparam int CONTROL_OUTPUTS = 9;
  localparam logic [11:0] CONTROL_ADDR = 12'h000;
  localparam logic [11:0] DEPTH_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] FAULT_ADDR = 12'h00c;
  localparam logic [11:0] INJECT_ADDR = 12'h018;
  localparam logic [11:0] UNMAPPED_ADDR = 12'hff0;
  localparam real CLK_PERIOD_NS = 1.0;
  localparam real PCLK_PERIOD_NS = 10.0;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic opa_valid;
  logic [LANES*OPERAND_WIDTH-1:0] opa_data;
  logic opa_ready;
  logic opb_valid;
  logic [LANES*OPERAND_WIDTH-1:0] opb_data;
  logic opb_ready;
  logic op_replay;
  logic res_valid;
  logic [255:0] res_data;
  logic res_first;
  logic res_last;
  logic res_ready = 1'b1;
  logic fault;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TILES_PER_SIDE*TILE_SCAN_CHAINS+4:0] scan_in = '0;
  logic [TILES_PER_SIDE*TILE_SCAN_CHAINS+4:0] scan_out;

  mac_engine dut (.*);

  // CLOCKS
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PERIOD_NS / 4.0);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // SAMPLING
  // Every control output is sampled on both clk edges from the release of the later reset on.
  bit released = 1'b0;
  logic [CONTROL_OUTPUTS-1:0] controls;
  string names [CONTROL_OUTPUTS] = '{"opa_ready", "opb_ready", "op_replay", "res_valid", "res_first", "res_last",
                                     "fault", "apb_pready", "apb_pslverr"};
  longint samples = 0;
  longint unknown [CONTROL_OUTPUTS];
  longint seen_low [CONTROL_OUTPUTS];
  longint seen_high [CONTROL_OUTPUTS];
  int reported = 0;

  assign controls = {apb_pslverr, apb_pready, fault, res_last, res_first, res_valid, op_replay, opb_ready, opa_ready};

  initial begin
    foreach (unknown[i]) begin
      unknown[i] = 0;
      seen_low[i] = 0;
      seen_high[i] = 0;
    end
  end

  always @(clk) begin
    if (released) begin
      samples++;
      for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
        if ($isunknown(controls[i])) begin
          unknown[i]++;
          if (reported < 20) begin
            $display("X_AFTER_RESET unknown %s at %0.3f ns", names[i], $realtime);
            reported++;
          end
        end else if (controls[i]) begin
          seen_high[i]++;
        end else begin
          seen_low[i]++;
        end
      end
    end
  end

  // OPERAND SOURCE
  // Both streams always valid for the tiles' beats. op_replay rewinds each stream to beat 0.
  bit source_on = 1'b0;
  int beat_a = 0;
  int beat_b = 0;
  int sent_a = 0;
  int sent_b = 0;

  function automatic logic [LANES*OPERAND_WIDTH-1:0] operand_word(input int beat, input int salt);
    logic [LANES*OPERAND_WIDTH-1:0] word;
    for (int lane = 0; lane < LANES; lane++) word[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = 8'(beat * 7 + lane * 3 + salt);
    return word;
  endfunction

  always @(posedge clk) begin
    if (op_replay === 1'b1) begin
      beat_a <= 0;
      beat_b <= 0;
    end else begin
      if (opa_valid && opa_ready === 1'b1) begin
        beat_a <= (beat_a + 1) % DEPTH;
        sent_a <= sent_a + 1;
      end
      if (opb_valid && opb_ready === 1'b1) begin
        beat_b <= (beat_b + 1) % DEPTH;
        sent_b <= sent_b + 1;
      end
    end
  end

  always_comb begin
    opa_valid = source_on && sent_a < 2 * TILES * DEPTH;
    opb_valid = source_on && sent_b < 2 * TILES * DEPTH;
    opa_data = operand_word(beat_a, 1);
    opb_data = operand_word(beat_b, 5);
  end

  // RESULT SINK
  int tiles_delivered = 0;

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready && res_last === 1'b1) tiles_delivered <= tiles_delivered + 1;
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? 4'hf : 4'h0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error);
    $display("X_AFTER_RESET read %03h data %08h error %b at %0.3f ns", address, data, error, $realtime);
  endtask

  task automatic report_samples();
    $display("X_AFTER_RESET tiles %0d beats a %0d b %0d", tiles_delivered, sent_a, sent_b);
    for (int i = 0; i < CONTROL_OUTPUTS; i++)
      $display("X_AFTER_RESET signal %s samples %0d unknown %0d low %0d high %0d", names[i], samples, unknown[i],
               seen_low[i], seen_high[i]);
  endtask

  task automatic wait_tiles(input int count);
    fork
      wait (tiles_delivered >= count);
      begin
        #(20000 * CLK_PERIOD_NS);
        $display("X_AFTER_RESET timeout waiting for tile %0d at %0.3f ns", count, $realtime);
        report_samples();
        $finish;
      end
    join_any
    disable fork;
  endtask

  // SEQUENCE
  // Both resets low together for eight of their own cycles, released apart.
  initial begin
    #(8 * PCLK_PERIOD_NS);
    @(negedge pclk) presetn = 1'b1;
    #(3.3 * CLK_PERIOD_NS);
    @(negedge clk) rst_n = 1'b1;
    released = 1'b1;
    $display("X_AFTER_RESET released at %0.3f ns", $realtime);

    // Flush, then an output injection armed ahead of the first tile, so that fault rises
    repeat (140) @(posedge clk);
    apb_write(DEPTH_ADDR, DEPTH);
    apb_write(INJECT_ADDR, 32'h0000_0002);
    apb_write(CONTROL_ADDR, 32'h1);
    source_on = 1'b1;
    wait_tiles(1);

    // Clear the fault, so that the second tile starts, then an access that must fail
    apb_write(FAULT_ADDR, 32'h1);
    wait_tiles(TILES);
    apb_read(UNMAPPED_ADDR);
    apb_read(STATUS_ADDR);
    repeat (100) @(posedge clk);

    report_samples();
    $display("X_AFTER_RESET DONE");
    $finish;
  end

endmodule
