module race_inject_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mac_pkg::*;

  localparam string LABEL = "RACE_INJECT";
  localparam int DEPTH = 8;
  localparam int OPERAND_SEED = 17;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int WAIT_LIMIT = 3000;

  // CLOCKS
  // pclk runs at exactly a tenth of clk and rises 0.8 ns after a clk edge, so a write launched
  // at a pclk edge always reaches the core the same number of clk edges later. The bench
  // measures that number with the first write of each case and places the second one from it.
  localparam bit      RESETS_START_HIGH = 1'b0;
  localparam realtime PCLK_PHASE = 0.3;
  localparam realtime PCLK_HALF_PERIOD = 5.0;
  // clk edges from the launch of the first write to that of the second, whole pclk cycles
  localparam int      SECOND_LAUNCH = 150;

  // SWEEP
  // W - X runs over FIRST_OFFSET to LAST_OFFSET, and every offset from REQUIRED_FIRST to
  // REQUIRED_LAST must be met at least once.
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 4;
  localparam int REQUIRED_FIRST = -2;
  localparam int REQUIRED_LAST = 1;

  // INJECT VALUES
  localparam logic [31:0] OUTPUT_FIRST = 32'h00FB0002;     // output_bit 251
  localparam logic [31:0] OUTPUT_SECOND = 32'h00050002;    // output_bit 5
  localparam int          OUTPUT_FIRST_BIT = 251;
  localparam int          OUTPUT_SECOND_BIT = 5;
  localparam logic [31:0] COMPARE_FIRST = 32'h00000301;    // compare_lane 3
  localparam logic [31:0] COMPARE_SECOND = 32'h00001101;   // compare_lane 17
  localparam int          COMPARE_FIRST_LANE = 3;
  localparam int          COMPARE_SECOND_LANE = 17;

  // RUN
  // output: the sink stalls and lets one beat go at X, which loads the next from the buffer.
  // stream: the sink is always ready, and X is the first beat of a tile, loaded from the read.
  // compare: X is row 0 of a pass-two train.
  string run;
  bit    compare_side;
  bit    held_pass;                         // X is placed by letting a held pass two go
  int    failures;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("run=%s", run))
      run = "output";
    compare_side = run == "compare";
    held_pass = run != "output";
    failures = 0;
    if (run != "output" && run != "stream" && run != "compare")
      fail("unknown run");
  end

