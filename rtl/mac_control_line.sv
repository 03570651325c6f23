// Delay line for the control word, tapped once per array lane.
module mac_control_line
  import mac_pkg::*;
#(
  parameter int WIDTH = CONTROL_WIDTH,      // bit 0 is the valid bit
  parameter int TAPS = ARRAY_SIDE
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic [WIDTH-1:0]      word,
  output logic [TAPS*WIDTH-1:0] taps
);

  logic [WIDTH-1:0] stage [TAPS];

  assign stage[0] = word;

  // STAGES
  // Only the valid bits are reset. The other fields are read only beside a valid bit, so they load with it
  // and share the clock gate of the operand stages beside them.
  for (genvar index = 1; index < TAPS; index++) begin : g_stage
    always_ff @(posedge clk) begin
      if (core_reset)
        stage[index][0] <= 1'b0;
      else
        stage[index][0] <= stage[index-1][0];
    end

    if (WIDTH > 1) begin : g_fields
      always_ff @(posedge clk) begin
        if (stage[index-1][0])
          stage[index][WIDTH-1:1] <= stage[index-1][WIDTH-1:1];
      end
    end
  end

  // TAPS
  for (genvar index = 0; index < TAPS; index++) begin : g_tap
    assign taps[WIDTH*index +: WIDTH] = stage[index];
  end

endmodule
