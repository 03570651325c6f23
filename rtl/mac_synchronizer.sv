// Two- or three-flop synchronizer for signals that come from another clock domain.
module mac_synchronizer #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  // Every bit is synchronized on its own, so a bus must change one bit at a time.
  always_ff @(posedge clk)
    first_stage <= data_in;

  if (STAGES == 3) begin : g_three
    logic [WIDTH-1:0] middle_stage;

    always_ff @(posedge clk) begin
      middle_stage <= first_stage;
      data_out <= middle_stage;
    end
  end else begin : g_two
    always_ff @(posedge clk)
      data_out <= first_stage;
  end

endmodule
