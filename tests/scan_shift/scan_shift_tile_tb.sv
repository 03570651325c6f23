// Shifts through the four scan chains of the tile's final netlist, with its root clock gate disabled.
module scan_shift_tile_tb;

  logic       clock;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic       east_scan_enable;

  mac_tile dut (
    .clk               (clock),
    .west_scan_enable  (1'b1),
    .east_scan_enable  (east_scan_enable),
    .west_scan_in      (scan_in),
    .east_scan_out     (scan_out),
    .west_a            ('0),
    .west_control      ('0),
    .west_drain        ('0),
    .west_clock_enable ('0),
    .north_b           ('0),
    .north_drain       ('0),
    .east_a            (),
    .east_control      (),
    .east_drain        (),
    .east_clock_enable (),
    .south_b           (),
    .south_drain       ()
  );

  scan_shift_checker #(.CHAINS(4)) shifter (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The scan enable passes on to the next tile of the row.
  always @(negedge clock)
    if (east_scan_enable !== 1'b1)
      $display("SCAN_SHIFT ERROR east_scan_enable is %b at %0t", east_scan_enable, $time);

endmodule
