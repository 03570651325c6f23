module race_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mac_pkg::*;

  localparam string LABEL = "RACE_RESET";
  localparam int DEPTH = 8;
  localparam int OPERAND_SEED = 29;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int WAIT_LIMIT = 3000;

  // CLOCKS
  // pclk's period is 10.02 ns against clk's 1 ns, so the phase between the clocks moves by 20 ps
  // every pclk cycle and runs through a whole clk period every 50 pclk cycles. pclk's rising
  // edges never meet a clk edge.
  localparam bit      RESETS_START_HIGH = 1'b0;
  localparam realtime PCLK_PHASE = 0.3;
  localparam realtime PCLK_HALF_PERIOD = 5.01;
  localparam realtime CLOCK_PERIOD = 1.0;
  localparam int      PHASE_BINS = 50;      // of 20 ps each
  localparam int      SWEEP_READS = 50;

  // RESETS
  localparam int PRESETN_CYCLES = 5;        // pclk cycles
  localparam int RST_N_CYCLES = 6;          // clk cycles

  // Where a reset falls, in clk periods after the edge that begins the cycle in which the core
  // end's request is pending. 0 and 1 are the edges that begin and end that cycle.
  localparam int  POINTS = 5;
  localparam real POINT [POINTS] = '{0.0, 0.05, 0.5, 0.995, 1.0};

  // REGISTERS UNDER TEST
  localparam logic [11:0] RETRY_LIMIT_ADDRESS = 12'h01c;
  localparam logic [11:0] REVISION_ADDRESS = 12'h020;
  localparam logic [31:0] REVISION = 32'h130;
  localparam logic [31:0] DEPTH_RESET = 32'h40;
  localparam logic [31:0] DEPTH_MARKER = 32'h80;
  localparam logic [31:0] LIMIT_RESET = 32'h10;
  localparam logic [31:0] LIMIT_WRITTEN = 32'h0f;
  localparam logic [31:0] PARITY_FAULT = 32'h5;
  localparam logic [31:0] OUTPUT_ARM = 32'h00070002;    // output_bit 7
  localparam int          OUTPUT_BIT = 7;

  // RUN
  // write: presetn falls in the pending cycle of a write to DEPTH, RETRY_LIMIT or FAULT.
  // read: rst_n falls in the pending cycle of a read of DEPTH.
  string run;
  int    failures;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("run=%s", run))
      run = "write";
    failures = 0;
  end

