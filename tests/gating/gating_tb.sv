// Runs the top-level testbench and watches every tile's root clock gate and every PE's operand registers.
module gating_tb;
  timeunit 1ns;
  timeprecision 1ps;

  mac_engine_tb bench ();

  localparam int TILES = 16;
  localparam int SIDE = 6;
  localparam int REPORTED_FAULTS = 10;

  `include "gating_probes.svh"

  string label = "run";
  int reported = 0;

  initial void'($value$plusargs("gating_label=%s", label));

  function automatic string tile_name(input int tile);
    return $sformatf("%0d_%0d", tile / 4, tile % 4);
  endfunction

  function automatic void report(input string message);
    if (reported < REPORTED_FAULTS) $display("fault: %s [%0.3f ns]", message, $realtime);
    reported++;
  endfunction

  // ROOT GATES
  logic    latched_enable [TILES];
  logic    latched_scan [TILES];
  bit      in_stretch [TILES];
  bit      tile_edge [TILES];
  longint  enabled_edges [TILES];
  longint  disabled_edges [TILES];
  longint  unknown_edges [TILES];
  longint  disabled_cycles [TILES];
  longint  stretches [TILES];

  for (genvar tile = 0; tile < TILES; tile++) begin : g_gate
    // The enable is latched as the cell latches it, open while the clock is low. The scan
    // enable is the engine's port, so that a test enable tied inside a tile counts as a fault.
    always @(gate_clock[tile] or gate_enable[tile] or bench.dut.scan_en) begin
      if (gate_clock[tile] === 1'b0) begin
        latched_enable[tile] = gate_enable[tile];
        latched_scan[tile] = bench.dut.scan_en;
      end
    end

    always @(posedge gate_clock[tile]) begin
      if (latched_enable[tile] === 1'b0 && latched_scan[tile] === 1'b0) begin
        disabled_cycles[tile]++;
        if (!in_stretch[tile]) stretches[tile]++;
        in_stretch[tile] = 1'b1;
      end else begin
        in_stretch[tile] = 1'b0;
      end
    end

    always @(posedge gate_output[tile]) begin
      tile_edge[tile] = 1'b1;
      if (latched_scan[tile] !== 1'b0 || latched_enable[tile] !== 1'b0 && latched_enable[tile] !== 1'b1) begin
        unknown_edges[tile]++;
      end else if (latched_enable[tile] === 1'b1) begin
        enabled_edges[tile]++;
      end else begin
        disabled_edges[tile]++;
        report($sformatf("tile %s clock edge with its enable low", tile_name(tile)));
      end
    end
  end

  // OPERAND HOLD
  // Sampled at the falling clk edge, when every register has settled. At a tile edge a PE with a
  // valid west control word must load its west and north neighbours' operands, and one without
  // must keep its own.
  logic [7:0] previous_a [TILES][SIDE][SIDE];
  logic [7:0] previous_b [TILES][SIDE][SIDE];
  logic [7:0] previous_west_a [TILES][SIDE][SIDE];
  logic [7:0] previous_north_b [TILES][SIDE][SIDE];
  logic       previous_valid [TILES][SIDE][SIDE];
  longint     loads [TILES][SIDE][SIDE];
  longint     holds [TILES][SIDE][SIDE];
  longint     load_faults [TILES];
  longint     hold_faults [TILES];
  longint     stopped_faults [TILES];
  longint     clock_faults [TILES];
  longint     gated_edges [TILES];
  longint     unknown_valid [TILES];
  bit         operand_edge [TILES][SIDE][SIDE];
  bit         sampled = 1'b0;

  // In the netlist each operand register has a clock pin behind a clock gate of its own, so a
  // load shows there even where it would not change the value.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_operand_tile
    for (genvar row = 0; row < SIDE; row++) begin : g_operand_row
      for (genvar column = 0; column < SIDE; column++) begin : g_operand_column
        logic [15:0] last_clock;

        always @(operand_clock[tile][row][column]) begin
          if ((|(operand_clock[tile][row][column] & ~last_clock)) === 1'b1)
            operand_edge[tile][row][column] = 1'b1;
          last_clock = operand_clock[tile][row][column];
        end
      end
    end
  end

  function automatic logic [7:0] operand(input logic [7:0] stored);
    return STORED_INVERTED ? ~stored : stored;
  endfunction

  function automatic logic control_valid(input logic stored);
    return STORED_INVERTED ? ~stored : stored;
  endfunction

  always @(negedge bench.clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int row = 0; row < SIDE; row++) begin
        for (int column = 0; column < SIDE; column++) begin
          logic [7:0] a;
          logic [7:0] b;
          logic [7:0] west_a;
          logic [7:0] north_b;
          logic       valid;
          string      pe;

          a = operand(stored_a[tile][row][column]);
          b = operand(stored_b[tile][row][column]);
          west_a = (column == 0) ? tile_west_a[tile][8*row +: 8] : operand(stored_a[tile][row][column-1]);
          north_b = (row == 0) ? tile_north_b[tile][8*column +: 8] : operand(stored_b[tile][row-1][column]);
          valid = (column == 0) ? tile_west_control[tile][4*row] : control_valid(stored_valid[tile][row][column-1]);
          pe = $sformatf("tile %s PE (%0d, %0d)", tile_name(tile), row, column);

          if (sampled && OPERAND_CLOCKS && tile_edge[tile]) begin
            if (previous_valid[tile][row][column] === 1'b0 && operand_edge[tile][row][column]) begin
              clock_faults[tile]++;
              report($sformatf("%s operand registers clocked without a valid word", pe));
            end else if (previous_valid[tile][row][column] === 1'b0) begin
              gated_edges[tile]++;
            end else if (previous_valid[tile][row][column] === 1'b1 && !operand_edge[tile][row][column]) begin
              clock_faults[tile]++;
              report($sformatf("%s operand registers not clocked for a valid word", pe));
            end
          end

          if (sampled) begin
            if (tile_edge[tile] && previous_valid[tile][row][column] === 1'b1) begin
              if (a !== previous_west_a[tile][row][column] || b !== previous_north_b[tile][row][column]) begin
                load_faults[tile]++;
                report($sformatf("%s did not load a valid word's operands", pe));
              end
              loads[tile][row][column]++;
            end else if (tile_edge[tile] && previous_valid[tile][row][column] === 1'b0) begin
              if (a !== previous_a[tile][row][column] || b !== previous_b[tile][row][column]) begin
                hold_faults[tile]++;
                report($sformatf("%s operands changed from %h %h to %h %h without a valid word", pe,
                                 previous_a[tile][row][column], previous_b[tile][row][column], a, b));
              end
              holds[tile][row][column]++;
            end else if (tile_edge[tile]) begin
              unknown_valid[tile]++;
            end else begin
              if (a !== previous_a[tile][row][column] || b !== previous_b[tile][row][column]) begin
                hold_faults[tile]++;
                report($sformatf("%s operands changed with the tile clock stopped", pe));
              end
              if (previous_valid[tile][row][column] === 1'b1) begin
                stopped_faults[tile]++;
                report($sformatf("%s had a valid word with the tile clock stopped", pe));
              end
            end
          end

          previous_a[tile][row][column] = a;
          previous_b[tile][row][column] = b;
          previous_west_a[tile][row][column] = west_a;
          previous_north_b[tile][row][column] = north_b;
          previous_valid[tile][row][column] = valid;
          operand_edge[tile][row][column] = 1'b0;
        end
      end
      tile_edge[tile] = 1'b0;
    end
    sampled = 1'b1;
  end

  // VERDICTS
  // The bench counts its own failures, and a watchdog or a failed check ends the run with errors.
  final begin
    static bit     gates_pass = 1'b1;
    static bit     operands_pass = 1'b1;
    static longint total_enabled = 0;
    static longint total_disabled_edges = 0;
    static longint total_disabled_cycles = 0;
    static longint total_loads = 0;
    static longint total_holds = 0;
    static longint total_gated = 0;
    static longint total_faults = 0;
    static longint fewest_stretches = -1;
    static int     pes_seen = 0;
    string         clocks;

    for (int tile = 0; tile < TILES; tile++) begin
      longint tile_loads;
      longint tile_holds;
      longint fewest_loads;
      longint fewest_holds;
      longint faults;

      tile_loads = 0;
      tile_holds = 0;
      fewest_loads = -1;
      fewest_holds = -1;
      for (int row = 0; row < SIDE; row++) begin
        for (int column = 0; column < SIDE; column++) begin
          tile_loads += loads[tile][row][column];
          tile_holds += holds[tile][row][column];
          if (fewest_loads < 0 || loads[tile][row][column] < fewest_loads) fewest_loads = loads[tile][row][column];
          if (fewest_holds < 0 || holds[tile][row][column] < fewest_holds) fewest_holds = holds[tile][row][column];
          if (loads[tile][row][column] > 0 && holds[tile][row][column] > 0) pes_seen++;
        end
      end
      faults = load_faults[tile] + hold_faults[tile] + stopped_faults[tile] + clock_faults[tile];

      gates_pass &= disabled_edges[tile] == 0 && enabled_edges[tile] > 0 && stretches[tile] > 0;
      operands_pass &= faults == 0 && fewest_loads > 0 && fewest_holds > 0 && (!OPERAND_CLOCKS || gated_edges[tile] > 0);

      $write("tile %s: clock edges %0d enabled, %0d unknown, %0d in %0d disabled cycles (%0d stretches); ",
             tile_name(tile), enabled_edges[tile], unknown_edges[tile], disabled_edges[tile], disabled_cycles[tile],
             stretches[tile]);
      $write("operands %0d loads, %0d holds, fewest a PE %0d and %0d, %0d gated edges; ",
             tile_loads, tile_holds, fewest_loads, fewest_holds, gated_edges[tile]);
      $display("faults %0d load, %0d hold, %0d stopped, %0d clock; %0d edges with an unknown word",
               load_faults[tile], hold_faults[tile], stopped_faults[tile], clock_faults[tile], unknown_valid[tile]);

      total_enabled += enabled_edges[tile];
      total_disabled_edges += disabled_edges[tile];
      total_disabled_cycles += disabled_cycles[tile];
      total_loads += tile_loads;
      total_holds += tile_holds;
      total_gated += gated_edges[tile];
      total_faults += faults;
      if (fewest_stretches < 0 || stretches[tile] < fewest_stretches) fewest_stretches = stretches[tile];
    end

    clocks = OPERAND_CLOCKS ? $sformatf("%0d edges with the operand clocks held", total_gated) : "operand clocks not probed";
    $display("gating: %s, root gates of %0d tiles, %0d enabled edges, %0d edges in %0d disabled cycles, at least %0d disabled stretches a tile: %s",
             label, TILES, total_enabled, total_disabled_edges, total_disabled_cycles, fewest_stretches,
             gates_pass ? "PASS" : "FAIL");
    $display("gating: %s, operand hold of %0d PEs, %0d held edges, %0d loads, %s, %0d faults, %0d PEs seen both ways: %s",
             label, TILES * SIDE * SIDE, total_holds, total_loads, clocks, total_faults, pes_seen,
             operands_pass ? "PASS" : "FAIL");
    $display("gating: %s, bench %s with %0d errors: %s", label, bench.errors == 0 ? "passed" : "failed", bench.errors,
             gates_pass && operands_pass && bench.errors == 0 ? "PASS" : "FAIL");
  end

endmodule
