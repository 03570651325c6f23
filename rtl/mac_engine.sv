// Top level of the dual-pass MAC engine with its sixteen array tiles, feeders, checker and register file.
module mac_engine
  import mac_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic                                           clk,
  input  logic                                           rst_n,

  // OPERAND STREAMS
  input  logic                                           opa_valid,
  input  logic [ARRAY_SIDE*OPERAND_WIDTH-1:0]            opa_data,
  output logic                                           opa_ready,
  input  logic                                           opb_valid,
  input  logic [ARRAY_SIDE*OPERAND_WIDTH-1:0]            opb_data,
  output logic                                           opb_ready,
  output logic                                           op_replay,

  // RESULT STREAM
  output logic                                           res_valid,
  output logic [255:0]                                   res_data,
  output logic                                           res_first,
  output logic                                           res_last,
  input  logic                                           res_ready,
  output logic                                           fault,

  // APB
  input  logic                                           pclk,
  input  logic                                           presetn,
  input  logic                                           apb_psel,
  input  logic                                           apb_penable,
  input  logic                                           apb_pwrite,
  input  logic [11:0]                                    apb_paddr,
  input  logic [31:0]                                    apb_pwdata,
  input  logic [3:0]                                     apb_pstrb,
  input  logic [2:0]                                     apb_pprot,
  output logic [31:0]                                    apb_prdata,
  output logic                                           apb_pready,
  output logic                                           apb_pslverr,

  // TEST
  input  logic                                           scan_en,
  input  logic                                           test_mode,
  // The top's own chains (the upper five bits) are stitched after placement, so their inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILES_PER_SIDE*TILE_SCAN_CHAINS+4:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILES_PER_SIDE*TILE_SCAN_CHAINS+4:0]     scan_out
);

  localparam int LANE_BITS = PE_SIDE * OPERAND_WIDTH;
  localparam int CONTROL_BITS = PE_SIDE * CONTROL_WIDTH;
  localparam int SLOT_BITS = PE_SIDE * DRAIN_WIDTH;
  localparam int ROW_BITS = ARRAY_SIDE * ACCUMULATOR_WIDTH;

  // RESETS
  // Each reset reaches the logic of the core clock through a plain synchronizer, so registers see
  // its assertion only at a clock edge. Only the handshake outputs and apb_pready fall at once.
  logic reset_n;
  logic output_reset_n;
  logic core_reset;
  logic bridge_reset_n;
  logic apb_reset_n;

  mac_reset_synchronizer #(
    .SYNCHRONOUS_ASSERTION (1'b1),
    .OUTPUT_COPY           (1'b1)
  ) u_core_reset_synchronizer (
    .clk            (clk),
    .reset_in_n     (rst_n),
    .test_mode      (test_mode),
    .reset_n        (reset_n),
    .output_reset_n (output_reset_n)
  );

  assign core_reset = ~reset_n;

  mac_reset_synchronizer u_apb_reset_synchronizer (
    .clk            (pclk),
    .reset_in_n     (presetn),
    .test_mode      (test_mode),
    .reset_n        (apb_reset_n),
    .output_reset_n ()
  );

  // The core end leaves reset only after the pclk side, so even a presetn pulse shorter than a pclk period
  // resets both ends of the handshake.
  mac_reset_synchronizer #(
    .SYNCHRONOUS_ASSERTION (1'b1)
  ) u_bridge_reset_synchronizer (
    .clk            (clk),
    .reset_in_n     (apb_reset_n),
    .test_mode      (test_mode),
    .reset_n        (bridge_reset_n),
    .output_reset_n ()
  );

  // REGISTER FILE
  logic        access;
  logic [11:2] access_address;
  logic        access_write;
  logic [31:0] access_write_data;
  logic [3:0]  access_strobe;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        enable;
  logic [15:0] depth;
  logic        compare_arm;
  logic [4:0]  compare_lane;
  logic        output_arm;
  logic [7:0]  output_bit;
  logic        flushing;
  logic        busy;
  logic        sending;
  logic        tile_passed;
  logic        tile_retried;
  logic        verdict_fault;
  logic        mismatch_fault;
  logic        parity_fault;
  logic        inject_generation;
  logic        compare_injected;
  logic        compare_injected_generation;
  logic        output_injected;
  logic        output_injected_generation;

  mac_apb_bridge u_apb_bridge (
    .pclk              (pclk),
    .apb_reset_n       (apb_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .bridge_reset_n    (bridge_reset_n),
    .core_reset        (core_reset),
    .access            (access),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_strobe     (access_strobe),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  mac_register_file u_register_file (
    .clk                         (clk),
    .core_reset                  (core_reset),
    .access                      (access),
    .access_address              (access_address),
    .access_write                (access_write),
    .access_write_data           (access_write_data),
    .access_strobe               (access_strobe),
    .access_read_data            (access_read_data),
    .access_error                (access_error),
    .enable                      (enable),
    .depth                       (depth),
    .fault                       (fault),
    .compare_arm                 (compare_arm),
    .compare_lane                (compare_lane),
    .output_arm                  (output_arm),
    .output_bit                  (output_bit),
    .inject_generation           (inject_generation),
    .flushing                    (flushing),
    .busy                        (busy),
    .sending                     (sending),
    .tile_passed                 (tile_passed),
    .tile_retried                (tile_retried),
    .tile_dropped                (verdict_fault),
    .mismatch_fault              (mismatch_fault),
    .parity_fault                (parity_fault),
    .compare_injected            (compare_injected),
    .compare_injected_generation (compare_injected_generation),
    .output_injected             (output_injected),
    .output_injected_generation  (output_injected_generation)
  );

  // STREAM SCHEDULER
  logic                                     a_ready;
  logic                                     b_ready;
  logic                                     a_space;
  logic                                     b_space;
  logic                                     a_first;
  logic                                     a_last;
  logic                                     a_pass;
  logic                                     replay;
  logic                                     pair;
  logic                                     train_window;
  logic                                     flush_south;
  logic                                     flush_east;
  logic [TILES_PER_SIDE*TILES_PER_SIDE-1:0] tile_clock_enable;
  logic                                     verdict_pass;
  logic                                     verdict_retry;
  logic                                     buffer_free;

  mac_stream_scheduler u_stream_scheduler (
    .clk               (clk),
    .core_reset        (core_reset),
    .enable            (enable),
    .depth             (depth),
    .fault             (fault),
    .flushing          (flushing),
    .busy              (busy),
    .verdict_pass      (verdict_pass),
    .verdict_retry     (verdict_retry),
    .verdict_fault     (verdict_fault),
    .buffer_free       (buffer_free),
    .a_valid           (opa_valid),
    .b_valid           (opb_valid),
    .a_space           (a_space),
    .b_space           (b_space),
    .a_ready           (a_ready),
    .b_ready           (b_ready),
    .a_first           (a_first),
    .a_last            (a_last),
    .a_pass            (a_pass),
    .op_replay         (replay),
    .pair              (pair),
    .train_window      (train_window),
    .flush_south       (flush_south),
    .flush_east        (flush_east),
    .tile_clock_enable (tile_clock_enable)
  );

  // The handshake outputs fall with the asynchronous reset, before the registers behind them are reset.
  assign opa_ready = a_ready & output_reset_n;
  assign opb_ready = b_ready & output_reset_n;
  assign op_replay = replay & output_reset_n;

  // OPERAND INPUT
  logic [ARRAY_SIDE*OPERAND_WIDTH-1:0] west_word;
  logic [ARRAY_SIDE*OPERAND_WIDTH-1:0] north_word;
  logic [CONTROL_WIDTH-1:0]            beat_control;

  mac_operand_input u_operand_input (
    .clk        (clk),
    .core_reset (core_reset),
    .a_valid    (opa_valid),
    .a_data     (opa_data),
    .a_ready    (a_ready),
    .a_first    (a_first),
    .a_last     (a_last),
    .a_pass     (a_pass),
    .a_space    (a_space),
    .b_valid    (opb_valid),
    .b_data     (opb_data),
    .b_ready    (b_ready),
    .b_space    (b_space),
    .pair       (pair),
    .west_word  (west_word),
    .north_word (north_word),
    .control    (beat_control)
  );

  // CONTROL LINES
  // The west line carries the whole control word for the west lanes. The north line carries only the valid
  // bit, to gate the north skew stages, and needs no tap for the last lane.
  logic [ARRAY_SIDE*CONTROL_WIDTH-1:0] west_control;
  logic [ARRAY_SIDE-2:0]               north_valid;
  logic [ARRAY_SIDE-2:0]               west_valid;

  mac_control_line #(
    .WIDTH (CONTROL_WIDTH),
    .TAPS  (ARRAY_SIDE)
  ) u_control_line (
    .clk        (clk),
    .core_reset (core_reset),
    .word       (beat_control),
    .taps       (west_control)
  );

  mac_control_line #(
    .WIDTH (1),
    .TAPS  (ARRAY_SIDE - 1)
  ) u_north_valid_line (
    .clk        (clk),
    .core_reset (core_reset),
    .word       (beat_control[CONTROL_VALID]),
    .taps       (north_valid)
  );

  for (genvar lane = 0; lane < ARRAY_SIDE - 1; lane++) begin : g_west_valid
    assign west_valid[lane] = west_control[CONTROL_WIDTH*lane + CONTROL_VALID];
  end

  // SKEW LINES
  logic [ARRAY_SIDE*OPERAND_WIDTH-1:0] west_lanes;
  logic [ARRAY_SIDE*OPERAND_WIDTH-1:0] north_lanes;

  mac_skew_line u_west_skew_line (
    .clk   (clk),
    .shift (west_valid),
    .word  (west_word),
    .lanes (west_lanes)
  );

  mac_skew_line u_north_skew_line (
    .clk   (clk),
    .shift (north_valid),
    .word  (north_word),
    .lanes (north_lanes)
  );

  // TRAIN INJECTION
  logic [ARRAY_SIDE*DRAIN_WIDTH-1:0] north_slots;
  logic [ARRAY_SIDE*DRAIN_WIDTH-1:0] west_slots;

  mac_train_injection u_train_injection (
    .clk               (clk),
    .core_reset        (core_reset),
    .last_lane_control (west_control[CONTROL_WIDTH*(ARRAY_SIDE-1) +: CONTROL_WIDTH]),
    .flush_south       (flush_south),
    .flush_east        (flush_east),
    .train_window      (train_window),
    .north_drain       (north_slots),
    .west_drain        (west_slots)
  );

  // ARRAY
  // Links are indexed by tile row and column. West-to-east links have one more column and north-to-south
  // links one more row, for the far edge. Each link array is split per element for the simulator, which
  // would otherwise see one tile's outputs and the next tile's inputs as one signal.
  // The operands, control words and enables that leave the far edges have no load.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANE_BITS-1:0]              a_link [TILES_PER_SIDE][TILES_PER_SIDE+1] /* verilator split_var */;
  logic [CONTROL_BITS-1:0]           control_link [TILES_PER_SIDE][TILES_PER_SIDE+1] /* verilator split_var */;
  logic [TILES_PER_SIDE-1:0]         clock_enable_link [TILES_PER_SIDE][TILES_PER_SIDE+1] /* verilator split_var */;
  logic                              scan_enable_link [TILES_PER_SIDE][TILES_PER_SIDE+1] /* verilator split_var */;
  logic [LANE_BITS-1:0]              b_link [TILES_PER_SIDE+1][TILES_PER_SIDE] /* verilator split_var */;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOT_BITS-1:0]              east_slot_link [TILES_PER_SIDE][TILES_PER_SIDE+1] /* verilator split_var */;
  logic [SLOT_BITS-1:0]              south_slot_link [TILES_PER_SIDE+1][TILES_PER_SIDE] /* verilator split_var */;
  logic [TILE_SCAN_CHAINS-1:0]       scan_link [TILES_PER_SIDE][TILES_PER_SIDE+1] /* verilator split_var */;
  logic [ARRAY_SIDE*DRAIN_WIDTH-1:0] south_rows;
  logic [ARRAY_SIDE*DRAIN_WIDTH-1:0] east_rows;

  // WEST AND NORTH EDGES
  for (genvar index = 0; index < TILES_PER_SIDE; index++) begin : g_edge
    assign a_link[index][0] = west_lanes[LANE_BITS*index +: LANE_BITS];
    assign control_link[index][0] = west_control[CONTROL_BITS*index +: CONTROL_BITS];
    assign east_slot_link[index][0] = west_slots[SLOT_BITS*index +: SLOT_BITS];
    assign clock_enable_link[index][0] = tile_clock_enable[TILES_PER_SIDE*index +: TILES_PER_SIDE];
    assign scan_enable_link[index][0] = scan_en;
    assign scan_link[index][0] = scan_in[TILE_SCAN_CHAINS*index +: TILE_SCAN_CHAINS];
    assign b_link[0][index] = north_lanes[LANE_BITS*index +: LANE_BITS];
    assign south_slot_link[0][index] = north_slots[SLOT_BITS*index +: SLOT_BITS];

    assign scan_out[TILE_SCAN_CHAINS*index +: TILE_SCAN_CHAINS] = scan_link[index][TILES_PER_SIDE];
    assign south_rows[SLOT_BITS*index +: SLOT_BITS] = south_slot_link[TILES_PER_SIDE][index];
    assign east_rows[SLOT_BITS*index +: SLOT_BITS] = east_slot_link[index][TILES_PER_SIDE];
  end

  // The top's own chains are stitched after placement.
  assign scan_out[TILES_PER_SIDE*TILE_SCAN_CHAINS +: 5] = '0;

  // TILES
  mac_tile u_tile_0_0 (
    .clk               (clk),
    .west_a            (a_link[0][0]),
    .east_a            (a_link[0][1]),
    .west_control      (control_link[0][0]),
    .east_control      (control_link[0][1]),
    .west_drain        (east_slot_link[0][0]),
    .east_drain        (east_slot_link[0][1]),
    .north_b           (b_link[0][0]),
    .south_b           (b_link[1][0]),
    .north_drain       (south_slot_link[0][0]),
    .south_drain       (south_slot_link[1][0]),
    .west_clock_enable (clock_enable_link[0][0]),
    .east_clock_enable (clock_enable_link[0][1]),
    .west_scan_enable  (scan_enable_link[0][0]),
    .east_scan_enable  (scan_enable_link[0][1]),
    .west_scan_in      (scan_link[0][0]),
    .east_scan_out     (scan_link[0][1])
  );

  mac_tile u_tile_0_1 (
    .clk               (clk),
    .west_a            (a_link[0][1]),
    .east_a            (a_link[0][2]),
    .west_control      (control_link[0][1]),
    .east_control      (control_link[0][2]),
    .west_drain        (east_slot_link[0][1]),
    .east_drain        (east_slot_link[0][2]),
    .north_b           (b_link[0][1]),
    .south_b           (b_link[1][1]),
    .north_drain       (south_slot_link[0][1]),
    .south_drain       (south_slot_link[1][1]),
    .west_clock_enable (clock_enable_link[0][1]),
    .east_clock_enable (clock_enable_link[0][2]),
    .west_scan_enable  (scan_enable_link[0][1]),
    .east_scan_enable  (scan_enable_link[0][2]),
    .west_scan_in      (scan_link[0][1]),
    .east_scan_out     (scan_link[0][2])
  );

  mac_tile u_tile_0_2 (
    .clk               (clk),
    .west_a            (a_link[0][2]),
    .east_a            (a_link[0][3]),
    .west_control      (control_link[0][2]),
    .east_control      (control_link[0][3]),
    .west_drain        (east_slot_link[0][2]),
    .east_drain        (east_slot_link[0][3]),
    .north_b           (b_link[0][2]),
    .south_b           (b_link[1][2]),
    .north_drain       (south_slot_link[0][2]),
    .south_drain       (south_slot_link[1][2]),
    .west_clock_enable (clock_enable_link[0][2]),
    .east_clock_enable (clock_enable_link[0][3]),
    .west_scan_enable  (scan_enable_link[0][2]),
    .east_scan_enable  (scan_enable_link[0][3]),
    .west_scan_in      (scan_link[0][2]),
    .east_scan_out     (scan_link[0][3])
  );

  mac_tile u_tile_0_3 (
    .clk               (clk),
    .west_a            (a_link[0][3]),
    .east_a            (a_link[0][4]),
    .west_control      (control_link[0][3]),
    .east_control      (control_link[0][4]),
    .west_drain        (east_slot_link[0][3]),
    .east_drain        (east_slot_link[0][4]),
    .north_b           (b_link[0][3]),
    .south_b           (b_link[1][3]),
    .north_drain       (south_slot_link[0][3]),
    .south_drain       (south_slot_link[1][3]),
    .west_clock_enable (clock_enable_link[0][3]),
    .east_clock_enable (clock_enable_link[0][4]),
    .west_scan_enable  (scan_enable_link[0][3]),
    .east_scan_enable  (scan_enable_link[0][4]),
    .west_scan_in      (scan_link[0][3]),
    .east_scan_out     (scan_link[0][4])
  );

  mac_tile u_tile_1_0 (
    .clk               (clk),
    .west_a            (a_link[1][0]),
    .east_a            (a_link[1][1]),
    .west_control      (control_link[1][0]),
    .east_control      (control_link[1][1]),
    .west_drain        (east_slot_link[1][0]),
    .east_drain        (east_slot_link[1][1]),
    .north_b           (b_link[1][0]),
    .south_b           (b_link[2][0]),
    .north_drain       (south_slot_link[1][0]),
    .south_drain       (south_slot_link[2][0]),
    .west_clock_enable (clock_enable_link[1][0]),
    .east_clock_enable (clock_enable_link[1][1]),
    .west_scan_enable  (scan_enable_link[1][0]),
    .east_scan_enable  (scan_enable_link[1][1]),
    .west_scan_in      (scan_link[1][0]),
    .east_scan_out     (scan_link[1][1])
  );

  mac_tile u_tile_1_1 (
    .clk               (clk),
    .west_a            (a_link[1][1]),
    .east_a            (a_link[1][2]),
    .west_control      (control_link[1][1]),
    .east_control      (control_link[1][2]),
    .west_drain        (east_slot_link[1][1]),
    .east_drain        (east_slot_link[1][2]),
    .north_b           (b_link[1][1]),
    .south_b           (b_link[2][1]),
    .north_drain       (south_slot_link[1][1]),
    .south_drain       (south_slot_link[2][1]),
    .west_clock_enable (clock_enable_link[1][1]),
    .east_clock_enable (clock_enable_link[1][2]),
    .west_scan_enable  (scan_enable_link[1][1]),
    .east_scan_enable  (scan_enable_link[1][2]),
    .west_scan_in      (scan_link[1][1]),
    .east_scan_out     (scan_link[1][2])
  );

  mac_tile u_tile_1_2 (
    .clk               (clk),
    .west_a            (a_link[1][2]),
    .east_a            (a_link[1][3]),
    .west_control      (control_link[1][2]),
    .east_control      (control_link[1][3]),
    .west_drain        (east_slot_link[1][2]),
    .east_drain        (east_slot_link[1][3]),
    .north_b           (b_link[1][2]),
    .south_b           (b_link[2][2]),
    .north_drain       (south_slot_link[1][2]),
    .south_drain       (south_slot_link[2][2]),
    .west_clock_enable (clock_enable_link[1][2]),
    .east_clock_enable (clock_enable_link[1][3]),
    .west_scan_enable  (scan_enable_link[1][2]),
    .east_scan_enable  (scan_enable_link[1][3]),
    .west_scan_in      (scan_link[1][2]),
    .east_scan_out     (scan_link[1][3])
  );

  mac_tile u_tile_1_3 (
    .clk               (clk),
    .west_a            (a_link[1][3]),
    .east_a            (a_link[1][4]),
    .west_control      (control_link[1][3]),
    .east_control      (control_link[1][4]),
    .west_drain        (east_slot_link[1][3]),
    .east_drain        (east_slot_link[1][4]),
    .north_b           (b_link[1][3]),
    .south_b           (b_link[2][3]),
    .north_drain       (south_slot_link[1][3]),
    .south_drain       (south_slot_link[2][3]),
    .west_clock_enable (clock_enable_link[1][3]),
    .east_clock_enable (clock_enable_link[1][4]),
    .west_scan_enable  (scan_enable_link[1][3]),
    .east_scan_enable  (scan_enable_link[1][4]),
    .west_scan_in      (scan_link[1][3]),
    .east_scan_out     (scan_link[1][4])
  );

  mac_tile u_tile_2_0 (
    .clk               (clk),
    .west_a            (a_link[2][0]),
    .east_a            (a_link[2][1]),
    .west_control      (control_link[2][0]),
    .east_control      (control_link[2][1]),
    .west_drain        (east_slot_link[2][0]),
    .east_drain        (east_slot_link[2][1]),
    .north_b           (b_link[2][0]),
    .south_b           (b_link[3][0]),
    .north_drain       (south_slot_link[2][0]),
    .south_drain       (south_slot_link[3][0]),
    .west_clock_enable (clock_enable_link[2][0]),
    .east_clock_enable (clock_enable_link[2][1]),
    .west_scan_enable  (scan_enable_link[2][0]),
    .east_scan_enable  (scan_enable_link[2][1]),
    .west_scan_in      (scan_link[2][0]),
    .east_scan_out     (scan_link[2][1])
  );

  mac_tile u_tile_2_1 (
    .clk               (clk),
    .west_a            (a_link[2][1]),
    .east_a            (a_link[2][2]),
    .west_control      (control_link[2][1]),
    .east_control      (control_link[2][2]),
    .west_drain        (east_slot_link[2][1]),
    .east_drain        (east_slot_link[2][2]),
    .north_b           (b_link[2][1]),
    .south_b           (b_link[3][1]),
    .north_drain       (south_slot_link[2][1]),
    .south_drain       (south_slot_link[3][1]),
    .west_clock_enable (clock_enable_link[2][1]),
    .east_clock_enable (clock_enable_link[2][2]),
    .west_scan_enable  (scan_enable_link[2][1]),
    .east_scan_enable  (scan_enable_link[2][2]),
    .west_scan_in      (scan_link[2][1]),
    .east_scan_out     (scan_link[2][2])
  );

  mac_tile u_tile_2_2 (
    .clk               (clk),
    .west_a            (a_link[2][2]),
    .east_a            (a_link[2][3]),
    .west_control      (control_link[2][2]),
    .east_control      (control_link[2][3]),
    .west_drain        (east_slot_link[2][2]),
    .east_drain        (east_slot_link[2][3]),
    .north_b           (b_link[2][2]),
    .south_b           (b_link[3][2]),
    .north_drain       (south_slot_link[2][2]),
    .south_drain       (south_slot_link[3][2]),
    .west_clock_enable (clock_enable_link[2][2]),
    .east_clock_enable (clock_enable_link[2][3]),
    .west_scan_enable  (scan_enable_link[2][2]),
    .east_scan_enable  (scan_enable_link[2][3]),
    .west_scan_in      (scan_link[2][2]),
    .east_scan_out     (scan_link[2][3])
  );

  mac_tile u_tile_2_3 (
    .clk               (clk),
    .west_a            (a_link[2][3]),
    .east_a            (a_link[2][4]),
    .west_control      (control_link[2][3]),
    .east_control      (control_link[2][4]),
    .west_drain        (east_slot_link[2][3]),
    .east_drain        (east_slot_link[2][4]),
    .north_b           (b_link[2][3]),
    .south_b           (b_link[3][3]),
    .north_drain       (south_slot_link[2][3]),
    .south_drain       (south_slot_link[3][3]),
    .west_clock_enable (clock_enable_link[2][3]),
    .east_clock_enable (clock_enable_link[2][4]),
    .west_scan_enable  (scan_enable_link[2][3]),
    .east_scan_enable  (scan_enable_link[2][4]),
    .west_scan_in      (scan_link[2][3]),
    .east_scan_out     (scan_link[2][4])
  );

  mac_tile u_tile_3_0 (
    .clk               (clk),
    .west_a            (a_link[3][0]),
    .east_a            (a_link[3][1]),
    .west_control      (control_link[3][0]),
    .east_control      (control_link[3][1]),
    .west_drain        (east_slot_link[3][0]),
    .east_drain        (east_slot_link[3][1]),
    .north_b           (b_link[3][0]),
    .south_b           (b_link[4][0]),
    .north_drain       (south_slot_link[3][0]),
    .south_drain       (south_slot_link[4][0]),
    .west_clock_enable (clock_enable_link[3][0]),
    .east_clock_enable (clock_enable_link[3][1]),
    .west_scan_enable  (scan_enable_link[3][0]),
    .east_scan_enable  (scan_enable_link[3][1]),
    .west_scan_in      (scan_link[3][0]),
    .east_scan_out     (scan_link[3][1])
  );

  mac_tile u_tile_3_1 (
    .clk               (clk),
    .west_a            (a_link[3][1]),
    .east_a            (a_link[3][2]),
    .west_control      (control_link[3][1]),
    .east_control      (control_link[3][2]),
    .west_drain        (east_slot_link[3][1]),
    .east_drain        (east_slot_link[3][2]),
    .north_b           (b_link[3][1]),
    .south_b           (b_link[4][1]),
    .north_drain       (south_slot_link[3][1]),
    .south_drain       (south_slot_link[4][1]),
    .west_clock_enable (clock_enable_link[3][1]),
    .east_clock_enable (clock_enable_link[3][2]),
    .west_scan_enable  (scan_enable_link[3][1]),
    .east_scan_enable  (scan_enable_link[3][2]),
    .west_scan_in      (scan_link[3][1]),
    .east_scan_out     (scan_link[3][2])
  );

  mac_tile u_tile_3_2 (
    .clk               (clk),
    .west_a            (a_link[3][2]),
    .east_a            (a_link[3][3]),
    .west_control      (control_link[3][2]),
    .east_control      (control_link[3][3]),
    .west_drain        (east_slot_link[3][2]),
    .east_drain        (east_slot_link[3][3]),
    .north_b           (b_link[3][2]),
    .south_b           (b_link[4][2]),
    .north_drain       (south_slot_link[3][2]),
    .south_drain       (south_slot_link[4][2]),
    .west_clock_enable (clock_enable_link[3][2]),
    .east_clock_enable (clock_enable_link[3][3]),
    .west_scan_enable  (scan_enable_link[3][2]),
    .east_scan_enable  (scan_enable_link[3][3]),
    .west_scan_in      (scan_link[3][2]),
    .east_scan_out     (scan_link[3][3])
  );

  mac_tile u_tile_3_3 (
    .clk               (clk),
    .west_a            (a_link[3][3]),
    .east_a            (a_link[3][4]),
    .west_control      (control_link[3][3]),
    .east_control      (control_link[3][4]),
    .west_drain        (east_slot_link[3][3]),
    .east_drain        (east_slot_link[3][4]),
    .north_b           (b_link[3][3]),
    .south_b           (b_link[4][3]),
    .north_drain       (south_slot_link[3][3]),
    .south_drain       (south_slot_link[4][3]),
    .west_clock_enable (clock_enable_link[3][3]),
    .east_clock_enable (clock_enable_link[3][4]),
    .west_scan_enable  (scan_enable_link[3][3]),
    .east_scan_enable  (scan_enable_link[3][4]),
    .west_scan_in      (scan_link[3][3]),
    .east_scan_out     (scan_link[3][4])
  );

  // DRAIN CAPTURE
  logic                check_flushing;
  logic                south_arriving;
  logic                south_valid;
  logic                south_error;
  logic [ROW_BITS-1:0] south_data;
  logic                east_arriving;
  logic                east_valid;
  logic                east_error;
  logic [ROW_BITS-1:0] east_data;

  mac_drain_capture #(
    .EASTBOUND (1'b0)
  ) u_south_capture (
    .clk            (clk),
    .core_reset     (core_reset),
    .check_flushing (check_flushing),
    .rows           (south_rows),
    .row_arriving   (south_arriving),
    .row_valid      (south_valid),
    .row_error      (south_error),
    .row_data       (south_data)
  );

  mac_drain_capture #(
    .EASTBOUND (1'b1)
  ) u_east_capture (
    .clk            (clk),
    .core_reset     (core_reset),
    .check_flushing (check_flushing),
    .rows           (east_rows),
    .row_arriving   (east_arriving),
    .row_valid      (east_valid),
    .row_error      (east_error),
    .row_data       (east_data)
  );

  // CHECK SCHEDULER
  logic         judge_compare;
  logic         judge_last;
  logic         judge_error;
  logic         judged_last;
  logic         judged_mismatch;
  logic [2:0]   memory_enable;
  logic         memory_write;
  logic [5:0]   memory_address;
  logic         parity_write;
  logic [5:0]   parity_address;
  logic         output_request;
  logic [5:0]   output_address;
  logic [1:0]   output_word;
  logic         output_grant;
  logic [1:0]   half_full;
  logic [1:0]   half_done;

  mac_check_scheduler u_check_scheduler (
    .clk             (clk),
    .core_reset      (core_reset),
    .flushing        (flushing),
    .check_flushing  (check_flushing),
    .south_arriving  (south_arriving),
    .south_valid     (south_valid),
    .south_error     (south_error),
    .east_arriving   (east_arriving),
    .east_valid      (east_valid),
    .east_error      (east_error),
    .judge_compare   (judge_compare),
    .judge_last      (judge_last),
    .judge_error     (judge_error),
    .judged_last     (judged_last),
    .judged_mismatch (judged_mismatch),
    .memory_enable   (memory_enable),
    .memory_write    (memory_write),
    .memory_address  (memory_address),
    .parity_write    (parity_write),
    .parity_address  (parity_address),
    .output_request  (output_request),
    .output_address  (output_address),
    .output_word     (output_word),
    .output_grant    (output_grant),
    .half_full       (half_full),
    .half_done       (half_done),
    .verdict_pass    (verdict_pass),
    .verdict_retry   (verdict_retry),
    .verdict_fault   (verdict_fault),
    .buffer_free     (buffer_free),
    .tile_passed     (tile_passed),
    .tile_retried    (tile_retried),
    .mismatch_fault  (mismatch_fault)
  );

  // COMPARATOR AND BUFFER
  logic [3*256-1:0] read_data;
  logic [2:0]       row_parity;
  logic             output_parity;

  mac_comparator u_comparator (
    .clk                         (clk),
    .core_reset                  (core_reset),
    .east_data                   (east_data),
    .read_data                   (read_data),
    .judge_compare               (judge_compare),
    .judge_last                  (judge_last),
    .judge_error                 (judge_error),
    .judged_last                 (judged_last),
    .judged_mismatch             (judged_mismatch),
    .row_parity                  (row_parity),
    .compare_arm                 (compare_arm),
    .compare_lane                (compare_lane),
    .inject_generation           (inject_generation),
    .compare_injected            (compare_injected),
    .compare_injected_generation (compare_injected_generation)
  );

  mac_result_buffer u_result_buffer (
    .clk            (clk),
    .memory_enable  (memory_enable),
    .memory_write   (memory_write),
    .memory_address (memory_address),
    .write_data     (south_data),
    .read_data      (read_data),
    .parity_write   (parity_write),
    .parity_address (parity_address),
    .row_parity     (row_parity),
    .output_address (output_address),
    .output_word    (output_word),
    .output_parity  (output_parity)
  );

  // RESULT OUTPUT
  mac_result_output u_result_output (
    .clk                        (clk),
    .core_reset                 (core_reset),
    .output_reset_n             (output_reset_n),
    .half_full                  (half_full),
    .half_done                  (half_done),
    .output_request             (output_request),
    .output_address             (output_address),
    .output_word                (output_word),
    .output_grant               (output_grant),
    .read_data                  (read_data),
    .output_parity              (output_parity),
    .output_arm                 (output_arm),
    .output_bit                 (output_bit),
    .inject_generation          (inject_generation),
    .output_injected            (output_injected),
    .output_injected_generation (output_injected_generation),
    .parity_fault               (parity_fault),
    .sending                    (sending),
    .res_valid                  (res_valid),
    .res_data                   (res_data),
    .res_first                  (res_first),
    .res_last                   (res_last),
    .res_ready                  (res_ready)
  );

endmodule
