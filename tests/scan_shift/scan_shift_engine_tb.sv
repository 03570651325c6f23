// Shifts through the 21 scan chains of the top's final netlist, with both resets held inactive.
module scan_shift_engine_tb;

  logic        clock;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  mac_engine dut (
    .clk         (clock),
    .pclk        (clock),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .opa_valid   (1'b0),
    .opa_data    ('0),
    .opa_ready   (),
    .opb_valid   (1'b0),
    .opb_data    ('0),
    .opb_ready   (),
    .op_replay   (),
    .res_valid   (),
    .res_data    (),
    .res_first   (),
    .res_last    (),
    .res_ready   (1'b0),
    .fault       (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_pprot   ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr ()
  );

  scan_shift_checker #(.CHAINS(21)) shifter (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
