// Capture register stage for one array drain, with the slot tag checks.
module mac_drain_capture
  import mac_pkg::*;
#(
  parameter bit EASTBOUND = 1'b0            // 0 south drain (pass one), 1 east drain (pass two)
) (
  input  logic                                    clk,
  input  logic                                    core_reset,
  input  logic                                    check_flushing,
  input  logic [ARRAY_SIDE*DRAIN_WIDTH-1:0]       rows,
  output logic                                    row_arriving,
  output logic                                    row_valid,
  output logic                                    row_error,
  output logic [ARRAY_SIDE*ACCUMULATOR_WIDTH-1:0] row_data
);

  // SLOTS OF THIS DRAIN'S DIRECTION
  // The last PE of a lane also shows the slots of the other direction that pass it, so
  // only slots whose direction bit matches this drain count, and none during the flush.
  logic [ARRAY_SIDE-1:0]                    slot_present;
  logic [ARRAY_SIDE-1:0]                    slot_occupied;
  logic [ARRAY_SIDE*ACCUMULATOR_WIDTH-1:0] held;

  for (genvar lane = 0; lane < ARRAY_SIDE; lane++) begin : g_lane
    logic [DRAIN_WIDTH-1:0] slot;

    assign slot = rows[DRAIN_WIDTH*lane +: DRAIN_WIDTH];
    assign slot_present[lane] = slot[DRAIN_PRESENT] && (slot[DRAIN_DIRECTION] == EASTBOUND) && !check_flushing;
    assign slot_occupied[lane] = slot[DRAIN_OCCUPIED];

    always_ff @(posedge clk) begin
      if (slot_present[lane])
        held[ACCUMULATOR_WIDTH*lane +: ACCUMULATOR_WIDTH] <= slot[DRAIN_DATA +: ACCUMULATOR_WIDTH];
    end
  end

  // The kit's flops have inverting outputs only, so the rows leave inverted at no cost. Pass-two
  // rows, which travel inverted, come out true, and pass-one rows go to the buffer inverted.
  assign row_data = ~held;

  // TAGS
  logic [ARRAY_SIDE-1:0] present;
  logic [ARRAY_SIDE-1:0] occupied;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      present <= '0;
      occupied <= '0;
    end else begin
      present <= slot_present;
      occupied <= slot_occupied;
    end
  end

  // ROW STROBES AND TAG CHECK
  // The last lane ends beside the SRAMs, so its present bit, taken before the register,
  // times the SRAM port one cycle ahead of the captured row.
  assign row_arriving = slot_present[ARRAY_SIDE-1];
  assign row_valid = |present;
  assign row_error = row_valid && !(&(present & occupied));

endmodule
