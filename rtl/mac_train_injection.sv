// Injection of the empty drain trains into the north lanes for pass one and the west lanes for pass two.
module mac_train_injection
  import mac_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_reset,
  input  logic [CONTROL_WIDTH-1:0]          last_lane_control,  // control word entering the last west lane
  input  logic                              flush_south,
  input  logic                              flush_east,
  output logic                              train_window,
  output logic [ARRAY_SIDE*DRAIN_WIDTH-1:0] north_drain,
  output logic [ARRAY_SIDE*DRAIN_WIDTH-1:0] west_drain
);

  // START
  // The last beat's control word enters the last west lane in T + 22, where T is the cycle in which the beat
  // is in PE (0, 0). The start register, the window and the lane registers then put slot 0 on the tile inputs
  // in T + 25, the earliest cycle at which PE (0, 23) and PE (23, 0) can fill it.
  logic pass_ends;
  logic start_south;
  logic start_east;

  assign pass_ends = last_lane_control[CONTROL_VALID] & last_lane_control[CONTROL_LAST];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_south <= 1'b0;
      start_east <= 1'b0;
    end else begin
      start_south <= pass_ends & ~last_lane_control[CONTROL_PASS] | flush_south;
      start_east <= pass_ends & last_lane_control[CONTROL_PASS] | flush_east;
    end
  end

  // WINDOW
  // Trains are at least 47 cycles apart, so one slot counter serves both directions.
  localparam logic [4:0] LAST_SLOT = 5'(ARRAY_SIDE - 1);

  logic       window_south;
  logic       window_east;
  logic [4:0] slots_left;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_south <= 1'b0;
      window_east <= 1'b0;
      slots_left <= '0;
    end else if (start_south | start_east) begin
      window_south <= start_south;
      window_east <= start_east;
      slots_left <= LAST_SLOT;
    end else if (slots_left != 5'd0) begin
      slots_left <= slots_left - 5'd1;
    end else begin
      window_south <= 1'b0;
      window_east <= 1'b0;
    end
  end

  assign train_window = window_south | window_east;

  // LANE REGISTERS
  // One tag register per lane, placed beside its lane in the north or west strip. They hold the slot's
  // absence, because the kit's scan flops have only an inverted output. Data and occupied stay 0.
  logic [ARRAY_SIDE-1:0] north_vacant;
  logic [ARRAY_SIDE-1:0] west_vacant;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      north_vacant <= '1;
      west_vacant <= '1;
    end else begin
      north_vacant <= {ARRAY_SIDE{~window_south}};
      west_vacant <= {ARRAY_SIDE{~window_east}};
    end
  end

  for (genvar lane = 0; lane < ARRAY_SIDE; lane++) begin : g_lane
    logic [DRAIN_WIDTH-1:0] north_slot;
    logic [DRAIN_WIDTH-1:0] west_slot;

    always_comb begin
      north_slot = '0;
      north_slot[DRAIN_PRESENT] = ~north_vacant[lane];
      west_slot = '0;
      west_slot[DRAIN_PRESENT] = ~west_vacant[lane];
      west_slot[DRAIN_DIRECTION] = 1'b1;
    end

    assign north_drain[DRAIN_WIDTH*lane +: DRAIN_WIDTH] = north_slot;
    assign west_drain[DRAIN_WIDTH*lane +: DRAIN_WIDTH] = west_slot;
  end

  // CHECKS
  start_apart : assert property (@(posedge clk) disable iff (core_reset)
    (start_south | start_east) |-> ~train_window);

endmodule