`include "../survivors/engine_harness.svh"
`include "race_stream.svh"

  // EDGE TIMES
  // A change is at an edge when it falls in the time step of the last rising clk edge, or of the
  // next one before the bench has seen it.
  realtime last_edge = 0.0;
  bit      watching = 1'b0;
  int      late_changes = 0;

  always @(posedge clk)
    last_edge = $realtime;

  function automatic bit at_edge();
    longint now;
    longint edge_time;

    now = longint'($realtime * 1000.0);
    edge_time = longint'(last_edge * 1000.0);
    return now == edge_time || now == edge_time + longint'(CLOCK_PERIOD * 1000.0);
  endfunction

  task automatic check_change(input string name);
    if (watching && !at_edge()) begin
      late_changes++;
      fail($sformatf("%s changed at %t, %.3f ns after the clk edge", name, $realtime, $realtime - last_edge));
    end
  endtask

  // CORE END AND REGISTER FILE
  // The request registers behind the read data and the error change at pclk edges while no
  // request is pending, so those two are watched only while one is.
  always @(dut.u_register_file.write)
    check_change("write");
  always @(dut.u_register_file.access)
    check_change("access");
  always @(dut.u_apb_bridge.pending)
    check_change("pending");
  always @(dut.u_apb_bridge.core_reset)
    check_change("core_reset");
  always @(dut.u_register_file.access_read_data)
    if (dut.u_apb_bridge.pending)
      check_change("access_read_data");
  always @(dut.u_register_file.access_error)
    if (dut.u_apb_bridge.pending)
      check_change("access_error");

  int core_accesses = 0;
  int core_writes = 0;

  always @(posedge clk) begin
    if (dut.u_register_file.access)
      core_accesses++;
    if (dut.u_register_file.write)
      core_writes++;
  end

  // ACCESS LENGTHS
  // In pclk cycles at the ports, from the setup phase to the edge at which the master sees
  // apb_pready, for every transfer that presetn did not cut. A transfer whose setup phase is the
  // first pclk cycle after presetn rises must take 6, and every other one 5.
  int lengths [int];
  int phases [int];
  int since_presetn = 0;                    // rising pclk edges since presetn rose
  int transfer_cycles = 0;
  int expected_length = 0;
  bit transfer_cut = 1'b0;

  always @(negedge presetn)
    if (apb_psel)
      transfer_cut = 1'b1;

  always @(posedge pclk) begin
    since_presetn = presetn ? since_presetn + 1 : 0;
    if (!apb_psel) begin
      transfer_cycles = 0;
      transfer_cut = 1'b0;
    end else begin
      if (transfer_cycles == 0) begin
        expected_length = since_presetn == 2 ? 6 : 5;
        phases[int'($floor(($realtime - last_edge) / CLOCK_PERIOD * PHASE_BINS)) % PHASE_BINS]++;
      end
      transfer_cycles++;
      if (apb_penable && apb_pready) begin
        if (!transfer_cut) begin
          lengths[transfer_cycles]++;
          if (transfer_cycles != expected_length)
            fail($sformatf("a transfer to %03h took %0d pclk cycles, expected %0d", apb_paddr, transfer_cycles,
                           expected_length));
        end
        transfer_cycles = 0;
        transfer_cut = 1'b0;
      end
    end
  end

  // CUT ACCESS
  // A transfer that presetn may abandon. The master drops psel as soon as presetn falls.
  task automatic cut_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? 4'hf : 4'h0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk or negedge presetn); while (presetn && !apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // RESET IN THE PENDING CYCLE
  // Waits for the core end's request to become pending, pulls the reset low at the point, holds
  // it and lets it go at a falling edge of its own clock.
  task automatic reset_in_pending(input bit core, input real point);
    @(posedge dut.u_apb_bridge.pending);
    if (!at_edge())
      fail("pending rose between clk edges");
    if (point > 0.0)
      #(point * CLOCK_PERIOD);
    if (core) begin
      rst_n = 1'b0;
      repeat (RST_N_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end else begin
      presetn = 1'b0;
      repeat (PRESETN_CYCLES) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
    end
  endtask

  function automatic string point_name(input real point);
    return $sformatf("%.1f%%", 100.0 * point);
  endfunction

  // WRITE CASE
  // presetn cuts a write that changes a register from its old value to a new one. The register
  // must then read its old or its new value, the new one exactly if the core end wrote. The cut
  // write may reach the register file once at most, and the readback exactly once.
  int cases = 0;
  int took_effect = 0;

  task automatic write_case(input string name, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] old_value, input logic [31:0] new_value, input real point);
    string       title;
    bit          error;
    logic [31:0] unused;
    logic [31:0] value;
    int          accesses;
    int          writes;
    bit          written;

    title = $sformatf("%s write, presetn at %s", name, point_name(point));
    accesses = core_accesses;
    writes = core_writes;
    fork
      cut_access(1'b1, address, data, unused, error);
      reset_in_pending(1'b0, point);
    join
    written = core_writes != writes;

    // The readback starts in the first pclk cycle after presetn rises.
    apb_read(address, value);
    if (value !== old_value && value !== new_value)
      fail($sformatf("%s: %s reads %0h, neither %0h nor %0h", title, name, value, old_value, new_value));
    else if ((value === new_value) != written)
      fail($sformatf("%s: %s reads %0h, but the core end %s", title, name, value,
                     written ? "wrote" : "did not write"));
    if (core_writes - writes > 1 || core_accesses - accesses != core_writes - writes + 1)
      fail($sformatf("%s: %0d accesses and %0d writes reached the register file with the readback", title,
                     core_accesses - accesses, core_writes - writes));
    $display("%s %s: the core end %s, %s reads %0h", LABEL, title, written ? "wrote" : "did not write", name,
             value);
    cases++;
    took_effect += written;
  endtask

  // READ CASE
  // rst_n cuts a read of DEPTH, which holds the marker. The answer is refused with data 0 or
  // holds a whole value of DEPTH, and after the core reset DEPTH reads its reset value.
  int refused = 0;

  task automatic read_case(input real point);
    bit          error;
    logic [31:0] value;
    int          accesses;

    accesses = core_accesses;
    fork
      cut_access(1'b0, DEPTH_ADDRESS, '0, value, error);
      reset_in_pending(1'b1, point);
    join
    if (error && value !== 32'h0)
      fail($sformatf("DEPTH read, rst_n at %s: refused with data %0h", point_name(point), value));
    else if (!error && value !== DEPTH_MARKER && value !== DEPTH_RESET)
      fail($sformatf("DEPTH read, rst_n at %s: served %0h, neither %0h nor %0h", point_name(point), value,
                     DEPTH_MARKER, DEPTH_RESET));
    if (core_accesses - accesses > 1)
      fail($sformatf("DEPTH read, rst_n at %s: %0d accesses reached the register file", point_name(point),
                     core_accesses - accesses));
    $display("%s DEPTH read, rst_n at %s: %s %0h", LABEL, point_name(point), error ? "refused with" : "served",
             value);
    cases++;
    refused += error;

    repeat (4) @(posedge clk);
    expect_register("DEPTH", DEPTH_ADDRESS, DEPTH_RESET);
    apb_write(DEPTH_ADDRESS, DEPTH_MARKER);
  endtask

  // FAULT
  // The parity fault of an output injection sets fault before each FAULT case.
  int arms = 0;

  task automatic raise_fault();
    apb_write(INJECT_ADDRESS, OUTPUT_ARM);
    arms++;
    for (int count = 0; !fault; count++) begin
      if (count == WAIT_LIMIT) begin
        fail("fault did not rise after the output injection");
        return;
      end
      @(posedge clk);
    end
    expect_register("FAULT", FAULT_ADDRESS, PARITY_FAULT);
  endtask

  // SEQUENCE
  initial begin
    release_resets();
    repeat (4) @(posedge clk);
    watching = 1'b1;

    // PHASE SWEEP
    // Reads with one idle pclk cycle between them end their setup phases 7 pclk cycles apart,
    // 140 ps further on in the clk period each time, so 50 of them meet every phase bin.
    for (int index = 0; index < SWEEP_READS; index++) begin
      logic [31:0] value;

      @(posedge pclk);
      apb_read(REVISION_ADDRESS, value);
      if (value !== REVISION)
        fail($sformatf("REVISION reads %0h", value));
    end

    if (run == "write") begin
      foreach (POINT[index])
        write_case("DEPTH", DEPTH_ADDRESS, DEPTH_MARKER, DEPTH_RESET, DEPTH_MARKER, POINT[index]);
      apb_write(DEPTH_ADDRESS, DEPTH_RESET);
      foreach (POINT[index]) begin
        write_case("RETRY_LIMIT", RETRY_LIMIT_ADDRESS, LIMIT_WRITTEN, LIMIT_RESET, LIMIT_WRITTEN, POINT[index]);
        apb_write(RETRY_LIMIT_ADDRESS, LIMIT_RESET);
      end

      // Tiles run only now, since the DEPTH cases leave depths that the source does not send.
      apb_write(DEPTH_ADDRESS, DEPTH);
      apb_write(CONTROL_ADDRESS, 32'h1);
      foreach (POINT[index]) begin
        raise_fault();
        write_case("FAULT", FAULT_ADDRESS, 32'h1, PARITY_FAULT, 32'h0, POINT[index]);
        if (fault)
          apb_write(FAULT_ADDRESS, 32'h1);
        expect_register("FAULT", FAULT_ADDRESS, 32'h0);
      end
      apb_write(CONTROL_ADDRESS, 32'h0);
      repeat (400) @(posedge clk);

      // Each arm inverted bit 7 of exactly one beat.
      begin
        int inverted;

        inverted = 0;
        foreach (shown_flips[index])
          if (shown_flips[index] != 0) begin
            inverted++;
            if (shown_flips[index] != 1 || shown_bits[index] != OUTPUT_BIT)
              fail($sformatf("the beat loaded at edge %0d inverted %0d bits, the lowest %0d", shown_edges[index],
                             shown_flips[index], shown_bits[index]));
          end
        if (inverted != arms)
          fail($sformatf("%0d beats inverted for %0d output arms", inverted, arms));
        if (marker_errors != 0)
          fail($sformatf("%0d beats with wrong res_first or res_last", marker_errors));
      end
      $display("%s %0d write cases, %0d written by the core end, %0d beats handed over", LABEL, cases, took_effect,
               handovers);
    end else if (run == "read") begin
      apb_write(DEPTH_ADDRESS, DEPTH_MARKER);
      foreach (POINT[index])
        read_case(POINT[index]);
      $display("%s %0d read cases, %0d refused", LABEL, cases, refused);
    end else begin
      fail("unknown run");
    end

    // ACCESS SUMMARY
    begin
      string summary;
      int    transfers;

      summary = "";
      transfers = 0;
      foreach (lengths[length]) begin
        summary = {summary, $sformatf(", %0d of %0d pclk cycles", lengths[length], length)};
        transfers += lengths[length];
      end
      $display("%s %0d whole transfers%s, setup phases ending at %0d of %0d phases of pclk to clk", LABEL, transfers,
               summary, phases.num(), PHASE_BINS);
      if (transfers == 0)
        fail("no whole transfer was seen");
    end
    $display("%s %0d changes off the clk edge", LABEL, late_changes);
    finish_run();
  end

endmodule
