// APB4 slave that carries register accesses from pclk to the core clock over a toggle handshake.
module mac_apb_bridge (
  // APB SIDE
  input  logic        pclk,
  input  logic        apb_reset_n,         // presetn synchronized into pclk
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  // Transfers start on psel alone, and the low address bits and the protection type are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic [11:0] apb_paddr,
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE SIDE
  input  logic        clk,
  input  logic        bridge_reset_n,      // apb_reset_n synchronized into clk
  input  logic        core_reset,
  output logic        access,
  output logic [11:2] access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic        request_toggle;
  logic        waiting;
  logic        ready;
  logic        start;
  logic        acknowledged;
  logic        acknowledge_toggle;
  logic        acknowledge_synced;
  logic        request_synced;
  logic        pending;
  logic [31:0] transfer_data;
  logic        transfer_error;
  logic [31:0] core_read_data;
  logic        core_error;

  // PCLK HANDSHAKE
  // A transfer is taken in any cycle with psel, so an access phase that began while the bridge was in reset
  // is still answered.
  assign start = apb_psel & ~waiting & ~ready;
  assign acknowledged = acknowledge_synced == request_toggle;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      ready <= 1'b0;
    end else begin
      ready <= waiting & acknowledged;
      if (start) begin
        request_toggle <= ~request_toggle;
        waiting <= 1'b1;
      end else if (acknowledged) begin
        waiting <= 1'b0;
      end
    end
  end

  // REQUEST HOLD
  // Address, direction, strobes and write data stay in these registers until the acknowledge returns, so the
  // core reads them as data qualified by the synchronized toggle.
  always_ff @(posedge pclk) begin
    if (start) begin
      access_address <= apb_paddr[11:2];
      access_write <= apb_pwrite;
      access_strobe <= apb_pstrb;
    end
  end

  // One register holds the write data on the way in and the read data on the way out.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      transfer_data <= '0;
      transfer_error <= 1'b0;
    end else if (start) begin
      transfer_data <= apb_pwdata;
    end else if (waiting & acknowledged) begin
      transfer_data <= core_read_data;
      transfer_error <= core_error;
    end
  end

  mac_synchronizer acknowledge_synchronizer (
    .clk      (pclk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synced)
  );

  assign access_write_data = transfer_data;
  assign apb_prdata = transfer_data;
  assign apb_pslverr = transfer_error;
  assign apb_pready = ready & apb_reset_n;

  // CORE END
  // Reset by presetn only, so a core reset alone never puts the two toggles out of step. presetn
  // reaches it through a two-flop synchronizer and clears the request toggle at the next pclk edge,
  // which may come at once. The request therefore passes three flops, so that the reset always gets
  // here first and no access is made from a toggle that the reset moved.
  mac_synchronizer #(
    .STAGES (3)
  ) request_synchronizer (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  assign pending = bridge_reset_n & (request_synced != acknowledge_toggle);
  assign access = pending & ~core_reset;

  always_ff @(posedge clk) begin
    if (!bridge_reset_n)
      acknowledge_toggle <= 1'b0;
    else if (pending)
      acknowledge_toggle <= ~acknowledge_toggle;
  end

  // While the core is in reset the request is answered with an error, read data 0 and no effect.
  always_ff @(posedge clk) begin
    if (pending) begin
      core_read_data <= core_reset ? '0 : access_read_data;
      core_error <= core_reset | access_error;
    end
  end

endmodule
