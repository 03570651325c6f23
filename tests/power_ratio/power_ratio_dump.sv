// Runs the top-level testbench on the final netlists and dumps the nets of both levels in one time window.
module power_ratio_dump;
  mac_engine_tb bench ();

  string dump_file = "power.vcd";
  real dump_from_ns = 0.0;
  real dump_to_ns = 0.0;

  // The nets of the top and of each tile are dumped, not the insides of the cells.
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
    void'($value$plusargs("dump_to_ns=%f", dump_to_ns));
    if (dump_to_ns > dump_from_ns) begin
      $dumpfile(dump_file);
      #(dump_from_ns);
      $dumpvars(1, bench.dut);
      $dumpvars(1, bench.dut.u_tile_0_0);
      $dumpvars(1, bench.dut.u_tile_0_1);
      $dumpvars(1, bench.dut.u_tile_0_2);
      $dumpvars(1, bench.dut.u_tile_0_3);
      $dumpvars(1, bench.dut.u_tile_1_0);
      $dumpvars(1, bench.dut.u_tile_1_1);
      $dumpvars(1, bench.dut.u_tile_1_2);
      $dumpvars(1, bench.dut.u_tile_1_3);
      $dumpvars(1, bench.dut.u_tile_2_0);
      $dumpvars(1, bench.dut.u_tile_2_1);
      $dumpvars(1, bench.dut.u_tile_2_2);
      $dumpvars(1, bench.dut.u_tile_2_3);
      $dumpvars(1, bench.dut.u_tile_3_0);
      $dumpvars(1, bench.dut.u_tile_3_1);
      $dumpvars(1, bench.dut.u_tile_3_2);
      $dumpvars(1, bench.dut.u_tile_3_3);
      // The dump stops a nanosecond after the window, so that the unknowns that $dumpoff
      // writes fall outside it.
      #(dump_to_ns - dump_from_ns + 1.0);
      $dumpoff;
      $dumpflush;
    end
  end
endmodule
