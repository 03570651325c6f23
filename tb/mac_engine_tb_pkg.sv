package mac_engine_tb_pkg;

  // SIZES
  localparam int SIDE = 24;
  localparam int OPERAND_BITS = 8 * SIDE;
  localparam int RESULT_BITS = 256;
  localparam int RESULT_BEATS = 3 * SIDE;
  localparam int MAX_TILES = 640;
  localparam int MAX_DEPTH = 512;
  localparam int VECTOR_WORDS = 16384;

  // FIGURES OF THE INTERFACE
  localparam int RESET_DEPTH = 64;
  localparam int FLUSH_CYCLES = 128;
  localparam int PASS_SPACING = 48;              // last beats of two passes, in clk cycles
  localparam int CORE_RESET_CYCLES = 4;          // minimum rst_n length, clk cycles
  localparam int APB_RESET_CYCLES = 4;           // minimum presetn length, pclk cycles
  localparam int PARITY_FAULT_CYCLES = 2;
  localparam int ROW_LEAVES_CYCLES = 52;         // last handshake of a pass to row 0 in the last drain register
  localparam int MISMATCH_FAULT_CYCLES = 6;      // from there to fault
  localparam int TILE_PERIOD_MARGIN = 96;        // a tile every 2K + 96 cycles at K of 64 or more
  localparam int RETRY_COUNT_CYCLES = 79;        // last handshake of a mismatched pass two to the retry's count
  localparam int RETRY_LIMIT_FAULT_CYCLES = 81;  // from there to fault
  localparam int RETRY_REPLAY_CYCLES = 82;       // and to the retry's op_replay
  localparam int SINCE_CLEAR_MAX = 255;
  localparam real PCLK_PERIOD_NS = 10.004;       // drifts 4 ps a cycle against clk
  localparam real SLOW_CLK_PERIOD_NS = 23.0;     // clk below pclk for one APB phase

  // RELEASE
  localparam logic [11:0] EXPECTED_REVISION = 12'h130;  // major, minor, metal step
  localparam int RETRY_LIMIT_RESET = 16;                // RETRY_LIMIT.limit after a core reset

  // REGISTER MAP
  localparam logic [11:0] CONTROL_ADDR = 12'h000;
  localparam logic [11:0] DEPTH_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] FAULT_ADDR = 12'h00C;
  localparam logic [11:0] TILE_COUNT_ADDR = 12'h010;
  localparam logic [11:0] RETRY_COUNT_ADDR = 12'h014;
  localparam logic [11:0] INJECT_ADDR = 12'h018;
  localparam logic [11:0] RETRY_LIMIT_ADDR = 12'h01C;
  localparam logic [11:0] REVISION_ADDR = 12'h020;

  localparam logic [31:0] STATUS_FLUSHING = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_BLOCKED = 32'h4;
  localparam logic [31:0] STATUS_SENDING = 32'h8;

  localparam logic [31:0] FAULT_FAULT = 32'h1;
  localparam logic [31:0] FAULT_MISMATCH = 32'h2;
  localparam logic [31:0] FAULT_PARITY = 32'h4;
  localparam logic [31:0] FAULT_RETRY_LIMIT = 32'h8;

  localparam logic [31:0] INJECT_COMPARE_ARM = 32'h1;
  localparam logic [31:0] INJECT_OUTPUT_ARM = 32'h2;
  localparam logic [31:0] INJECT_FIELDS = 32'h00FF_1F03;

  // VECTOR FILE
  localparam logic [15:0] VECTOR_MARKER = 16'h7117;
  localparam logic [47:0] VECTOR_END = 48'hFFFF_FFFF_FFFF;

  function automatic logic [31:0] inject_compare(input int lane);
    return INJECT_COMPARE_ARM | (32'(lane) << 8);
  endfunction

  function automatic logic [31:0] inject_output(input int bit_index);
    return INJECT_OUTPUT_ARM | (32'(bit_index) << 16);
  endfunction

  function automatic logic [31:0] retry_limit_word(input int limit, input int since_clear);
    return (32'(since_clear) << 16) | 32'(limit);
  endfunction

endpackage
