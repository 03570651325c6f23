// Reset synchronizer with a synchronous release and an asynchronous or synchronous assertion.
module mac_reset_synchronizer #(
  parameter bit SYNCHRONOUS_ASSERTION = 1'b0,
  parameter bit OUTPUT_COPY = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n,
  output logic output_reset_n
);

  logic synchronized_n;

  // RESET OF THE LOGIC
  // With a synchronous assertion a plain synchronizer samples the pin, so the reset reaches
  // every register at a clock edge, in step with its release. Registers that it does not clear,
  // such as those of the other reset's domain, then never see it change inside a cycle. With an
  // asynchronous assertion the two stages are cleared by the pin, and they may serve only
  // registers that the reset clears.
  if (SYNCHRONOUS_ASSERTION) begin : g_synchronous
    mac_synchronizer pin_synchronizer (
      .clk      (clk),
      .data_in  (reset_in_n),
      .data_out (synchronized_n)
    );
  end else begin : g_asynchronous
    logic [1:0] stages;

    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n)
        stages <= 2'b00;
      else
        stages <= {stages[0], 1'b1};
    end

    assign synchronized_n = stages[1];
  end

  // Test mode hands the reset pin straight to the logic, so scan controls it.
  assign reset_n = test_mode ? reset_in_n : synchronized_n;

  // OUTPUT COPY
  // A synchronizer of its own gates only the block's handshake outputs, which must fall as soon
  // as the pin does. It is cleared by the pin at once and releases on the same edge as the
  // logic's reset, unless the release falls in the window where a synchronizer may take one
  // more cycle.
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
