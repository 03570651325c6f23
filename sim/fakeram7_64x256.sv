// Behavioural simulation model of the kit's 64 x 256 single-port SRAM macro.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] words [64];

  // A write leaves the read port unchanged, as does a cycle without ce_in.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      else
        rd_out <= words[addr_in];
    end
  end

endmodule
