// Operand skew line that delays lane i by i cycles on its way to the array edge.
module mac_skew_line
  import mac_pkg::*;
(
  input  logic                                clk,
  input  logic [ARRAY_SIDE-2:0]               shift,        // beat in stage s is valid
  input  logic [ARRAY_SIDE*OPERAND_WIDTH-1:0] word,
  output logic [ARRAY_SIDE*OPERAND_WIDTH-1:0] lanes
);

  // LANE 0
  assign lanes[OPERAND_WIDTH-1:0] = word[OPERAND_WIDTH-1:0];

  // DELAYED LANES
  // Stage s of every lane holds the beat that entered s cycles ago, so one valid bit per stage gates the
  // whole column of stages and idle stages keep their clocks off.
  // Odd stages hold the operand inverted. The kit's scan flops have only an inverted output, so a chain that
  // inverts at every stage needs no inverter between its flops.
  for (genvar lane = 1; lane < ARRAY_SIDE; lane++) begin : g_lane
    logic [OPERAND_WIDTH-1:0] stage [1:lane];

    always_ff @(posedge clk) begin
      if (shift[0])
        stage[1] <= ~word[OPERAND_WIDTH*lane +: OPERAND_WIDTH];
    end

    for (genvar index = 2; index <= lane; index++) begin : g_stage
      always_ff @(posedge clk) begin
        if (shift[index-1])
          stage[index] <= ~stage[index-1];
      end
    end

    if (lane % 2 == 1) begin : g_odd
      assign lanes[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = ~stage[lane];
    end else begin : g_even
      assign lanes[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = stage[lane];
    end
  end

endmodule
