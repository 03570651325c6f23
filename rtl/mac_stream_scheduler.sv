// Stream scheduler that paces the operand passes, the flush and the tile clocks.
module mac_stream_scheduler
  import mac_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     core_reset,

  // REGISTER FILE
  input  logic                                     enable,
  input  logic [15:0]                              depth,
  input  logic                                     fault,
  output logic                                     flushing,
  output logic                                     busy,

  // CHECK SIDE
  input  logic                                     verdict_pass,
  input  logic                                     verdict_retry,
  input  logic                                     verdict_fault,
  input  logic                                     buffer_free,

  // STREAMS
  input  logic                                     a_valid,
  input  logic                                     b_valid,
  input  logic                                     a_space,
  input  logic                                     b_space,
  output logic                                     a_ready,
  output logic                                     b_ready,
  output logic                                     a_first,
  output logic                                     a_last,
  output logic                                     a_pass,
  output logic                                     op_replay,

  // ARRAY
  input  logic                                     pair,
  input  logic                                     train_window,
  output logic                                     flush_south,
  output logic                                     flush_east,
  output logic [TILES_PER_SIDE*TILES_PER_SIDE-1:0] tile_clock_enable
);

  // The last beats of two passes enter the array at least 48 cycles apart, one more than the drains need.
  localparam logic [15:0] PASS_SPACING = 16'(2 * ARRAY_SIDE);

  // Flush after a core reset, in cycles from the first cycle after the release. The southbound train
  // follows the last stale control word out of the array.
  localparam logic [6:0] FLUSH_LAST = 7'd127;
  localparam logic [6:0] FLUSH_SOUTH = 7'(ARRAY_SIDE);
  localparam logic [6:0] FLUSH_EAST = FLUSH_SOUTH + 7'(PASS_SPACING);

  // A hold of 48 keeps the tiles clocked until a beat's sum is in the last PE, one more cycle is margin.
  localparam logic [5:0] CLOCK_HOLD = 6'(2 * ARRAY_SIDE + 1);

  // SAMPLED REGISTER FILE
  // The register file sits at the south edge, so its levels take one register on the way here.
  logic        enable_sampled;
  logic        fault_sampled;
  logic [15:0] depth_sampled;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_sampled <= 1'b0;
      fault_sampled <= 1'b0;
    end else begin
      enable_sampled <= enable;
      fault_sampled <= fault;
    end
  end

  always_ff @(posedge clk) begin
    depth_sampled <= depth;
  end

  // VERDICT CROSSING
  // Two register stages carry the verdict from the southeast corner to this corner.
  logic [3:0] crossing_first;
  logic [3:0] crossing_second;
  logic       passed;
  logic       retried;
  logic       dropped;
  logic       free;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      crossing_first <= '0;
      crossing_second <= '0;
    end else begin
      crossing_first <= {verdict_pass, verdict_retry, verdict_fault, buffer_free};
      crossing_second <= crossing_first;
    end
  end

  assign {passed, retried, dropped, free} = crossing_second;

  // FLUSH
  logic [6:0] flush_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flushing <= 1'b1;
      flush_count <= '0;
    end else if (flushing) begin
      flush_count <= flush_count + 7'd1;
      if (flush_count == FLUSH_LAST)
        flushing <= 1'b0;
    end
  end

  assign flush_south = flushing & (flush_count == FLUSH_SOUTH);
  assign flush_east = flushing & (flush_count == FLUSH_EAST);

  // BEAT COUNTS
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    PASS,
    VERDICT
  } state_t;

  state_t      state;
  logic        pass;
  logic [15:0] tile_depth;
  logic [15:0] a_remaining;
  logic [15:0] b_remaining;
  logic        a_first_pending;
  logic        a_fire;
  logic        b_fire;
  logic        a_done;
  logic        b_done;

  assign a_fire = a_valid & a_ready;
  assign b_fire = b_valid & b_ready;

  // Done after this cycle's handshake.
  assign a_done = (a_remaining == 16'd0) | (a_remaining == 16'd1) & a_fire;
  assign b_done = (b_remaining == 16'd0) | (b_remaining == 16'd1) & b_fire;

  assign a_first = a_first_pending;
  assign a_last = a_remaining == 16'd1;
  assign a_pass = pass;

  // NEXT STATE
  logic        replay_pending;
  logic [5:0]  gap;
  logic        may_start;
  logic        start_tile;
  logic        enter_pass;
  logic        replay_next;
  logic        pass_one_done;
  logic        retry;
  logic [5:0]  spacing_left;
  state_t      state_next;

  assign may_start = enable_sampled & ~fault_sampled & free & ~flushing;
  assign start_tile = may_start & ((state == IDLE) | (state == VERDICT) & passed & ~retried & ~dropped);
  assign pass_one_done = (state == PASS) & a_done & b_done & ~pass;
  assign retry = (state == VERDICT) & retried;

  // Pass two's last beat transfers K + gap + 1 cycles or more after pass one's, so a gap of 47 - K cycles
  // keeps the two last beats 48 cycles apart when K is below 47.
  logic short_tile;

  assign short_tile = tile_depth < PASS_SPACING - 16'd1;
  assign spacing_left = 6'(PASS_SPACING - 16'd1) - tile_depth[5:0];

  always_comb begin
    state_next = state;
    enter_pass = 1'b0;
    replay_next = 1'b0;
    case (state)
      IDLE: begin
        if (start_tile & replay_pending) begin
          state_next = WAIT;
          replay_next = 1'b1;
        end else if (start_tile) begin
          state_next = PASS;
          enter_pass = 1'b1;
        end
      end
      WAIT: begin
        if (gap == 6'd0) begin
          state_next = PASS;
          enter_pass = 1'b1;
        end
      end
      PASS: begin
        if (a_done & b_done & ~pass) begin
          state_next = WAIT;
          replay_next = 1'b1;
        end else if (a_done & b_done) begin
          state_next = VERDICT;
        end
      end
      VERDICT: begin
        if (retried) begin
          state_next = WAIT;
          replay_next = 1'b1;
        end else if (dropped) begin
          state_next = IDLE;
        end else if (start_tile) begin
          state_next = PASS;
          enter_pass = 1'b1;
        end else if (passed) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // SCHEDULE REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      pass <= 1'b0;
      gap <= '0;
      replay_pending <= 1'b1;
      busy <= 1'b0;
      op_replay <= 1'b0;
    end else begin
      state <= state_next;
      op_replay <= replay_next;

      if (start_tile | retry)
        pass <= 1'b0;
      else if (pass_one_done)
        pass <= 1'b1;

      if (pass_one_done & short_tile)
        gap <= spacing_left;
      else if (gap != 6'd0)
        gap <= gap - 6'd1;

      if (start_tile)
        replay_pending <= 1'b0;

      if (start_tile)
        busy <= 1'b1;
      else if (state == VERDICT & (dropped | passed))
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_tile)
      tile_depth <= depth_sampled;
  end

  // STREAM COUNTERS AND READIES
  // A new tile's counts come straight from the sampled depth, because its tile depth loads in the same edge.
  logic [15:0] pass_depth;

  assign pass_depth = (state == WAIT) ? tile_depth : depth_sampled;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      a_remaining <= '0;
      b_remaining <= '0;
      a_first_pending <= 1'b0;
      a_ready <= 1'b0;
      b_ready <= 1'b0;
    end else begin
      if (enter_pass) begin
        a_remaining <= pass_depth;
        b_remaining <= pass_depth;
      end else begin
        if (a_fire)
          a_remaining <= a_remaining - 16'd1;
        if (b_fire)
          b_remaining <= b_remaining - 16'd1;
      end

      if (enter_pass)
        a_first_pending <= 1'b1;
      else if (a_fire)
        a_first_pending <= 1'b0;

      a_ready <= (enter_pass | (state == PASS) & ~a_done) & a_space;
      b_ready <= (enter_pass | (state == PASS) & ~b_done) & b_space;
    end
  end

  // TILE CLOCK ENABLES
  // Every beat and every train slot reloads the hold count, and the enables are registered one cycle ahead
  // of the tile edges they open. Each tile row takes four copies from the west strip beside it. The copies
  // hold the stop level, because the kit's scan flops have only an inverted output.
  logic [5:0]                               clock_hold;
  logic                                     activity;
  logic [TILES_PER_SIDE*TILES_PER_SIDE-1:0] tile_clock_stop;

  assign activity = pair | train_window;

  always_ff @(posedge clk) begin
    if (core_reset)
      clock_hold <= '0;
    else if (activity)
      clock_hold <= CLOCK_HOLD;
    else if (clock_hold != 6'd0)
      clock_hold <= clock_hold - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      tile_clock_stop <= '0;
    else
      tile_clock_stop <= {(TILES_PER_SIDE*TILES_PER_SIDE){~(flushing | activity | (clock_hold != 6'd0))}};
  end

  assign tile_clock_enable = ~tile_clock_stop;

  // CHECKS
  replay_alone : assert property (@(posedge clk) disable iff (core_reset) op_replay |-> ~a_ready & ~b_ready);

endmodule
