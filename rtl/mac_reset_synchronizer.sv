// Reset synchronizer with asynchronous assertion and synchronous release.
module mac_reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n
);

  logic [1:0] stages;

  // These are the only asynchronously reset flops of the design.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // Test mode hands the reset pin straight to the logic, so scan controls it.
  assign reset_n = test_mode ? reset_in_n : stages[1];

endmodule