`include "../survivors/engine_harness.svh"
`include "race_stream.svh"

  // INTERNAL MONITOR
  // Numbers the edges at which the core end writes INJECT and at which a pass-two row is judged,
  // with the column that the comparator found different, and counts the comparator's injection
  // reports. The result beats are numbered by the sink. The verdicts are read at the ports and
  // from the registers.
  int inject_writes [$];
  int row_edges [$];
  int row_flips [$];
  int row_columns [$];
  int compare_reports = 0;

  always @(posedge clk) begin
    if (dut.u_register_file.write && dut.u_register_file.access_address == INJECT_ADDRESS[11:2])
      inject_writes.push_back(cycle);
    if (dut.u_comparator.judge_compare) begin
      int lowest;

      lowest = -1;
      for (int column = SIDE - 1; column >= 0; column--)
        if (dut.u_comparator.column_difference[column])
          lowest = column;
      row_edges.push_back(cycle);
      row_flips.push_back($countones(dut.u_comparator.column_difference));
      row_columns.push_back(lowest);
    end
    if (dut.u_comparator.compare_injected)
      compare_reports++;
  end

  // EVENTS
  // A result beat loaded into the output register, or a pass-two row judged, with what it
  // inverted: a bit of the beat or a column of the row.
  function automatic int event_count();
    return compare_side ? row_edges.size() : shown_edges.size();
  endfunction

  function automatic int event_edge(input int index);
    return compare_side ? row_edges[index] : shown_edges[index];
  endfunction

  function automatic int event_flips(input int index);
    return compare_side ? row_flips[index] : shown_flips[index];
  endfunction

  function automatic int event_mark(input int index);
    return compare_side ? row_columns[index] : shown_bits[index];
  endfunction

  function automatic string at_write(input int edge_number, input int write_edge);
    return $sformatf("W%s%0d", edge_number >= write_edge ? "+" : "", edge_number - write_edge);
  endfunction

  // TIMING RULE
  // The first arm is live until an event uses it, and at most until W + 1. The second arm is
  // live until an event uses it. An event at W or earlier must use a live first arm. At W + 1 an
  // event may use a live first or second arm, or neither. From W + 2 on an event must use a live
  // second arm. Nothing else may be inverted.
  bit    first_live;
  bit    second_live;
  int    injections;
  string injection_list;

  task automatic judge_event(input int offset, input int index, input int write_edge, input int first_mark,
                             input int second_mark);
    string place;
    string unit;
    int    edge_number;
    int    flips;
    int    mark;
    bit    used_first;
    bit    used_second;
    bit    allowed;

    edge_number = event_edge(index);
    flips = event_flips(index);
    mark = event_mark(index);
    unit = compare_side ? "column" : "bit";
    place = $sformatf("the %s at %s", compare_side ? "row" : "beat", at_write(edge_number, write_edge));
    used_first = flips == 1 && mark == first_mark && first_live && edge_number <= write_edge + 1;
    used_second = flips == 1 && mark == second_mark && second_live && edge_number > write_edge;
    allowed = flips == 0 || used_first || used_second;
    if (flips != 0) begin
      injections++;
      injection_list = {injection_list, $sformatf(" %0d at %s", mark, at_write(edge_number, write_edge))};
    end

    if (!allowed)
      fail($sformatf("W - X = %0d: %s inverted %s, which no live arm allows", offset, place,
                     flips == 1 ? $sformatf("%s %0d", unit, mark)
                                : $sformatf("%0d %ss, the lowest %0d", flips, unit, mark)));
    else if (edge_number <= write_edge && first_live && !used_first)
      fail($sformatf("W - X = %0d: %s did not use the first arm", offset, place));
    else if (edge_number >= write_edge + 2 && second_live && !used_second)
      fail($sformatf("W - X = %0d: the rewritten arm was lost, %s inverted nothing", offset, place));

    if (used_second || edge_number >= write_edge + 2)
      second_live = 1'b0;
    if (used_first || edge_number >= write_edge + 1)
      first_live = 1'b0;
  endtask

  // Events between cases must invert nothing.
  int judged = 0;

  task automatic judge_quiet_events();
    for (; judged < event_count(); judged++)
      if (event_flips(judged) != 0)
        fail($sformatf("the %s at edge %0d inverted %0d outside a case", compare_side ? "row" : "beat",
                       event_edge(judged), event_mark(judged)));
  endtask

  task automatic judge_case_events(input int offset, input int write_edge, input int first_mark,
                                   input int second_mark);
    for (; judged < event_count(); judged++)
      judge_event(offset, judged, write_edge, first_mark, second_mark);
  endtask

  // LAUNCH
  // Writes INJECT from the first pclk edge that comes at or after the given clk edge number,
  // and gives the number of the first clk edge after that pclk edge and the edge at which the
  // core end wrote. The transfer itself starts at the pclk edge after it.
  task automatic launch_inject(input logic [31:0] data, input int earliest, output int launch_edge,
                               output int write_edge);
    int writes;

    do @(posedge pclk); while (cycle < earliest);
    launch_edge = cycle;
    writes = inject_writes.size();
    apb_write(INJECT_ADDRESS, data);
    if (inject_writes.size() != writes + 1) begin
      fail($sformatf("INJECT write %08h reached the core %0d times", data, inject_writes.size() - writes));
      write_edge = -1;
    end else begin
      write_edge = inject_writes[$];
    end
  endtask

  // Returns at the given clk edge, in its own time step, and must be called before it.
  task automatic wait_edge(input int edge_number);
    if (cycle > edge_number)
      fail($sformatf("edge %0d was past when the bench came to it", edge_number));
    do @(posedge clk); while (cycle < edge_number);
  endtask

  int offsets_met [int];
  int cases = 0;

  task automatic close_case(input int offset, input int write_edge, input int event_edge_number);
    offsets_met[offset]++;
    $display("%s case %0d: W - X = %0d, W at edge %0d, X at edge %0d, %0d injections:%s", LABEL, cases, offset,
             write_edge, event_edge_number, injections, injection_list);
    cases++;
  endtask

  // OUTPUT CASE
  // The sink holds beat b in the output register and beats b + 1 and b + 2 in the buffer. res_ready
  // is high only in the cycle that ends at X, so beat b leaves and beat b + 1 loads at X. The sink
  // stalls again until W and X are 4 edges past, the bench reads FAULT and INJECT and clears the
  // fault, and res_ready is then high for 3 cycles, which loads three more beats.
  task automatic output_case(input int offset_wanted);
    int launch_edge;
    int second_launch;
    int first_write;
    int write_edge;
    int target;
    int first_event;
    int x_edge;
    int offset;
    int flips_at_x;

    for (int count = 0; !(dut.u_result_output.output_valid && dut.u_result_output.buffered == 2); count++) begin
      if (count == WAIT_LIMIT) begin
        fail("the output register and the buffer never filled");
        return;
      end
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    judge_quiet_events();

    // FIRST ARM
    launch_inject(OUTPUT_FIRST, 0, launch_edge, first_write);
    if (first_write < 0)
      return;
    target = first_write + SECOND_LAUNCH - offset_wanted;
    first_event = event_count();

    // SECOND ARM AND THE HANDOVER AT X
    fork
      launch_inject(OUTPUT_SECOND, launch_edge + SECOND_LAUNCH, second_launch, write_edge);
      begin
        wait_edge(target - 1);
        res_ready <= 1'b1;
        @(posedge clk);
        res_ready <= 1'b0;
      end
    join
    if (write_edge < 0)
      return;
    if (second_launch != launch_edge + SECOND_LAUNCH)
      fail($sformatf("the second write was launched at edge %0d, expected %0d", second_launch,
                     launch_edge + SECOND_LAUNCH));
    while (cycle < (write_edge > target ? write_edge : target) + 4)
      @(posedge clk);
    if (event_count() != first_event + 1) begin
      fail($sformatf("%0d beats loaded in the handover cycle", event_count() - first_event));
      return;
    end
    x_edge = event_edge(first_event);
    offset = write_edge - x_edge;
    flips_at_x = event_flips(first_event);

    first_live = 1'b1;
    second_live = 1'b1;
    injections = 0;
    injection_list = "";
    judge_case_events(offset, write_edge, OUTPUT_FIRST_BIT, OUTPUT_SECOND_BIT);
    expect_register("FAULT", FAULT_ADDRESS, flips_at_x != 0 ? 32'h5 : 32'h0);
    expect_register("INJECT", INJECT_ADDRESS, second_live ? OUTPUT_SECOND : OUTPUT_SECOND & ~32'h2);
    apb_write(FAULT_ADDRESS, 32'h1);

    // RELEASE
    @(posedge clk);
    res_ready <= 1'b1;
    repeat (3) @(posedge clk);
    res_ready <= 1'b0;
    repeat (4) @(posedge clk);
    begin
      int counted;

      counted = injections;
      judge_case_events(offset, write_edge, OUTPUT_FIRST_BIT, OUTPUT_SECOND_BIT);
      expect_register("FAULT", FAULT_ADDRESS, injections != counted ? 32'h5 : 32'h0);
    end
    expect_register("INJECT", INJECT_ADDRESS, OUTPUT_SECOND & ~32'h2);
    apb_write(FAULT_ADDRESS, 32'h1);
    close_case(offset, write_edge, x_edge);
  endtask

  // HELD CASE
  // Both streams stop at the first beat of a tile's pass two. The first arm is written, and the
  // pass is let go so that its first event comes at X: row 0 of its train, or the first beat of
  // the tile's result. A compare injection makes the attempt mismatch and the retry pass, so that
  // every case adds one to TILE_COUNT and to RETRY_COUNT and leaves FAULT at 0. An output
  // injection leaves the tile's verdict alone and raises the parity cause.
  int event_lag = -1;                       // edges from the release of pass two to its first event
  int tiles = 0;
  int retries = 0;

  task automatic wait_held(output bit held);
    held = 1'b0;
    for (int count = 0; count < WAIT_LIMIT; count++) begin
      @(posedge clk);
      if (a_taken == hold_at && b_taken == hold_at && opa_ready && opb_ready) begin
        held = 1'b1;
        return;
      end
    end
    fail($sformatf("the streams did not stop at beat %0d", hold_at));
  endtask

  // Lets the held pass go at the given edge and waits for the verdict of that attempt, and after
  // a retry for the retry's verdict too. Gives the verdicts as digits in order (1 pass, 2 retry,
  // 3 fault). The next pass two to stop at is set as soon as the first verdict is known.
  task automatic release_pass(input int release_edge, output int verdicts);
    int start;

    start = hold_at;
    verdicts = 0;
    wait_edge(release_edge - 1);
    hold_at <= -1;
    for (int count = 0; count < WAIT_LIMIT; count++) begin
      @(posedge clk);
      if (dut.u_register_file.tile_dropped) begin
        verdicts = verdicts * 10 + 3;
        return;
      end else if (dut.u_register_file.tile_retried) begin
        verdicts = verdicts * 10 + 2;
        if (verdicts == 2)
          hold_at <= start + 4 * DEPTH;
      end else if (dut.u_register_file.tile_passed) begin
        verdicts = verdicts * 10 + 1;
        if (verdicts == 1)
          hold_at <= start + 2 * DEPTH;
        return;
      end
    end
    fail("no verdict");
  endtask

  // The tile's whole result must have been shown before its beats are judged.
  task automatic wait_result(input int first_event);
    for (int count = 0; event_count() < first_event + BEATS; count++) begin
      if (count == WAIT_LIMIT) begin
        fail($sformatf("%0d of %0d result beats were loaded", event_count() - first_event, BEATS));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic held_case(input int offset_wanted);
    bit          held;
    logic [31:0] first_value;
    logic [31:0] second_value;
    int          first_mark;
    int          second_mark;
    int          launch_edge;
    int          second_launch;
    int          first_write;
    int          write_edge;
    int          target;
    int          first_event;
    int          x_edge;
    int          offset;
    int          reports;
    int          verdicts;

    first_value = compare_side ? COMPARE_FIRST : OUTPUT_FIRST;
    second_value = compare_side ? COMPARE_SECOND : OUTPUT_SECOND;
    first_mark = compare_side ? COMPARE_FIRST_LANE : OUTPUT_FIRST_BIT;
    second_mark = compare_side ? COMPARE_SECOND_LANE : OUTPUT_SECOND_BIT;
    wait_held(held);
    if (!held)
      return;
    repeat (4) @(posedge clk);
    judge_quiet_events();
    reports = compare_reports;

    // FIRST ARM
    launch_inject(first_value, 0, launch_edge, first_write);
    if (first_write < 0)
      return;
    target = first_write + SECOND_LAUNCH - offset_wanted;
    first_event = event_count();

    // SECOND ARM AND PASS TWO
    fork
      launch_inject(second_value, launch_edge + SECOND_LAUNCH, second_launch, write_edge);
      release_pass(target - event_lag, verdicts);
    join
    if (!compare_side)
      wait_result(first_event);
    if (second_launch != launch_edge + SECOND_LAUNCH)
      fail($sformatf("the second write was launched at edge %0d, expected %0d", second_launch,
                     launch_edge + SECOND_LAUNCH));
    if (write_edge < 0 || event_count() == first_event) begin
      fail($sformatf("no %s followed the release", compare_side ? "pass-two row" : "result beat"));
      return;
    end
    x_edge = event_edge(first_event);
    offset = write_edge - x_edge;

    first_live = 1'b1;
    second_live = 1'b1;
    injections = 0;
    injection_list = "";
    judge_case_events(offset, write_edge, first_mark, second_mark);
    if (compare_side && compare_reports - reports != injections)
      fail($sformatf("W - X = %0d: %0d injection reports for %0d rows inverted", offset,
                     compare_reports - reports, injections));

    // VERDICTS
    if (verdicts != (compare_side ? 21 : 1))
      fail($sformatf("W - X = %0d: verdicts %0d, expected %s", offset, verdicts,
                     compare_side ? "a retry and a pass" : "a pass"));
    tiles++;
    retries += compare_side;
    if (fault != !compare_side)
      fail($sformatf("W - X = %0d: fault is %0d", offset, fault));
    expect_register("FAULT", FAULT_ADDRESS, compare_side ? 32'h0 : 32'h5);
    expect_register("TILE_COUNT", TILE_COUNT_ADDRESS, tiles);
    expect_register("RETRY_COUNT", RETRY_COUNT_ADDRESS, retries);
    expect_register("INJECT", INJECT_ADDRESS, second_value & ~(compare_side ? 32'h1 : 32'h2));
    apb_write(FAULT_ADDRESS, 32'h1);
    close_case(offset, write_edge, x_edge);
  endtask

  // SEQUENCE
  initial begin
    bit held;
    int verdicts;

    res_ready = held_pass;
    release_resets();
    repeat (4) @(posedge clk);
    apb_write(DEPTH_ADDRESS, DEPTH);
    hold_at = held_pass ? DEPTH : -1;
    apb_write(CONTROL_ADDRESS, 32'h1);

    if (held_pass) begin
      // CALIBRATION TILE
      // Its pass two is held and let go like those of the cases, with no arm, to measure the
      // edges from the release to the first event.
      wait_held(held);
      if (held) begin
        int release_edge;
        int first_event;

        first_event = event_count();
        release_edge = cycle + 8;
        release_pass(release_edge, verdicts);
        if (!compare_side)
          wait_result(first_event);
        if (verdicts != 1 || event_count() <= first_event)
          fail($sformatf("the calibration tile gave verdicts %0d", verdicts));
        else
          event_lag = event_edge(first_event) - release_edge;
        tiles++;
        $display("%s the first %s came %0d edges after the release of pass two", LABEL,
                 compare_side ? "pass-two row" : "result beat", event_lag);
      end
    end

    if (failures == 0)
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        if (held_pass)
          held_case(offset);
        else
          output_case(offset);
    judge_quiet_events();

    // COVERAGE
    for (int offset = REQUIRED_FIRST; offset <= REQUIRED_LAST; offset++)
      if (!offsets_met.exists(offset))
        fail($sformatf("W - X = %0d was never met", offset));
    if (marker_errors != 0)
      fail($sformatf("%0d beats with wrong res_first or res_last", marker_errors));
    $display("%s %0d cases, %0d beats handed over, %0d pass-two rows judged, %0d op_replay pulses", LABEL, cases,
             handovers, row_edges.size(), replays);
    finish_run();
  end

endmodule
