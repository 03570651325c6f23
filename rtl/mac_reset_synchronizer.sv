// Reset synchronizer with asynchronous assertion and synchronous release.
module mac_reset_synchronizer #(
  parameter bit OUTPUT_COPY = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n,
  output logic output_reset_n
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

  // OUTPUT COPY
  // A synchronizer of its own gates only the block's handshake outputs. The reset tree behind
  // stages[1] reaches every register and is too slow for an output's budget. Both are cleared
  // by the pin at once, and both release on the same edge unless the release falls in the
  // window where a synchronizer may take one more cycle.
  if (OUTPUT_COPY) begin : g_output_copy
    logic [1:0] output_stages;

    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n)
        output_stages <= 2'b00;
      else
        output_stages <= {output_stages[0], 1'b1};
    end

    assign output_reset_n = test_mode ? reset_in_n : output_stages[1];
  end else begin : g_no_output_copy
    assign output_reset_n = reset_n;
  end

endmodule
