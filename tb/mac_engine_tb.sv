module mac_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mac_engine_tb_pkg::*;

  // PLUSARGS
  function automatic string plusarg_string(input string name, input string fallback);
    string value;
    if ($value$plusargs({name, "=%s"}, value)) return value;
    return fallback;
  endfunction

  function automatic int plusarg_int(input string name, input int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  function automatic real plusarg_real(input string name, input real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value)) return value;
    return fallback;
  endfunction

  string test_name = plusarg_string("test", "workload");
  int seed = plusarg_int("seed", 1);
  int max_errors = plusarg_int("max_errors", 1);
  real clk_period_ns = plusarg_real("period_ns", 1.0);
  string vector_file = plusarg_string("vectors", "tests/cases/model_vectors.hex");

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic opa_valid = 1'b0;
  logic [OPERAND_BITS-1:0] opa_data = '0;
  logic opa_ready;
  logic opb_valid = 1'b0;
  logic [OPERAND_BITS-1:0] opb_data = '0;
  logic opb_ready;
  logic op_replay;
  logic res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic res_first;
  logic res_last;
  logic res_ready = 1'b0;
  logic fault;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  mac_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .opa_valid(opa_valid),
    .opa_data(opa_data),
    .opa_ready(opa_ready),
    .opb_valid(opb_valid),
    .opb_data(opb_data),
    .opb_ready(opb_ready),
    .op_replay(op_replay),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_first(res_first),
    .res_last(res_last),
    .res_ready(res_ready),
    .fault(fault),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAILURES
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s [cycle %0d, %0.3f ns]", message, cycle, $realtime);
    if (errors >= max_errors) $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // RANDOM
  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [OPERAND_BITS-1:0] random_word();
    logic [OPERAND_BITS-1:0] word;
    for (int i = 0; i < OPERAND_BITS / 32; i++) word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // CLOCKS
  always @(posedge clk) cycle <= cycle + 1;

  initial begin : core_clock
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at power-on with a random phase. Its generator is a process of this module, not a task of
  // the bench class: Verilator 5.046 does not evaluate logic again when a variable that a class task writes
  // changes, so a clock gate's latch on pclk in a gate-level netlist never opened.
  real pclk_phase_ns = 0.0;
  bit pclk_started = 1'b0;

  initial begin : apb_clock
    wait (pclk_started);
    #(pclk_phase_ns);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // RESETS AND TEST MODE
  // The tasks of the bench class set these, and a process of this module copies each to its pin. Verilator
  // 5.046 does not evaluate the design's logic again when a class task writes a pin, so a gate between
  // test_mode, rst_n and an asynchronous clear kept its value of time 0. It turns an always block that only
  // copies a variable into a continuous assignment, with the same fault, so each copy waits in a loop.
  logic rst_n_drive = 1'b1;
  logic presetn_drive = 1'b1;
  logic test_mode_drive = 1'b0;

  initial forever begin
    @(rst_n_drive);
    rst_n = rst_n_drive;
  end

  initial forever begin
    @(presetn_drive);
    presetn = presetn_drive;
  end

  initial forever begin
    @(test_mode_drive);
    test_mode = test_mode_drive;
  end

  // DESIGN ASSERTIONS
  // The design's assertions stay off until power_on() has held both resets for at least two pclk periods.
  // The core reset reaches the registers only at the third clk edge after rst_n falls, and from an all-ones
  // start the assertions would fire on the old register values before then. reset_applied is too early, because
  // the stream side sets it at the first of those edges.
  bit reset_settled = 1'b0;

  initial begin : design_assertions
    $assertoff(0, dut);
    wait (reset_settled);
    $asserton(0, dut);
  end

  // TILES
  logic [OPERAND_BITS-1:0] tile_a [MAX_TILES][MAX_DEPTH];
  logic [OPERAND_BITS-1:0] tile_b [MAX_TILES][MAX_DEPTH];
  logic [RESULT_BITS-1:0] tile_c [MAX_TILES][RESULT_BEATS];
  int tile_depth [MAX_TILES];
  int tiles_made = 0;

  // PASS-TWO CORRUPTION
  // Pass numbers count the passes of one tile since its restart: 1 and 2 are the first attempt, 3 and 4 the retry.
  int corrupt_tile = -1;
  bit corrupt_enable [5] = '{default: 1'b0};
  int corrupt_stream [5] = '{default: 0};
  int corrupt_beat [5] = '{default: 0};
  int corrupt_lane [5] = '{default: 0};
  logic [7:0] corrupt_xor [5] = '{default: 8'h00};
  int corrupt_first = -1;              // every tile from corrupt_first to corrupt_last differs once, in its pass two
  int corrupt_last = -2;

  function automatic logic [OPERAND_BITS-1:0] source_word(input int stream, input int tile, input int beat,
                                                          input int pass);
    logic [OPERAND_BITS-1:0] word;
    word = (stream == 0) ? tile_a[tile][beat] : tile_b[tile][beat];
    if (tile == corrupt_tile && pass >= 1 && pass <= 4) begin
      if (corrupt_enable[pass] && corrupt_stream[pass] == stream && corrupt_beat[pass] == beat)
        word[8 * corrupt_lane[pass] +: 8] = word[8 * corrupt_lane[pass] +: 8] ^ corrupt_xor[pass];
    end
    if (tile >= corrupt_first && tile <= corrupt_last && pass == 2 && stream == 0 && beat == 0)
      word[8 * (tile % SIDE) +: 8] = word[8 * (tile % SIDE) +: 8] ^ 8'h01;
    return word;
  endfunction

  // STREAM SETTINGS
  int tile_limit = 0;                  // tiles below this index may be presented
  int valid_percent [2] = '{100, 100};
  int gap_percent = 0;
  int gap_max = 1;
  int ready_percent = 100;
  int ready_force = -1;                // 0 or 1 holds res_ready, -1 draws it
  int hold_tile = -1;                  // the source keeps pass two of this tile back

  // SOURCE STATE
  int source_tile [2] = '{0, 0};
  int source_beat [2] = '{0, 0};
  int source_started [2] = '{0, 0};    // tile of the last beat 0 that transferred
  bit source_valid [2] = '{1'b0, 1'b0};
  int gap_left [2] = '{0, 0};
  int passes_sent [2][MAX_TILES];

  // ENGINE-SIDE CHECKER STATE
  int engine_tile [2] = '{0, 0};
  int engine_pass [2] = '{0, 0};
  int engine_count [2] = '{0, 0};
  bit engine_wait_restart = 1'b1;
  longint last_pass_end = -1;
  longint last_pass_two_end = -1;
  bit tile_sent [MAX_TILES];
  bit tile_start_seen [MAX_TILES];
  bit retry_expected [MAX_TILES];
  bit tile_dropped [MAX_TILES];
  int retries_seen = 0;
  int passes_two_seen = 0;             // pass twos since the last core reset, retries included
  int core_resets = 0;
  int tiles_started = 0;
  longint release_cycle = 0;
  bit in_core_reset = 1'b1;
  bit reset_applied = 1'b0;
  bit op_replay_previous = 1'b0;
  bit ready_previous [2] = '{1'b0, 1'b0};
  int fault_high_cycles = 0;
  longint fault_rise_cycle = -1;
  longint fault_fall_cycle = -1;
  longint retry_replay_cycle = -1;
  bit fault_allowed = 1'b0;
  bit enable_shadow = 1'b0;
  bit check_buffer_halves = 1'b0;

  // RETRY LIMIT MODEL
  // The bench counts since_clear itself, as "Interface of the MAC engine" defines it, and predicts each
  // retry-limit fault from that count. Runs that time writes against a retry's count turn the check off.
  bit limit_model_on = 1'b1;
  int limit_model = RETRY_LIMIT_RESET;
  int since_clear_model = 0;
  bit retry_uncounted [MAX_TILES];     // the retry follows a pass two with a compare injection
  longint limit_fault_cycle = -1;

  // READY RULE STATE
  int waiting [2] = '{0, 0};           // beats transferred and not yet paired
  bit pass_open [2] = '{1'b0, 1'b0};   // ready has risen for the pass and its last beat has not transferred
  bit ready_known [2] = '{1'b0, 1'b0};
  bit ready_expected [2] = '{1'b0, 1'b0};
  int ready_full_pairs [2] = '{0, 0};  // cycles with two beats waiting and a pair leaving

  // RESULT CHECKER STATE
  bit result_in_tile = 1'b0;
  int result_beat = 0;
  int result_tile = 0;
  int next_result_tile = 0;
  int tiles_delivered = 0;             // since the last core reset
  int beats_delivered [MAX_TILES];
  longint first_beat_cycle [MAX_TILES];
  real first_beat_time [MAX_TILES];
  bit result_previous_valid = 1'b0;
  bit result_previous_ready = 1'b0;
  logic [RESULT_BITS-1:0] result_previous_data = '0;
  logic result_previous_first = 1'b0;
  logic result_previous_last = 1'b0;
  int flip_tile = -1;                  // output injections expected in this tile
  logic [RESULT_BITS-1:0] flip_mask [RESULT_BEATS];
  int flip_watch_beat = 0;             // beat whose arrival on res_data is timed
  longint flip_seen_cycle = -1;

  // DEPTH PROGRAMMING
  bit depth_auto = 1'b0;
  bit depth_write_pending = 1'b0;
  int depth_target = RESET_DEPTH;
  int depth_programmed = RESET_DEPTH;

  // RESTART REQUEST
  bit restart_request = 1'b0;
  int restart_tile = 0;

  // TIMED WRITES
  localparam int TIMED_WRITE_CYCLES = 10;   // pclk cycles from the sync edge to a timed write's setup phase
  longint sync_edge = 0;
  int write_landing = -1;                   // clk cycles from the sync edge to the cycle that takes the write

  function automatic int current_tile();
    return (source_started[0] < source_started[1]) ? source_started[0] : source_started[1];
  endfunction

  function automatic int next_expected_tile(input int tile);
    int next;
    next = tile;
    while (next < tiles_made && tile_dropped[next]) next++;
    return next;
  endfunction

  // Core reset seen at a clk edge: forget every tile in flight.
  function automatic void enter_core_reset();
    if (!in_core_reset) begin
      note("core reset seen");
      core_resets++;
    end
    in_core_reset = 1'b1;
    reset_applied = 1'b1;
    engine_wait_restart = 1'b1;
    last_pass_end = -1;
    result_in_tile = 1'b0;
    result_previous_valid = 1'b0;
    op_replay_previous = 1'b0;
    ready_previous = '{1'b0, 1'b0};
    waiting = '{0, 0};
    pass_open = '{1'b0, 1'b0};
    ready_known = '{1'b0, 1'b0};
    fault_high_cycles = 0;
    tiles_delivered = 0;
    retries_seen = 0;
    passes_two_seen = 0;
    enable_shadow = 1'b0;
    depth_programmed = RESET_DEPTH;
    depth_target = RESET_DEPTH;
    depth_write_pending = 1'b0;
    limit_model = RETRY_LIMIT_RESET;
    since_clear_model = 0;
    limit_fault_cycle = -1;
  endfunction

  function automatic void apply_restart(input int tile);
    for (int stream = 0; stream < 2; stream++) begin
      source_tile[stream] = tile;
      source_beat[stream] = 0;
      source_started[stream] = tile;
      engine_tile[stream] = tile;
      engine_pass[stream] = 0;
      engine_count[stream] = 0;
      for (int t = tile; t < MAX_TILES; t++) passes_sent[stream][t] = 0;
    end
    for (int t = tile; t < MAX_TILES; t++) begin
      tile_sent[t] = 1'b0;
      tile_start_seen[t] = 1'b0;
      beats_delivered[t] = 0;
    end
    next_result_tile = next_expected_tile(tile);
    engine_wait_restart = 1'b1;
  endfunction

  // A real difference in pass two makes the tile retry. The retry is counted 79 cycles after the pass's last
  // handshake, and a count that reaches a nonzero limit sets fault two cycles later. A tile sent again after a
  // core reset differs only if its corruption is still planned.
  function automatic bit pass_two_differs(input int tile);
    return (tile == corrupt_tile && corrupt_enable[2]) || (tile >= corrupt_first && tile <= corrupt_last);
  endfunction

  function automatic void count_retry(input int tile);
    if (retry_uncounted[tile]) return;
    if (since_clear_model < SINCE_CLEAR_MAX) since_clear_model++;
    if (limit_model != 0 && since_clear_model >= limit_model) limit_fault_cycle = cycle + RETRY_LIMIT_FAULT_CYCLES;
  endfunction

  // A pass ends when the later of its two last beats transfers.
  function automatic void pass_completed(input int tile, input int pass);
    if (last_pass_end >= 0 && cycle - last_pass_end < PASS_SPACING)
      fail($sformatf("last beats of two passes %0d cycles apart, below %0d (tile %0d pass %0d, K %0d)",
                     cycle - last_pass_end, PASS_SPACING, tile, pass, tile_depth[tile]));
    last_pass_end = cycle;
    if (pass == 2 || pass == 4) begin
      tile_sent[tile] = 1'b1;
      passes_two_seen++;
      last_pass_two_end = cycle;
    end
    if (pass == 2 && pass_two_differs(tile)) count_retry(tile);
  endfunction

  function automatic void tile_started(input int tile);
    tile_start_seen[tile] = 1'b1;
    tiles_started++;
    if (check_buffer_halves && tile >= 2 && !tile_dropped[tile - 2] &&
        beats_delivered[tile - 2] < RESULT_BEATS - 4)
      fail($sformatf("tile %0d started while tile %0d still held its buffer half (%0d of %0d beats sent)",
                     tile, tile - 2, beats_delivered[tile - 2], RESULT_BEATS));
    if (depth_auto && tile + 1 < tiles_made && tile_depth[tile + 1] != depth_target) begin
      depth_target = tile_depth[tile + 1];
      depth_write_pending = 1'b1;
    end
  endfunction

  function automatic void check_operand_beat(input int stream, input logic [OPERAND_BITS-1:0] data);
    int tile;
    int depth;
    int other;
    tile = engine_tile[stream];
    depth = tile_depth[tile];
    other = 1 - stream;
    if (engine_wait_restart) begin
      fail($sformatf("stream %s: beat transferred before the restart op_replay", stream ? "B" : "A"));
      return;
    end

    // Beat past the end of a pass two: the first beat of the next tile
    if (engine_count[stream] == depth) begin
      if (engine_pass[stream] == 1 || engine_pass[stream] == 3) begin
        fail($sformatf("stream %s: beat %0d of tile %0d pass %0d beyond K = %0d without op_replay",
                       stream ? "B" : "A", engine_count[stream], tile, engine_pass[stream], depth));
        return;
      end
      if (!(engine_tile[other] == tile + 1 ||
            (engine_tile[other] == tile && engine_pass[other] == engine_pass[stream] &&
             engine_count[other] == depth)))
        fail($sformatf("stream %s started tile %0d before stream %s finished tile %0d",
                       stream ? "B" : "A", tile + 1, other ? "B" : "A", tile));
      engine_tile[stream] = tile + 1;
      engine_pass[stream] = 1;
      engine_count[stream] = 0;
      tile = tile + 1;
      depth = tile_depth[tile];
      if (tile >= tiles_made) begin
        fail($sformatf("bench: beat of tile %0d, beyond the %0d tiles made", tile, tiles_made));
        return;
      end
    end

    if (engine_count[stream] == 0 && engine_pass[stream] == 1 && !tile_start_seen[tile]) tile_started(tile);

    if (data !== source_word(stream, tile, engine_count[stream], engine_pass[stream]))
      fail($sformatf("bench: stream %s beat %0d of tile %0d pass %0d differs from the source's own word",
                     stream ? "B" : "A", engine_count[stream], tile, engine_pass[stream]));

    engine_count[stream]++;
    if (engine_count[stream] == depth && engine_tile[other] == tile && engine_pass[other] == engine_pass[stream] &&
        engine_count[other] == depth)
      pass_completed(tile, engine_pass[stream]);
  endfunction

  function automatic void check_op_replay();
    int tile;
    int pass;
    if (opa_ready === 1'b1 || opb_ready === 1'b1) fail("op_replay with a ready high");
    if (op_replay_previous) fail("op_replay high for more than one cycle");
    if (engine_wait_restart) begin
      if (cycle - release_cycle < FLUSH_CYCLES)
        fail($sformatf("restart op_replay %0d cycles after rst_n release, before the %0d-cycle flush",
                       cycle - release_cycle, FLUSH_CYCLES));
      engine_wait_restart = 1'b0;
      engine_pass = '{1, 1};
      engine_count = '{0, 0};
      return;
    end
    tile = engine_tile[0];
    pass = engine_pass[0];
    if (engine_tile[1] != tile || engine_pass[1] != pass || engine_count[0] != tile_depth[tile] ||
        engine_count[1] != tile_depth[tile]) begin
      fail($sformatf("op_replay with A at tile %0d pass %0d beat %0d and B at tile %0d pass %0d beat %0d (K %0d)",
                     engine_tile[0], engine_pass[0], engine_count[0], engine_tile[1], engine_pass[1],
                     engine_count[1], tile_depth[tile]));
      return;
    end
    case (pass)
      1, 3: engine_pass = '{pass + 1, pass + 1};
      2: begin
        if (!retry_expected[tile]) fail($sformatf("unexpected retry of tile %0d", tile));
        retries_seen++;
        retry_replay_cycle = cycle;
        note($sformatf("retry of tile %0d", tile));
        engine_pass = '{3, 3};
      end
      default: fail($sformatf("op_replay after the retry of tile %0d", tile));
    endcase
    engine_count = '{0, 0};
  endfunction

  // A ready that rises at the end of a pass two starts the next tile.
  function automatic void check_new_tile_ready(input int stream, input bit was_ready);
    int tile;
    tile = engine_tile[stream];
    if (engine_wait_restart || engine_count[stream] != tile_depth[tile]) return;
    if (engine_pass[stream] == 1 || engine_pass[stream] == 3) begin
      fail($sformatf("stream %s ready after the last beat of tile %0d pass %0d", stream ? "B" : "A", tile,
                     engine_pass[stream]));
      return;
    end
    if (was_ready) return;
    if (fault_high_cycles >= 2) fail($sformatf("tile %0d taken while fault was high", tile + 1));
    if (!enable_shadow) fail($sformatf("tile %0d taken with CONTROL.enable 0", tile + 1));
    if (tile + 1 < tile_limit && (depth_write_pending || depth_programmed != tile_depth[tile + 1]))
      fail($sformatf("bench: DEPTH for tile %0d (K %0d) was not in place when the engine took the tile",
                     tile + 1, tile_depth[tile + 1]));
  endfunction

  // A ready rises for a pass while no beat waits, and from then on it follows the waiting count.
  function automatic void check_ready_rule(input bit ready [2]);
    for (int stream = 0; stream < 2; stream++) begin
      if (ready_known[stream] && ready[stream] != ready_expected[stream])
        fail($sformatf("stream %s ready %0b during a pass with %0d of its beats waiting", stream ? "B" : "A",
                       ready[stream], waiting[stream]));
      if (ready[stream] && !pass_open[stream]) pass_open[stream] = 1'b1;
    end
  endfunction

  // The engine pairs one beat of each stream in every cycle in which both have one waiting.
  function automatic void update_waiting(input bit transfer [2], input bit replay);
    bit pair;
    pair = waiting[0] > 0 && waiting[1] > 0;
    for (int stream = 0; stream < 2; stream++) begin
      if (transfer[stream] && engine_count[stream] == tile_depth[engine_tile[stream]]) pass_open[stream] = 1'b0;
      if (replay) pass_open[stream] = 1'b0;
      if (pair && waiting[stream] == 2 && pass_open[stream]) ready_full_pairs[stream]++;
      waiting[stream] = waiting[stream] + int'(transfer[stream]) - int'(pair);
      if (waiting[stream] > 2)
        fail($sformatf("stream %s: %0d beats waiting, more than the engine holds", stream ? "B" : "A",
                       waiting[stream]));
      ready_known[stream] = pass_open[stream];
      ready_expected[stream] = waiting[stream] < 2;
    end
  endfunction

  function automatic void check_result_beat();
    logic [RESULT_BITS-1:0] expected;
    int tile;
    if (res_first) begin
      if (result_in_tile)
        fail($sformatf("res_first at beat %0d of tile %0d", result_beat, result_tile));
      tile = next_expected_tile(next_result_tile);
      if (tile >= tiles_made || !tile_sent[tile]) begin
        fail($sformatf("result tile starts while tile %0d has not been sent", tile));
        return;
      end
      result_in_tile = 1'b1;
      result_tile = tile;
      result_beat = 0;
      first_beat_cycle[tile] = cycle;
      first_beat_time[tile] = $realtime;
    end else if (!result_in_tile) begin
      fail("result beat without res_first");
      return;
    end
    tile = result_tile;
    if (res_last !== (result_beat == RESULT_BEATS - 1))
      fail($sformatf("res_last %0b at beat %0d of tile %0d", res_last, result_beat, tile));
    expected = tile_c[tile][result_beat];
    if (tile == flip_tile) expected = expected ^ flip_mask[result_beat];
    if (res_data !== expected) begin
      for (int column = 0; column < 8; column++) begin
        if (res_data[32*column +: 32] !== expected[32*column +: 32])
          $display("  tile %0d row %0d column %0d: got %0d, expected %0d", tile, result_beat / 3,
                   8 * (result_beat % 3) + column, $signed(res_data[32*column +: 32]),
                   $signed(expected[32*column +: 32]));
      end
      fail($sformatf("result beat %0d of tile %0d differs", result_beat, tile));
    end
    beats_delivered[tile]++;
    result_beat++;
    if (result_beat == RESULT_BEATS) begin
      result_in_tile = 1'b0;
      tiles_delivered++;
      next_result_tile = next_expected_tile(tile + 1);
    end
  endfunction

  function automatic void check_result_hold();
    if (!result_previous_valid || result_previous_ready) return;
    if (res_valid !== 1'b1) fail("res_valid fell before its beat transferred");
    else if (res_data !== result_previous_data || res_first !== result_previous_first ||
             res_last !== result_previous_last)
      fail("result beat changed before it transferred");
  endfunction

  function automatic void advance_source(input int stream);
    if (source_beat[stream] == 0) begin
      source_started[stream] = source_tile[stream];
      passes_sent[stream][source_tile[stream]]++;
    end
    source_beat[stream]++;
    if (source_beat[stream] == tile_depth[source_tile[stream]]) begin
      source_tile[stream]++;
      source_beat[stream] = 0;
    end
  endfunction

  function automatic bit draw_valid(input int stream);
    if (gap_left[stream] > 0) begin
      gap_left[stream]--;
      return 1'b0;
    end
    if (gap_percent > 0 && chance(gap_percent)) begin
      gap_left[stream] = random_range(1, gap_max) - 1;
      return 1'b0;
    end
    return chance(valid_percent[stream]);
  endfunction

  // STREAM SIDE
  always @(posedge clk) begin : stream_side
    bit transfer [2];
    bit ready [2];
    bit replay;
    bit moved;
    bit next_valid;
    int pass;
    logic [OPERAND_BITS-1:0] next_data;

    ready[0] = (opa_ready === 1'b1);
    ready[1] = (opb_ready === 1'b1);
    transfer[0] = opa_valid && ready[0];
    transfer[1] = opb_valid && ready[1];
    replay = (op_replay === 1'b1);

    // Checker
    if (!rst_n) begin
      if (opa_ready !== 1'b0 || opb_ready !== 1'b0 || op_replay !== 1'b0 || res_valid !== 1'b0)
        fail("a handshake output is not low while rst_n is asserted");
      enter_core_reset();
      transfer = '{1'b0, 1'b0};
      replay = 1'b0;
    end else if (reset_applied) begin
      if (in_core_reset) begin
        in_core_reset = 1'b0;
        release_cycle = cycle;
      end
      if ($isunknown({opa_ready, opb_ready, op_replay, res_valid, fault}))
        fail("unknown value on a handshake output or fault");
      if (res_valid === 1'b1 && $isunknown({res_data, res_first, res_last}))
        fail("unknown value on the result stream");

      if (fault === 1'b1) begin
        if (fault_high_cycles == 0) begin
          fault_rise_cycle = cycle;
          if (!fault_allowed && !(limit_model_on && cycle == limit_fault_cycle)) fail("fault rose unexpectedly");
        end
        fault_high_cycles++;
      end else begin
        if (fault_high_cycles > 0) fault_fall_cycle = cycle;
        fault_high_cycles = 0;
        if (limit_model_on && cycle == limit_fault_cycle)
          fail($sformatf("no retry-limit fault, although the bench counts %0d retries against a limit of %0d",
                         since_clear_model, limit_model));
      end

      for (int stream = 0; stream < 2; stream++)
        if (ready[stream]) check_new_tile_ready(stream, ready_previous[stream]);
      ready_previous = ready;
      check_ready_rule(ready);
      if (transfer[0]) check_operand_beat(0, opa_data);
      if (transfer[1]) check_operand_beat(1, opb_data);
      if (replay) check_op_replay();
      op_replay_previous = replay;
      update_waiting(transfer, replay);

      check_result_hold();
      if (res_valid === 1'b1 && flip_seen_cycle < 0 && (result_in_tile ? result_beat : 0) == flip_watch_beat &&
          (result_in_tile ? result_tile : next_expected_tile(next_result_tile)) == flip_tile)
        flip_seen_cycle = cycle;
      if (res_valid === 1'b1 && res_ready) check_result_beat();
      result_previous_valid = (res_valid === 1'b1);
      result_previous_ready = res_ready;
      result_previous_data = res_data;
      result_previous_first = res_first;
      result_previous_last = res_last;
    end

    // Source
    if (restart_request) begin
      apply_restart(restart_tile);
      restart_request = 1'b0;
      moved = 1'b1;
    end else begin
      moved = 1'b0;
    end
    for (int stream = 0; stream < 2; stream++) if (transfer[stream]) advance_source(stream);
    if (replay) begin
      for (int stream = 0; stream < 2; stream++) begin
        source_tile[stream] = current_tile();
        source_beat[stream] = 0;
      end
    end
    for (int stream = 0; stream < 2; stream++) begin
      if (source_valid[stream] && !transfer[stream] && !replay && !moved) continue;
      if (source_tile[stream] < tile_limit && source_tile[stream] < tiles_made) begin
        pass = passes_sent[stream][source_tile[stream]] + (source_beat[stream] == 0 ? 1 : 0);
        if (source_valid[stream] && !transfer[stream]) next_valid = 1'b1;
        else if (source_tile[stream] == hold_tile && pass == 2) next_valid = 1'b0;
        else next_valid = draw_valid(stream);
        next_data = next_valid ? source_word(stream, source_tile[stream], source_beat[stream], pass) : random_word();
      end else begin
        next_valid = 1'b0;
        next_data = random_word();
      end
      source_valid[stream] = next_valid;
      if (stream == 0) begin
        opa_valid <= next_valid;
        opa_data <= next_data;
      end else begin
        opb_valid <= next_valid;
        opb_data <= next_data;
      end
    end

    // Sink
    if (ready_force >= 0) res_ready <= ready_force[0];
    else res_ready <= chance(ready_percent);
  end

  // Handshake outputs must fall as the core reset arrives, before any clk edge.
  always @(negedge rst_n) begin
    if ($realtime > 0.0) begin
      #0.01;
      if (opa_ready !== 1'b0 || opb_ready !== 1'b0 || op_replay !== 1'b0 || res_valid !== 1'b0)
        fail("a handshake output did not fall when rst_n was asserted");
    end
  end

  always @(negedge presetn) begin
    if ($realtime > 0.0) begin
      #0.01;
      if (apb_pready !== 1'b0) fail("apb_pready did not fall when presetn was asserted");
    end
  end

  always @(posedge pclk) begin
    if (!presetn && reset_applied && apb_pready !== 1'b0) fail("apb_pready high while presetn is asserted");
  end

  // APB MASTER
  typedef enum logic [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS} apb_phase_t;
  apb_phase_t apb_phase = APB_IDLE;
  bit apb_request = 1'b0;
  bit apb_complete = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_data = '0;
  logic [3:0] apb_request_strb = '0;
  logic [31:0] apb_response_data = '0;
  logic apb_response_error = 1'b0;
  bit apb_response_aborted = 1'b0;
  int apb_response_cycles = 0;
  int apb_requests = 0;                // since presetn, so its parity is that of the bridge's request toggle

  always @(posedge pclk or negedge presetn) begin : apb_master
    if (!presetn) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (apb_phase != APB_IDLE) begin
        apb_response_aborted = 1'b1;
        apb_complete = 1'b1;
      end
      apb_phase = APB_IDLE;
      apb_requests = 0;
    end else begin
      case (apb_phase)
        APB_IDLE: begin
          if (apb_request && !apb_complete) begin
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= apb_request_write;
            apb_paddr <= apb_request_addr;
            apb_pwdata <= apb_request_write ? apb_request_data : $urandom;
            apb_pstrb <= apb_request_write ? apb_request_strb : 4'h0;
            apb_pprot <= 3'($urandom);
            apb_response_aborted = 1'b0;
            apb_response_cycles = 1;
            apb_requests++;
            apb_phase = APB_SETUP;
          end
        end
        APB_SETUP: begin
          apb_penable <= 1'b1;
          apb_response_cycles++;
          apb_phase = APB_ACCESS;
        end
        default: begin
          if ($isunknown(apb_pready)) fail("apb_pready unknown in an access phase");
          if (apb_pready === 1'b1) begin
            if ($isunknown(apb_pslverr) || (!apb_pwrite && $isunknown(apb_prdata)))
              fail("unknown APB response");
            apb_response_data = apb_prdata;
            apb_response_error = apb_pslverr;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_phase = APB_IDLE;
            apb_complete = 1'b1;
          end else begin
            apb_response_cycles++;
            if (apb_response_cycles > 200) fail("APB access not completed within 200 pclk cycles");
          end
        end
      endcase
    end
  end

  // The enable shadow rises before a write that sets enable and falls after one that clears it, because the
  // core takes a write some cycles before apb_pready.
  function automatic void update_shadows(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    if (addr[11:2] == CONTROL_ADDR[11:2] && strb[0]) enable_shadow = data[0];
    if (addr[11:2] == RETRY_LIMIT_ADDR[11:2] && strb[0]) begin
      limit_model = int'(data[7:0]);
      since_clear_model = 0;
    end
    if (addr[11:2] == FAULT_ADDR[11:2] && strb[0] && data[0]) since_clear_model = 0;
  endfunction

  function automatic logic [31:0] modelled_retry_limit();
    return retry_limit_word(limit_model, since_clear_model);
  endfunction

  bit background_reads = 1'b0;
  logic [RESULT_BITS-1:0] vectors [VECTOR_WORDS];

  typedef enum {PROBE_AGAIN, PROBE_RELEASE_1_0, PROBE_RELEASE_1_1, PROBE_REVISION} probe_verdict_t;

  // SEQUENCES
  // Timed tasks live in a class so that the simulator keeps one copy of each.
  class sequences;

    // TILES
    static function automatic logic [7:0] operand_byte(input int style);
      int pick;
      case (style)
        1: begin
          pick = random_range(0, 7);
          case (pick)
            0, 1, 2: return 8'h80;
            3: return 8'h7F;
            4: return 8'h81;
            5: return 8'hFF;
            6: return 8'h01;
            default: return 8'($urandom);
          endcase
        end
        2: return 8'(random_range(0, 6) - 3);
        default: return 8'($urandom);
      endcase
    endfunction

    static function automatic void compute_product(input int tile);
      int a [SIDE][MAX_DEPTH];
      int b [MAX_DEPTH][SIDE];
      int depth;
      int sum;
      depth = tile_depth[tile];
      for (int k = 0; k < depth; k++) begin
        for (int lane = 0; lane < SIDE; lane++) begin
          a[lane][k] = int'($signed(tile_a[tile][k][8*lane +: 8]));
          b[k][lane] = int'($signed(tile_b[tile][k][8*lane +: 8]));
        end
      end
      for (int row = 0; row < SIDE; row++) begin
        for (int column = 0; column < SIDE; column++) begin
          sum = 0;
          for (int k = 0; k < depth; k++) sum += a[row][k] * b[k][column];
          tile_c[tile][3 * row + column / 8][32 * (column % 8) +: 32] = sum;
        end
      end
    endfunction

    static function automatic void make_tile(input int depth, input int style);
      int tile;
      tile = tiles_made;
      if (tile >= MAX_TILES) begin
        fail("bench: tile table full");
        return;
      end
      if (depth < 1 || depth > MAX_DEPTH) begin
        fail($sformatf("bench: depth %0d out of range", depth));
        return;
      end
      tile_depth[tile] = depth;
      for (int k = 0; k < depth; k++) begin
        for (int lane = 0; lane < SIDE; lane++) begin
          tile_a[tile][k][8*lane +: 8] = operand_byte(style);
          tile_b[tile][k][8*lane +: 8] = operand_byte(style);
        end
      end
      compute_product(tile);
      tiles_made++;
    endfunction

    // Styles: mostly random bytes, every fifth tile extreme values, every seventh small values.
    static function automatic void make_tiles(input int count, input int depth);
      for (int i = 0; i < count; i++)
        make_tile(depth, (tiles_made % 5 == 3) ? 1 : (tiles_made % 7 == 5) ? 2 : 0);
    endfunction

    static function automatic void plan_corruption(input int tile, input int pass, input int stream);
      corrupt_tile = tile;
      corrupt_enable[pass] = 1'b1;
      corrupt_stream[pass] = stream;
      corrupt_beat[pass] = random_range(0, tile_depth[tile] - 1);
      corrupt_lane[pass] = random_range(0, SIDE - 1);
      corrupt_xor[pass] = 8'(random_range(1, 255));
    endfunction

    static function automatic void clear_corruption();
      corrupt_tile = -1;
      for (int pass = 0; pass < 5; pass++) corrupt_enable[pass] = 1'b0;
    endfunction

    static task automatic wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    // A pending DEPTH write goes first, because the engine takes DEPTH when the next tile starts.
    static task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                       input logic [3:0] strb, output logic [31:0] read_data, output logic error,
                                       output bit aborted, input bit first = 1'b0);
      while (apb_request || (!first && depth_write_pending && presetn_drive && !in_core_reset)) @(posedge pclk);
      apb_request_write = write;
      apb_request_addr = addr;
      apb_request_data = data;
      apb_request_strb = strb;
      apb_complete = 1'b0;
      apb_request = 1'b1;
      wait (apb_complete);
      read_data = apb_response_data;
      error = apb_response_error;
      aborted = apb_response_aborted;
      apb_request = 1'b0;
      apb_complete = 1'b0;
    endtask

    static task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                                    input bit expect_error = 1'b0, input bit first = 1'b0);
      logic [31:0] read_data;
      logic error;
      bit aborted;
      if (addr[11:2] == CONTROL_ADDR[11:2] && strb[0] && data[0]) enable_shadow = 1'b1;
      apb_transfer(1'b1, addr, data, strb, read_data, error, aborted, first);
      if (aborted) fail($sformatf("APB write of 0x%03h aborted", addr));
      else if (error !== expect_error)
        fail($sformatf("APB write of 0x%08h to 0x%03h (pstrb %b): pslverr %b, expected %b", data, addr, strb, error,
                       expect_error));
      if (!error) update_shadows(addr, data, strb);
    endtask

    static task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
      logic error;
      bit aborted;
      apb_transfer(1'b0, addr, '0, 4'h0, data, error, aborted);
      if (aborted) fail($sformatf("APB read of 0x%03h aborted", addr));
      else if (error !== 1'b0) fail($sformatf("APB read of 0x%03h: pslverr", addr));
    endtask

    static task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what,
                                     input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      apb_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h (mask 0x%08h)", what, data, addr, expected, mask));
    endtask

    // RESETS
    static task automatic assert_core_reset(input real length_ns);
      rst_n_drive = 1'b0;
      #(length_ns);
      rst_n_drive = 1'b1;
    endtask

    static task automatic start_engine(input int tile);
      int depth;
      depth = tile_depth[tile];
      apb_write(DEPTH_ADDR, 32'(depth));
      depth_programmed = depth;
      depth_target = depth;
      depth_write_pending = 1'b0;
      restart_tile = tile;
      restart_request = 1'b1;
      wait (!restart_request);
      apb_write(CONTROL_ADDR, 32'h1);
    endtask

    static task automatic power_on();
      real phase_ns;
      phase_ns = 0.1 + 0.001 * real'(random_range(0, 9800));
      pclk_phase_ns = phase_ns;
      pclk_started = 1'b1;

      // Both resets fall after time 0, so that their asynchronous clears see an edge from any start state
      #0.1;
      rst_n_drive = 1'b0;
      presetn_drive = 1'b0;
      #(2.0 * PCLK_PERIOD_NS + 0.001 * real'(random_range(0, 9999)));
      reset_applied = 1'b1;
      reset_settled = 1'b1;
      #(3.0 * PCLK_PERIOD_NS);
      rst_n_drive = 1'b1;
      presetn_drive = 1'b1;
      note($sformatf("resets released, pclk phase %0.3f ns", phase_ns));
    endtask

    // WAITS
    static task automatic wait_delivered(input int tile, input int timeout_cycles);
      int waited;
      waited = 0;
      while (next_result_tile <= tile && next_result_tile < tiles_made) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("tile %0d not delivered within %0d cycles (next expected %0d)", tile, timeout_cycles,
                         next_result_tile));
          return;
        end
      end
    endtask

    static task automatic wait_fault(input int timeout_cycles);
      int waited;
      waited = 0;
      while (fault_high_cycles == 0) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("fault did not rise within %0d cycles", timeout_cycles));
          return;
        end
      end
    endtask

    static task automatic wait_tile_started(input int tile, input int timeout_cycles);
      int waited;
      waited = 0;
      while (!tile_start_seen[tile]) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("tile %0d did not start within %0d cycles", tile, timeout_cycles));
          return;
        end
      end
    endtask

    static task automatic wait_retries(input int count, input int timeout_cycles);
      int waited;
      waited = 0;
      while (retries_seen < count) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("retry %0d not seen within %0d cycles", count, timeout_cycles));
          return;
        end
      end
    endtask

    static function automatic void plan_flip(input int tile, input int beat, input int bit_index);
      if (tile != flip_tile) foreach (flip_mask[i]) flip_mask[i] = '0;
      flip_tile = tile;
      flip_mask[beat][bit_index] = ~flip_mask[beat][bit_index];
      flip_watch_beat = beat;
      flip_seen_cycle = -1;
    endfunction

    static task automatic check_parity_latency();
      if (flip_seen_cycle < 0) fail("bench: the flipped beat was not seen on res_data");
      else if (fault_rise_cycle - flip_seen_cycle > PARITY_FAULT_CYCLES || fault_rise_cycle < flip_seen_cycle)
        fail($sformatf("parity fault %0d cycles after the flipped beat reached res_data",
                       fault_rise_cycle - flip_seen_cycle));
    endtask

    // The sink holds res_ready low with beat 0 of the tile waiting on res_data.
    static task automatic wait_result_waiting(input int tile, input int timeout_cycles);
      int waited;
      waited = 0;
      while (!(res_valid === 1'b1 && !result_in_tile && next_expected_tile(next_result_tile) == tile)) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("tile %0d not waiting on the result stream within %0d cycles", tile, timeout_cycles));
          return;
        end
      end
    endtask

    // res_ready high for exactly one cycle
    static task automatic release_one_beat();
      @(posedge clk);
      #(0.1 * clk_period_ns);
      ready_force = 1;
      @(posedge clk);
      #(0.1 * clk_period_ns);
      ready_force = 0;
    endtask

    // Row n of a pass leaves the array ROW_LEAVES_CYCLES + n cycles after the pass's last handshake.
    static task automatic check_fault_latency(input int row);
      longint latency;
      latency = fault_rise_cycle - last_pass_two_end;
      note($sformatf("fault rose %0d cycles after the retry's last handshake, mismatched row %0d", latency, row));
      if (latency > ROW_LEAVES_CYCLES + row + MISMATCH_FAULT_CYCLES)
        fail($sformatf("fault %0d cycles after the retry's last handshake, limit %0d for row %0d", latency,
                       ROW_LEAVES_CYCLES + row + MISMATCH_FAULT_CYCLES, row));
    endtask

    // Every tile below the limit delivered, then the registers of an idle engine.
    static task automatic finish_traffic(input logic [31:0] fault_bits, input int timeout_cycles);
      logic [31:0] status;
      wait_delivered(tile_limit - 1, timeout_cycles);
      wait_cycles(200);

      // The readies are up for a tile that has not come, and that tile counts as started
      status = (fault_bits != 0) ? STATUS_BLOCKED : 32'h0;
      if (opa_ready === 1'b1 || opb_ready === 1'b1) status |= STATUS_BUSY;
      apb_expect(STATUS_ADDR, status, "STATUS of an idle engine");
      apb_expect(FAULT_ADDR, fault_bits, "FAULT at the end");
      apb_expect(TILE_COUNT_ADDR, 32'(tiles_delivered), "TILE_COUNT at the end");
      apb_expect(RETRY_COUNT_ADDR, 32'(retries_seen), "RETRY_COUNT at the end");
      apb_expect(INJECT_ADDR, 32'h0, "INJECT arm bits at the end", INJECT_COMPARE_ARM | INJECT_OUTPUT_ARM);
      if (limit_model_on) apb_expect(RETRY_LIMIT_ADDR, modelled_retry_limit(), "RETRY_LIMIT at the end");
      apb_expect(REVISION_ADDR, 32'(EXPECTED_REVISION), "REVISION at the end");
    endtask

    // RUN: WORKLOAD
    static task automatic run_workload();
      int tiles;
      real load_start;
      real load_end;
      real idle_start;
      real idle_end;
      real tile_cycles;
      tiles = 24;
      make_tiles(tiles, 64);
      tile_limit = tiles;
      power_on();
      start_engine(0);
      wait_delivered(tiles - 1, 40000);

      tile_cycles = real'(first_beat_cycle[tiles - 1] - first_beat_cycle[2]) / real'(tiles - 3);
      for (int tile = 3; tile < tiles; tile++) begin
        if (first_beat_cycle[tile] - first_beat_cycle[tile - 1] > 2 * 64 + TILE_PERIOD_MARGIN)
          fail($sformatf("tile %0d checked %0d cycles after tile %0d", tile,
                         first_beat_cycle[tile] - first_beat_cycle[tile - 1], tile - 1));
      end
      load_start = first_beat_time[2];
      load_end = first_beat_time[tiles - 1];
      $display("FIGURE tile_cycles %0.2f", tile_cycles);
      $display("FIGURE load_start_ns %0.3f", load_start);
      $display("FIGURE load_end_ns %0.3f", load_end);
      if (tile_cycles > 2.0 * 64 + TILE_PERIOD_MARGIN)
        fail($sformatf("%0.2f cycles a tile at K = 64, above 2K + 96 = 224", tile_cycles));

      // Idle phase: streams idle, nothing in flight
      wait_cycles(300);
      idle_start = $realtime;
      wait_cycles(2000);
      idle_end = $realtime;
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", idle_end);

      // Two more tiles after the idle phase
      make_tiles(2, 64);
      tile_limit = tiles + 2;
      finish_traffic(32'h0, 2000);
    endtask

    // RUN: DEPTHS
    static task automatic run_depths();
      int depths [] = '{1, 1, 1, 44, 44, 44, 45, 45, 45, 46, 46, 46, 47, 47, 47, 48, 48, 48, 64, 1, 48, 1, 47, 2,
                        300, 100, 1};
      foreach (depths[i]) make_tile(depths[i], (i % 4 == 1) ? 1 : 0);
      tile_limit = depths.size();
      depth_auto = 1'b1;
      power_on();
      start_engine(0);
      finish_traffic(32'h0, 30000);
    endtask

    // RUN: RANDOM
    static task automatic run_random();
      int tiles;
      int depth;
      int pick;
      tiles = 28;
      for (int i = 0; i < tiles; i++) begin
        pick = random_range(0, 9);
        if (pick < 2) depth = random_range(1, 10);
        else if (pick < 5) depth = random_range(48, 70);
        else depth = random_range(1, 100);
        make_tile(depth, (i % 5 == 4) ? 1 : 0);
      end
      tile_limit = tiles;
      valid_percent[0] = random_range(40, 95);
      valid_percent[1] = random_range(40, 95);
      gap_percent = 2;
      gap_max = 30;
      ready_percent = random_range(40, 95);
      note($sformatf("valid %0d%% on A, %0d%% on B, ready %0d%%", valid_percent[0], valid_percent[1],
                     ready_percent));
      depth_auto = 1'b1;
      power_on();
      start_engine(0);
      fork
        begin : stalls
          while (next_result_tile < tiles) begin
            wait_cycles(random_range(200, 1500));
            ready_force = 0;
            wait_cycles(random_range(50, 400));
            ready_force = -1;
          end
        end

        // Now and then one stream runs far ahead of the other
        begin : rates
          int fast;
          while (next_result_tile < tiles) begin
            wait_cycles(random_range(600, 1500));
            if (chance(50)) begin
              fast = random_range(0, 1);
              valid_percent[fast] = 100;
              valid_percent[1 - fast] = random_range(5, 20);
            end else begin
              valid_percent[0] = random_range(40, 95);
              valid_percent[1] = random_range(40, 95);
            end
          end
        end
      join_none
      finish_traffic(32'h0, 60000);

      // The ready rule must have met its corner on both streams
      note($sformatf("cycles with two beats waiting and a pair leaving: %0d on A, %0d on B", ready_full_pairs[0],
                     ready_full_pairs[1]));
      if (ready_full_pairs[0] == 0 || ready_full_pairs[1] == 0)
        fail("bench: no cycle with two beats of a stream waiting and a pair leaving");
    endtask

    // RUN: BACKPRESSURE
    static task automatic run_backpressure();
      int tiles;
      tiles = 14;
      make_tiles(tiles, 32);
      tile_limit = tiles;
      check_buffer_halves = 1'b1;
      ready_force = 0;
      power_on();
      start_engine(0);

      wait_cycles(3000);
      if (tiles_started != 2) fail($sformatf("%0d tiles started with the sink stalled, expected 2", tiles_started));
      apb_expect(STATUS_ADDR, STATUS_SENDING, "STATUS with two checked tiles waiting");
      apb_expect(TILE_COUNT_ADDR, 32'd2, "TILE_COUNT with two checked tiles waiting");

      ready_force = 1;
      wait_cycles(150);
      ready_force = 0;
      wait_cycles(2500);
      ready_percent = 30;
      ready_force = -1;
      wait_cycles(2000);
      ready_force = 0;
      wait_cycles(1500);
      ready_force = 1;
      finish_traffic(32'h0, 20000);
    endtask

    // RUN: RETRY AND FAULT
    static task automatic run_retry_fault();
      int tiles;
      int depths [] = '{50, 50, 50, 30, 50, 64, 50, 50};

      // DEPTH for the next tile is written while each tile runs, so the retries must keep their own K. RETRY_LIMIT
      // keeps its reset value, and the bench's own count of since_clear says whether a retry reaches it.
      tiles = depths.size();
      foreach (depths[i]) make_tile(depths[i], 0);
      depth_auto = 1'b1;
      power_on();
      tile_limit = 2;
      start_engine(0);
      wait_delivered(1, 5000);

      // Pass two differs once: one retry, then a correct tile
      plan_corruption(2, 2, 0);
      retry_expected[2] = 1'b1;
      tile_limit = 4;
      wait_delivered(3, 5000);
      if (retries_seen != 1) fail($sformatf("%0d retries after one corrupted pass two", retries_seen));
      apb_expect(RETRY_COUNT_ADDR, 32'd1, "RETRY_COUNT after one retry");
      apb_expect(TILE_COUNT_ADDR, 32'd4, "TILE_COUNT after one retry");
      apb_expect(FAULT_ADDR, 32'h0, "FAULT after one retry");
      apb_expect(RETRY_LIMIT_ADDR, modelled_retry_limit(), "RETRY_LIMIT after one retry");

      // Pass two differs in both attempts: fault, the tile is dropped
      clear_corruption();
      plan_corruption(4, 2, 1);
      plan_corruption(4, 4, 0);
      retry_expected[4] = 1'b1;
      tile_dropped[4] = 1'b1;
      fault_allowed = 1'b1;
      tile_limit = tiles;
      wait_retries(2, 5000);
      wait_fault(2000);
      check_fault_latency(corrupt_lane[4]);
      wait_cycles(400);
      if (tile_start_seen[5]) fail("tile 5 started while fault was high");
      apb_expect(STATUS_ADDR, STATUS_BLOCKED, "STATUS while blocked");
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_MISMATCH, "FAULT after a mismatched retry");
      apb_write(FAULT_ADDR, 32'h0);
      apb_write(FAULT_ADDR, FAULT_MISMATCH | FAULT_PARITY);
      apb_write(FAULT_ADDR, FAULT_FAULT, 4'h0);
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_MISMATCH, "FAULT after writes that clear nothing");
      if (fault !== 1'b1) fail("fault fell without a clear");
      apb_expect(TILE_COUNT_ADDR, 32'd4, "TILE_COUNT after a dropped tile");
      apb_expect(RETRY_COUNT_ADDR, 32'd2, "RETRY_COUNT after a dropped tile");
      apb_expect(RETRY_LIMIT_ADDR, modelled_retry_limit(), "RETRY_LIMIT after a dropped tile");

      // Clear, then the next tile starts without op_replay
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
      wait_cycles(2);
      if (fault !== 1'b0) fail("fault still high after the clear");
      apb_expect(FAULT_ADDR, 32'h0, "FAULT after the clear");
      apb_expect(RETRY_LIMIT_ADDR, modelled_retry_limit(), "RETRY_LIMIT after the clear");
      wait_tile_started(5, 2000);
      apb_expect(STATUS_ADDR, STATUS_BUSY, "STATUS while a tile runs", STATUS_BUSY | STATUS_BLOCKED);

      // Enable cleared while a tile runs: the tile ends, no new one starts
      wait_tile_started(6, 2000);
      apb_write(CONTROL_ADDR, 32'h0);
      wait_delivered(6, 3000);
      wait_cycles(400);
      if (tile_start_seen[7]) fail("tile 7 started with CONTROL.enable 0");
      apb_expect(CONTROL_ADDR, 32'h0, "CONTROL after clearing enable");
      apb_write(CONTROL_ADDR, 32'h1);
      finish_traffic(32'h0, 5000);
    endtask

    // RUN: INJECT
    static task automatic run_inject();
      int tiles;
      int lane;
      int bit_index;
      tiles = 8;
      make_tiles(tiles, 64);
      make_tiles(SIDE + 2, 1);
      depth_auto = 1'b1;
      power_on();
      tile_limit = 1;
      start_engine(0);
      wait_delivered(0, 5000);

      // Compare injection: one retry. The first value written is replaced by the second.
      lane = random_range(0, SIDE - 1);
      apb_write(INJECT_ADDR, inject_compare(SIDE - 1 - lane));
      apb_write(INJECT_ADDR, inject_compare(lane));
      apb_expect(INJECT_ADDR, inject_compare(lane), "INJECT armed");
      retry_expected[1] = 1'b1;
      retry_uncounted[1] = 1'b1;
      tile_limit = 2;
      wait_delivered(1, 5000);
      if (retries_seen != 1) fail($sformatf("%0d retries after one compare injection", retries_seen));
      apb_expect(INJECT_ADDR, inject_compare(lane) & ~INJECT_COMPARE_ARM, "INJECT after the compare injection");
      apb_expect(RETRY_COUNT_ADDR, 32'd1, "RETRY_COUNT after a compare injection");

      // Compare injection and a real mismatch in the same row: still one retry
      plan_corruption(2, 2, 0);
      corrupt_lane[2] = 0;
      apb_write(INJECT_ADDR, inject_compare(random_range(0, SIDE - 1)));
      retry_expected[2] = 1'b1;
      retry_uncounted[2] = 1'b1;
      tile_limit = 3;
      wait_delivered(2, 5000);
      if (retries_seen != 2) fail($sformatf("%0d retries after an injection with a real mismatch", retries_seen));
      clear_corruption();

      // Compare injection armed again before the retry's pass two: fault
      lane = random_range(0, SIDE - 1);
      apb_write(INJECT_ADDR, inject_compare(lane));
      retry_expected[3] = 1'b1;
      retry_uncounted[3] = 1'b1;
      tile_dropped[3] = 1'b1;
      fault_allowed = 1'b1;
      tile_limit = 4;
      wait_retries(3, 5000);
      apb_write(INJECT_ADDR, inject_compare(lane));
      wait_fault(3000);
      check_fault_latency(0);
      wait_cycles(100);
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_MISMATCH, "FAULT after two compare injections");
      apb_expect(INJECT_ADDR, 32'h0, "INJECT arm after the second compare injection", INJECT_COMPARE_ARM);
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
      apb_expect(FAULT_ADDR, 32'h0, "FAULT after the clear");

      // Output injection: one flipped bit in beat 0 of tile 4, fault with cause parity. Enable is cleared while
      // tile 4 runs, so that no next tile has started when the fault rises.
      bit_index = random_range(0, RESULT_BITS - 1);
      apb_expect(STATUS_ADDR, 32'h0, "STATUS before the output injection", ~STATUS_BUSY);
      apb_write(INJECT_ADDR, inject_output(bit_index));
      plan_flip(4, 0, bit_index);
      fault_allowed = 1'b1;
      tile_limit = 5;
      wait_tile_started(4, 3000);
      apb_write(CONTROL_ADDR, 32'h0);
      wait_delivered(4, 5000);
      if (fault !== 1'b1) fail("no fault after the output injection");
      check_parity_latency();
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_PARITY, "FAULT after the output injection");
      apb_expect(INJECT_ADDR, inject_output(bit_index) & ~INJECT_OUTPUT_ARM, "INJECT after the output injection");
      apb_expect(TILE_COUNT_ADDR, 32'd4, "TILE_COUNT after the output injection");

      // Blocked until the clear
      tile_limit = 7;
      apb_write(CONTROL_ADDR, 32'h1);
      wait_cycles(300);
      if (tile_start_seen[5]) fail("tile 5 started while fault was high");
      apb_expect(STATUS_ADDR, STATUS_BLOCKED, "STATUS while blocked by a parity fault");
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
      wait_delivered(6, 5000);

      // Output injection with the next tile free to start, and FAULT cleared as soon as it rises
      bit_index = random_range(0, RESULT_BITS - 1);
      apb_write(INJECT_ADDR, inject_output(bit_index));
      plan_flip(7, 0, bit_index);
      fault_allowed = 1'b1;
      tile_limit = 8;
      wait_fault(5000);
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
      wait_delivered(7, 5000);

      // An armed injection replaced by a disarmed value makes no retry
      apb_write(INJECT_ADDR, inject_compare(5) | inject_output(9));
      apb_write(INJECT_ADDR, 32'h0);
      tile_limit++;
      wait_delivered(tile_limit - 1, 3000);

      // Compare injection on every lane, one retry each
      for (int sweep_lane = 0; sweep_lane < SIDE; sweep_lane++) begin
        apb_write(INJECT_ADDR, inject_compare(sweep_lane));
        retry_expected[tile_limit] = 1'b1;
        retry_uncounted[tile_limit] = 1'b1;
        tile_limit++;
        wait_delivered(tile_limit - 1, 3000);
      end
      if (retries_seen != 3 + SIDE) fail($sformatf("%0d retries after the lane sweep", retries_seen));

      // None of the injected retries is counted
      apb_expect(RETRY_LIMIT_ADDR, modelled_retry_limit(), "RETRY_LIMIT after the lane sweep");

      // Output injection into one byte after another, the sink stalled so that the next beat is known
      ready_force = 0;
      tile_limit++;
      wait_result_waiting(tile_limit - 1, 3000);
      for (int byte_index = 0; byte_index < RESULT_BITS / 8; byte_index++) begin
        bit_index = 8 * byte_index + random_range(0, 7);
        apb_write(INJECT_ADDR, inject_output(bit_index));
        plan_flip(tile_limit - 1, result_in_tile ? result_beat + 1 : 1, bit_index);
        fault_allowed = 1'b1;
        release_one_beat();
        wait_fault(200);
        check_parity_latency();
        apb_write(FAULT_ADDR, FAULT_FAULT);
        fault_allowed = 1'b0;
      end
      ready_force = 1;
      finish_traffic(32'h0, 5000);
    endtask

    // RUN: CORE RESET
    // Kinds: 0 to 2 random cycles, 3 a beat handshake on A, 4 on B, 5 on the result stream, 6 a long reset
    // with APB accesses inside it, 7 a second reset during the flush of the first, 8 the op_replay cycle.
    static task automatic core_reset_at(input int kind);
      logic [31:0] data;
      logic error;
      logic control_error;
      logic [31:0] limit;
      logic limit_error;
      bit aborted;
      probe_verdict_t verdict;
      int waited;
      real length_ns;
      length_ns = (kind == 1 || kind == 2) ? clk_period_ns * real'(random_range(CORE_RESET_CYCLES, 12)) :
                                            clk_period_ns * CORE_RESET_CYCLES;
      if ((kind >= 3 && kind <= 5) || kind == 8) begin
        waited = 0;
        forever begin
          @(posedge clk);
          #(0.2 * clk_period_ns);
          if (kind == 3 && opa_valid && opa_ready) break;
          if (kind == 4 && opb_valid && opb_ready) break;
          if (kind == 5 && res_valid && res_ready) break;
          if (kind == 8 && op_replay) break;
          waited++;
          if (waited > 5000) begin
            fail($sformatf("no handshake found for core reset kind %0d", kind));
            break;
          end
        end
        #(0.5 * clk_period_ns);
      end else begin
        #(0.001 * real'(random_range(50, 950)) * clk_period_ns);
      end
      note($sformatf("core reset kind %0d at tile %0d, %0.1f ns", kind, current_tile(), length_ns));
      if (kind == 7) begin
        assert_core_reset(length_ns);
        apb_expect(STATUS_ADDR, STATUS_FLUSHING, "STATUS during the flush");
        wait_cycles(random_range(1, 40));
        #(0.37 * clk_period_ns);
        note("second core reset during the flush");
        assert_core_reset(length_ns);
      end else if (kind == 6) begin
        rst_n_drive = 1'b0;
        wait_cycles(20);
        apb_transfer(1'b1, DEPTH_ADDR, 32'h77, 4'hF, data, error, aborted);
        if (error !== 1'b1) fail("APB write while rst_n is asserted completed without pslverr");
        apb_transfer(1'b0, DEPTH_ADDR, '0, 4'h0, data, error, aborted);
        if (error !== 1'b1 || data !== 32'h0)
          fail($sformatf("APB read while rst_n is asserted: pslverr %b, data 0x%08h", error, data));
        apb_transfer(1'b0, REVISION_ADDR, '0, 4'h0, data, error, aborted);
        if (error !== 1'b1 || data !== 32'h0)
          fail($sformatf("REVISION read while rst_n is asserted: pslverr %b, data 0x%08h", error, data));
        apb_transfer(1'b1, REVISION_ADDR, 32'hFFFF_FFFF, 4'hF, data, error, aborted);
        if (error !== 1'b1) fail("REVISION write while rst_n is asserted completed without pslverr");
        probe_release(verdict, data, error, control_error, limit, limit_error);
        if (verdict != PROBE_AGAIN || control_error !== 1'b1)
          fail($sformatf("release probe while rst_n is asserted: %s, CONTROL pslverr %b", verdict.name(),
                         control_error));
        wait_cycles(20);
        rst_n_drive = 1'b1;
      end else begin
        assert_core_reset(length_ns);
      end
    endtask

    // RELEASE PROBE
    // Releases are told apart as "Interface of the MAC engine" tells software to: with enable at 0, a DEPTH
    // marker is written before the reads of 0x020 and 0x01C and read back after them. Reads of CONTROL come
    // first and last.
    static task automatic probe_release(output probe_verdict_t verdict, output logic [31:0] revision,
                                       output logic revision_error, output logic control_error,
                                       output logic [31:0] limit, output logic limit_error);
      logic [31:0] data;
      logic [31:0] depth;
      logic error;
      logic marker_error;
      logic depth_error;
      bit aborted;
      int marker;
      do marker = random_range(1, 16'hFFFF);
      while (marker == RESET_DEPTH);

      apb_transfer(1'b0, CONTROL_ADDR, '0, 4'h0, data, control_error, aborted);
      if (control_error !== 1'b1 && data[0]) fail("bench: release probe with CONTROL.enable 1");
      apb_transfer(1'b1, DEPTH_ADDR, 32'(marker), 4'hF, data, marker_error, aborted);
      apb_transfer(1'b0, REVISION_ADDR, '0, 4'h0, revision, revision_error, aborted);
      apb_transfer(1'b0, RETRY_LIMIT_ADDR, '0, 4'h0, limit, limit_error, aborted);
      apb_transfer(1'b0, DEPTH_ADDR, '0, 4'h0, depth, depth_error, aborted);
      apb_transfer(1'b0, CONTROL_ADDR, '0, 4'h0, data, error, aborted);
      control_error = control_error | error;

      if (marker_error !== 1'b0 || depth_error !== 1'b0 || depth !== 32'(marker)) verdict = PROBE_AGAIN;
      else if (revision_error === 1'b0) verdict = PROBE_REVISION;
      else if (limit_error === 1'b0) verdict = PROBE_RELEASE_1_1;
      else verdict = PROBE_RELEASE_1_0;

      // Each answer of 0x020 holds by itself, whatever the rule makes of it
      if (revision_error === 1'b1 && revision !== 32'h0)
        fail($sformatf("REVISION read with pslverr returned 0x%08h", revision));
      if (revision_error !== 1'b1 && revision !== 32'(EXPECTED_REVISION))
        fail($sformatf("REVISION 0x%08h, expected 0x%08h", revision, 32'(EXPECTED_REVISION)));
    endtask

    static task automatic expect_revision(input string what);
      probe_verdict_t verdict;
      logic [31:0] revision;
      logic revision_error;
      logic control_error;
      logic [31:0] limit;
      logic limit_error;
      probe_release(verdict, revision, revision_error, control_error, limit, limit_error);
      if (verdict != PROBE_REVISION || control_error !== 1'b0)
        fail($sformatf("%s: %s, REVISION 0x%08h, CONTROL pslverr %b", what, verdict.name(), revision, control_error));
    endtask

    // Restart protocol: the first access follows the release at once. The release probe comes before the
    // restart, while enable is still 0.
    static task automatic restart_after_reset(input bit check_status, input bit check_limit = 1'b1);
      logic [31:0] data;
      int tile;
      longint released;
      released = cycle;
      tile = current_tile();
      apb_read(DEPTH_ADDR, data);
      if (data !== RESET_DEPTH) fail($sformatf("DEPTH 0x%08h in the first access after a core reset", data));
      apb_read(STATUS_ADDR, data);
      if (check_status && cycle - released < FLUSH_CYCLES - 10 && data !== STATUS_FLUSHING)
        fail($sformatf("STATUS 0x%08h during the flush", data));
      apb_expect(TILE_COUNT_ADDR, 32'h0, "TILE_COUNT after a core reset");
      apb_expect(CONTROL_ADDR, 32'h0, "CONTROL after a core reset");
      if (check_limit)
        apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, 0), "RETRY_LIMIT after a core reset");
      expect_revision("release probe after a core reset");
      start_engine(tile);
    endtask

    // Short core resets inside the release probe. The rule must give the revision or ask for a repeat, and
    // never name an older release. The resets are first swept in half pclk cycles across the read of 0x020,
    // where a reset leaves the reads of CONTROL before and after it without error, and then fall at random
    // points of the whole probe.
    static task automatic probe_across_resets(input int access_cycles);
      probe_verdict_t verdict;
      logic [31:0] revision;
      logic revision_error;
      logic control_error;
      logic [31:0] limit;
      logic limit_error;
      int steps;
      int again;
      int revision_alone;
      steps = 2 * access_cycles + 2;
      again = 0;
      revision_alone = 0;
      for (int step = 0; step < steps + 8; step++) begin
        fork
          probe_release(verdict, revision, revision_error, control_error, limit, limit_error);
          begin
            if (step < steps) begin
              wait (apb_phase == APB_SETUP && apb_request_addr == REVISION_ADDR);
              #(0.5 * PCLK_PERIOD_NS * real'(step) + 0.001 * real'(random_range(0, 1000)));
            end else begin
              wait (apb_phase == APB_SETUP);
              #(0.001 * real'(random_range(0, 6 * access_cycles * 10000)));
            end
            assert_core_reset(clk_period_ns * CORE_RESET_CYCLES);
          end
        join
        if (verdict == PROBE_RELEASE_1_0 || verdict == PROBE_RELEASE_1_1)
          fail($sformatf("release probe across a core reset named %s", verdict.name()));
        if (limit_error === 1'b0 && limit !== retry_limit_word(RETRY_LIMIT_RESET, 0))
          fail($sformatf("RETRY_LIMIT 0x%08h in a release probe across a core reset", limit));
        if (verdict == PROBE_AGAIN) again++;
        if (revision_error === 1'b1 && control_error === 1'b0) revision_alone++;
      end
      note($sformatf("%0d release probes across a core reset: %0d asked for a repeat, %0d with the read of 0x020 alone refused",
                     steps + 8, again, revision_alone));
      if (revision_alone == 0) fail("bench: no core reset met the read of 0x020 alone");
      expect_revision("release probe after the resets inside it");
    endtask

    // presetn alone in one pclk cycle of an access to 0x020, then the next access is served
    static task automatic revision_apb_reset(input bit write, input int reset_cycle);
      logic [31:0] data;
      logic error;
      bit aborted;
      fork
        apb_transfer(write, REVISION_ADDR, 32'hFFFF_FFFF, 4'hF, data, error, aborted);
        begin
          wait (apb_phase == APB_SETUP);
          repeat (reset_cycle) @(posedge pclk);
          #(0.001 * real'(random_range(300, 9700)));
          presetn_drive = 1'b0;
          #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
          presetn_drive = 1'b1;
        end
      join
      if (!aborted && write && error !== 1'b1)
        fail($sformatf("write of REVISION completed without pslverr, APB reset in cycle %0d", reset_cycle));
      if (!aborted && !write && (error !== 1'b0 || data !== 32'(EXPECTED_REVISION)))
        fail($sformatf("read of REVISION across an APB reset in cycle %0d: pslverr %b, data 0x%08h", reset_cycle,
                       error, data));
      apb_expect(REVISION_ADDR, 32'(EXPECTED_REVISION), $sformatf("REVISION after an APB reset in cycle %0d of a %s",
                 reset_cycle, write ? "write" : "read"));
    endtask

    static task automatic run_core_reset();
      int depth;
      int length;
      depth = random_range(20, 70);
      make_tiles(150, depth);
      valid_percent = '{80, 80};
      gap_percent = 2;
      gap_max = 12;
      ready_percent = 80;
      power_on();
      tile_limit = 150;
      start_engine(0);
      for (int kind = 0; kind < 9; kind++) begin
        wait_cycles(random_range(300, 900));
        core_reset_at(kind);
        restart_after_reset(1'b1);
      end

      // The release probe at once after a core reset, then core resets inside it
      wait_cycles(random_range(300, 900));
      core_reset_at(0);
      expect_revision("release probe at once after a core reset");
      probe_across_resets(apb_response_cycles);
      start_engine(current_tile());

      // More resets at random points of a tile
      for (int round = 0; round < 12; round++) begin
        wait_cycles(random_range(150, 700));
        core_reset_at(0);
        restart_after_reset(1'b1);
      end

      // presetn alone leaves the traffic and the registers alone
      wait_cycles(random_range(300, 900));
      #(0.001 * real'(random_range(50, 9950)));
      note($sformatf("APB reset alone at tile %0d", current_tile()));
      presetn_drive = 1'b0;
      #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
      presetn_drive = 1'b1;
      apb_expect(DEPTH_ADDR, 32'(depth), "DEPTH after an APB reset alone");
      apb_expect(CONTROL_ADDR, 32'h1, "CONTROL after an APB reset alone");

      // presetn alone in each pclk cycle of a read and of a write of REVISION
      length = apb_response_cycles;
      for (int write = 0; write < 2; write++)
        for (int reset_cycle = 0; reset_cycle <= length; reset_cycle++) revision_apb_reset(write[0], reset_cycle);
      wait_cycles(500);
      tile_limit = current_tile() + 3;
      finish_traffic(32'h0, 10000);
    endtask

    // RUN: APB RESET
    static task automatic register_test();
      logic [31:0] data;
      apb_read(STATUS_ADDR, data);
      if (data !== STATUS_FLUSHING) fail($sformatf("STATUS 0x%08h in the first access after power-on", data));
      apb_expect(CONTROL_ADDR, 32'h0, "CONTROL reset value");
      apb_expect(DEPTH_ADDR, RESET_DEPTH, "DEPTH reset value");
      apb_expect(FAULT_ADDR, 32'h0, "FAULT reset value");
      apb_expect(TILE_COUNT_ADDR, 32'h0, "TILE_COUNT reset value");
      apb_expect(RETRY_COUNT_ADDR, 32'h0, "RETRY_COUNT reset value");
      apb_expect(INJECT_ADDR, 32'h0, "INJECT reset value");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, 0), "RETRY_LIMIT reset value");
      apb_expect(REVISION_ADDR, 32'(EXPECTED_REVISION), "REVISION");
      wait_cycles(FLUSH_CYCLES);
      apb_expect(STATUS_ADDR, 32'h0, "STATUS after the flush");

      // Read and write, unlisted bits read 0
      apb_write(CONTROL_ADDR, 32'hFFFF_FFFE);
      apb_expect(CONTROL_ADDR, 32'h0, "CONTROL after writing all bits but enable");
      apb_write(DEPTH_ADDR, 32'h1234_5678);
      apb_expect(DEPTH_ADDR, 32'h5678, "DEPTH after a full write");
      apb_write(DEPTH_ADDR, 32'h0000_00AB, 4'h1);
      apb_expect(DEPTH_ADDR, 32'h56AB, "DEPTH after a byte 0 write");
      apb_write(DEPTH_ADDR, 32'h0000_CD00, 4'h2);
      apb_expect(DEPTH_ADDR, 32'hCDAB, "DEPTH after a byte 1 write");
      apb_write(DEPTH_ADDR, 32'hFFFF_0000, 4'hC);
      apb_write(DEPTH_ADDR, 32'h0, 4'h0);
      apb_expect(DEPTH_ADDR, 32'hCDAB, "DEPTH after writes to unused bytes");
      apb_write(DEPTH_ADDR, 32'hFFFF_FFFF);
      apb_expect(DEPTH_ADDR, 32'hFFFF, "DEPTH at its largest");

      // DEPTH 0 is refused
      apb_write(DEPTH_ADDR, 32'h0, 4'hF, 1'b1);
      apb_expect(DEPTH_ADDR, 32'hFFFF, "DEPTH after a refused write of 0");
      apb_write(DEPTH_ADDR, 32'h0100);
      apb_write(DEPTH_ADDR, 32'h0000, 4'h2, 1'b1);
      apb_expect(DEPTH_ADDR, 32'h0100, "DEPTH after a refused byte write");
      apb_write(DEPTH_ADDR, 32'h0000, 4'h1);
      apb_expect(DEPTH_ADDR, 32'h0100, "DEPTH after a byte write that leaves it nonzero");
      apb_write(12'h007, 32'h0001);
      apb_expect(12'h006, 32'h0001, "DEPTH through an address with bits 1:0 set");
      apb_write(DEPTH_ADDR, 32'h0000, 4'h1, 1'b1);
      apb_expect(DEPTH_ADDR, 32'h0001, "DEPTH after a refused byte write of 1 to 0");
      apb_write(DEPTH_ADDR, RESET_DEPTH);

      // Read-only registers
      apb_write(STATUS_ADDR, 32'hFFFF_FFFF, 4'hF, 1'b1);
      apb_write(TILE_COUNT_ADDR, 32'h1234_5678, 4'hF, 1'b1);
      apb_write(RETRY_COUNT_ADDR, 32'h1234_5678, 4'hF, 1'b1);
      apb_expect(STATUS_ADDR, 32'h0, "STATUS after a refused write");
      apb_expect(TILE_COUNT_ADDR, 32'h0, "TILE_COUNT after a refused write");
      apb_expect(RETRY_COUNT_ADDR, 32'h0, "RETRY_COUNT after a refused write");

      // REVISION refuses every write, whatever its strobes, and ignores address bits 1:0
      apb_write(REVISION_ADDR, 32'hFFFF_FFFF, 4'hF, 1'b1);
      apb_write(REVISION_ADDR, 32'(~EXPECTED_REVISION), 4'h3, 1'b1);
      apb_write(REVISION_ADDR, 32'h0000_0001, 4'h1, 1'b1);
      apb_write(REVISION_ADDR, 32'h0, 4'h0, 1'b1);
      apb_write(12'h023, 32'h0, 4'hF, 1'b1);
      apb_expect(REVISION_ADDR, 32'(EXPECTED_REVISION), "REVISION after refused writes");
      apb_expect(12'h022, 32'(EXPECTED_REVISION), "REVISION through an address with bits 1:0 set");
      apb_expect(CONTROL_ADDR, 32'h0, "CONTROL after writes to REVISION");
      apb_expect(DEPTH_ADDR, RESET_DEPTH, "DEPTH after writes to REVISION");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, 0), "RETRY_LIMIT after writes to REVISION");

      // FAULT clear with fault low
      apb_write(FAULT_ADDR, 32'hFFFF_FFFF);
      apb_expect(FAULT_ADDR, 32'h0, "FAULT after a clear with fault low");

      // INJECT fields without arming
      apb_write(INJECT_ADDR, 32'hFFFF_FFFC);
      apb_expect(INJECT_ADDR, INJECT_FIELDS & 32'hFFFF_FFFC, "INJECT fields");
      apb_write(INJECT_ADDR, 32'h0000_0000, 4'hB);
      apb_expect(INJECT_ADDR, 32'h00FF_0000, "INJECT after a write without byte 2");
      apb_write(INJECT_ADDR, 32'h0017_0A00);
      apb_expect(INJECT_ADDR, 32'h0017_0A00, "INJECT lane and bit");
      apb_write(INJECT_ADDR, 32'h0);

      // Unmapped addresses
      apb_transfer_expect_error(12'h024);
      apb_transfer_expect_error(12'h03C);
      apb_transfer_expect_error(12'h100);
      apb_transfer_expect_error(12'hFFC);
      apb_expect(CONTROL_ADDR, 32'h0, "CONTROL after unmapped writes");
      apb_expect(DEPTH_ADDR, RESET_DEPTH, "DEPTH after unmapped writes");
      apb_expect(INJECT_ADDR, 32'h0, "INJECT after unmapped writes");
      apb_expect(FAULT_ADDR, 32'h0, "FAULT after unmapped writes");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, 0), "RETRY_LIMIT after unmapped writes");
      apb_expect(REVISION_ADDR, 32'(EXPECTED_REVISION), "REVISION after unmapped writes");

      // Enable last, because the engine then waits for its first tile
      start_engine(0);
      apb_expect(CONTROL_ADDR, 32'h1, "CONTROL enabled");
      apb_write(CONTROL_ADDR, 32'h0, 4'hE);
      apb_expect(CONTROL_ADDR, 32'h1, "CONTROL after a write without byte 0");
      apb_write(CONTROL_ADDR, 32'hFFFF_FFFF);
      apb_expect(CONTROL_ADDR, 32'h1, "CONTROL after writing all ones");
    endtask

    // CONTROL, DEPTH and INJECT hold three different values and are read back in random order, never the same
    // register twice in a row. A bridge that answered before the core would return the previous read's value.
    static task automatic register_readback(input int rounds);
      logic [11:0] addresses [3] = '{CONTROL_ADDR, DEPTH_ADDR, INJECT_ADDR};
      string names [3] = '{"CONTROL", "DEPTH", "INJECT"};
      logic [31:0] values [3];
      int first;
      int step;
      int pick;
      int previous;
      for (int round = 0; round < rounds; round++) begin
        values[0] = 32'(round % 2);
        values[1] = 32'(random_range(2, 16'hFFFF));
        do values[2] = (32'(random_range(0, 255)) << 16) | (32'(random_range(0, 31)) << 8);
        while (values[2] == 32'h0 || values[2] == values[1]);

        // Writes in one of the six orders
        first = random_range(0, 2);
        step = random_range(1, 2);
        for (int i = 0; i < 3; i++) begin
          pick = (first + step * i) % 3;
          apb_write(addresses[pick], values[pick]);
        end

        previous = -1;
        for (int read = 0; read < 12; read++) begin
          do pick = random_range(0, 2);
          while (pick == previous);
          apb_expect(addresses[pick], values[pick], $sformatf("%s in read-back round %0d", names[pick], round));
          previous = pick;
        end
      end
      apb_write(INJECT_ADDR, 32'h0);
      apb_write(DEPTH_ADDR, RESET_DEPTH);
      apb_write(CONTROL_ADDR, 32'h1);
    endtask

    // The period changes at a rising edge, so no clock phase is cut short.
    static task automatic set_clk_period(input real period_ns);
      @(posedge clk);
      clk_period_ns = period_ns;
      note($sformatf("clk period now %0.3f ns", period_ns));
    endtask

    static task automatic apb_transfer_expect_error(input logic [11:0] addr);
      logic [31:0] data;
      logic error;
      bit aborted;
      apb_transfer(1'b0, addr, '0, 4'h0, data, error, aborted);
      if (error !== 1'b1) fail($sformatf("read of unmapped address 0x%03h without pslverr", addr));
      apb_write(addr, 32'hFFFF_FFFF, 4'hF, 1'b1);
    endtask

    // One reset in one pclk cycle of a transfer, then an access at once.
    static task automatic apb_reset_case(input bit core, input bit write, input int reset_cycle);
      logic [31:0] old_depth;
      logic [31:0] new_depth;
      logic [31:0] data;
      logic [31:0] final_depth;
      logic error;
      bit aborted;
      bit done;
      int limit;
      do limit = random_range(1, 255);
      while (limit == RETRY_LIMIT_RESET);
      apb_write(RETRY_LIMIT_ADDR, 32'(limit));
      old_depth = 32'(random_range(1, 16'hFFFF));
      new_depth = 32'(random_range(1, 16'hFFFF));
      if (new_depth == old_depth) new_depth = old_depth ^ 32'h0100;
      if (new_depth == RESET_DEPTH || old_depth == RESET_DEPTH) new_depth = new_depth ^ 32'h0200;
      apb_write(DEPTH_ADDR, old_depth);
      done = 1'b0;
      fork
        begin
          apb_transfer(write, DEPTH_ADDR, new_depth, 4'hF, data, error, aborted);
          done = 1'b1;
        end
        begin
          wait (apb_phase == APB_SETUP);
          repeat (reset_cycle) @(posedge pclk);
          #(0.001 * real'(random_range(300, 9700)));
          if (core) begin
            rst_n_drive = 1'b0;
            #(clk_period_ns * CORE_RESET_CYCLES);
            rst_n_drive = 1'b1;
          end else begin
            presetn_drive = 1'b0;
            #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
            presetn_drive = 1'b1;
          end
        end
      join
      apb_read(DEPTH_ADDR, final_depth);

      if (core) begin
        if (!aborted && error === 1'b1 && !write && data !== 32'h0)
          fail($sformatf("read with pslverr during a core reset returned 0x%08h", data));
        if (!write && error !== 1'b1 && data !== old_depth && data !== RESET_DEPTH)
          fail($sformatf("read across a core reset returned 0x%08h", data));
        if (!(final_depth == RESET_DEPTH || (write && error !== 1'b1 && final_depth == new_depth)))
          fail($sformatf("DEPTH 0x%08h after a core reset in cycle %0d of a %s", final_depth, reset_cycle,
                         write ? "write" : "read"));
      end else begin
        if (aborted) begin
          if (!(final_depth == old_depth || (write && final_depth == new_depth)))
            fail($sformatf("DEPTH 0x%08h after an abandoned %s", final_depth, write ? "write" : "read"));
        end else begin
          if (error === 1'b1) fail("access completed with pslverr across an APB reset");
          if (!write && data !== old_depth) fail($sformatf("read across an APB reset returned 0x%08h", data));
          if (final_depth !== (write ? new_depth : old_depth))
            fail($sformatf("DEPTH 0x%08h after a completed access", final_depth));
        end
      end

      // No phantom or repeated access afterwards
      apb_expect(CONTROL_ADDR, core_resets == 0 ? 32'h1 : 32'h0, "CONTROL after a reset in an APB transfer");
      apb_expect(INJECT_ADDR, 32'h0, "INJECT after a reset in an APB transfer");
      apb_expect(FAULT_ADDR, 32'h0, "FAULT after a reset in an APB transfer");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(core ? RETRY_LIMIT_RESET : limit, 0),
                 $sformatf("RETRY_LIMIT after %s reset in an APB transfer", core ? "a core" : "an APB"));
      apb_write(DEPTH_ADDR, 32'h0055);
      apb_expect(DEPTH_ADDR, 32'h0055, "DEPTH after the recovery write");
      repeat (30) @(posedge pclk);
      apb_expect(DEPTH_ADDR, 32'h0055, "DEPTH some cycles after the recovery write");
    endtask

    static task automatic run_apb_reset();
      logic [31:0] data;
      logic error;
      bit aborted;
      int length;
      real nominal_period_ns;
      make_tiles(2, 16);
      power_on();
      register_test();

      // Read-back at the nominal clk, then with clk slower than pclk, where the core answers an access only
      // several pclk cycles after the request
      register_readback(3);
      nominal_period_ns = clk_period_ns;
      set_clk_period(SLOW_CLK_PERIOD_NS);
      register_readback(3);
      set_clk_period(nominal_period_ns);

      apb_transfer(1'b0, DEPTH_ADDR, '0, 4'h0, data, error, aborted);
      length = apb_response_cycles;
      note($sformatf("an APB access takes %0d pclk cycles", length));
      for (int core = 0; core < 2; core++)
        for (int write = 0; write < 2; write++)
          for (int reset_cycle = 0; reset_cycle <= length; reset_cycle++)
            apb_reset_case(core[0], write[0], reset_cycle);

      // An access that lies wholly inside a core reset
      for (int write = 0; write < 2; write++) begin
        apb_write(DEPTH_ADDR, 32'h0033);
        rst_n_drive = 1'b0;
        wait_cycles(CORE_RESET_CYCLES);
        apb_transfer(write[0], DEPTH_ADDR, 32'h0044, 4'hF, data, error, aborted);
        if (error !== 1'b1 || (!write && data !== 32'h0))
          fail($sformatf("%s inside a core reset: pslverr %b, data 0x%08h", write ? "write" : "read", error, data));
        #(0.37 * clk_period_ns);
        rst_n_drive = 1'b1;
        apb_expect(DEPTH_ADDR, RESET_DEPTH, "DEPTH after an access inside a core reset");
        apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, 0),
                   "RETRY_LIMIT after an access inside a core reset");
      end
      wait_cycles(FLUSH_CYCLES);
      apb_expect(STATUS_ADDR, 32'h0, "STATUS at the end");
      apb_expect(FAULT_ADDR, 32'h0, "FAULT at the end");
      test_mode_resets();
    endtask

    // In test mode each reset pin reaches its logic directly, without the synchronizer
    static task automatic test_mode_resets();
      logic [31:0] data;
      logic error;
      bit aborted;
      note("test mode");
      rst_n_drive = 1'b0;
      presetn_drive = 1'b0;
      #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
      test_mode_drive = 1'b1;
      #(0.001 * real'(random_range(300, 9700)));
      rst_n_drive = 1'b1;
      presetn_drive = 1'b1;
      apb_expect(DEPTH_ADDR, RESET_DEPTH, "DEPTH after both resets in test mode");
      apb_expect(REVISION_ADDR, 32'(EXPECTED_REVISION), "REVISION in test mode");
      apb_write(DEPTH_ADDR, 32'h0066);

      // rst_n alone: an access inside it is refused, and the next one finds the reset values
      rst_n_drive = 1'b0;
      wait_cycles(CORE_RESET_CYCLES);
      apb_transfer(1'b0, DEPTH_ADDR, '0, 4'h0, data, error, aborted);
      if (error !== 1'b1 || data !== 32'h0)
        fail($sformatf("read inside a core reset in test mode: pslverr %b, data 0x%08h", error, data));
      #(0.37 * clk_period_ns);
      rst_n_drive = 1'b1;
      apb_expect(DEPTH_ADDR, RESET_DEPTH, "DEPTH after a core reset in test mode");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, 0), "RETRY_LIMIT after a core reset in test mode");

      // presetn alone leaves the registers alone
      apb_write(DEPTH_ADDR, 32'h0077);
      #(0.001 * real'(random_range(300, 9700)));
      presetn_drive = 1'b0;
      #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
      presetn_drive = 1'b1;
      apb_expect(DEPTH_ADDR, 32'h0077, "DEPTH after an APB reset in test mode");

      test_mode_drive = 1'b0;
      apb_expect(DEPTH_ADDR, 32'h0077, "DEPTH after test mode");
      apb_expect(REVISION_ADDR, 32'(EXPECTED_REVISION), "REVISION after test mode");
    endtask

    // RUN: BOTH RESETS
    static task automatic run_background_reads();
      logic [31:0] data;
      logic error;
      bit aborted;
      logic [11:0] addresses [7] = '{STATUS_ADDR, TILE_COUNT_ADDR, FAULT_ADDR, RETRY_COUNT_ADDR, DEPTH_ADDR,
                                     RETRY_LIMIT_ADDR, REVISION_ADDR};
      logic [11:0] addr;
      int resets_before;
      int delivered_before;
      forever begin
        repeat (random_range(1, 20)) @(posedge pclk);
        if (background_reads && presetn_drive && rst_n_drive) begin
          addr = addresses[random_range(0, 6)];
          resets_before = core_resets;
          delivered_before = tiles_delivered;
          apb_transfer(1'b0, addr, '0, 4'h0, data, error, aborted);

          // Counters lie between what had been delivered and what had been sent
          if (!aborted && error !== 1'b1 && core_resets == resets_before && !in_core_reset) begin
            if (addr == TILE_COUNT_ADDR && (data < 32'(delivered_before) || data > 32'(passes_two_seen)))
              fail($sformatf("TILE_COUNT %0d outside %0d to %0d", data, delivered_before, passes_two_seen));
            if (addr == RETRY_COUNT_ADDR && data != 32'(retries_seen))
              fail($sformatf("RETRY_COUNT %0d, expected %0d", data, retries_seen));
            if (addr == FAULT_ADDR && data != 32'h0) fail($sformatf("FAULT 0x%08h during traffic", data));
            if (addr == DEPTH_ADDR && data != 32'(depth_programmed))
              fail($sformatf("DEPTH 0x%08h during traffic, expected 0x%08h", data, depth_programmed));
            if (addr == RETRY_LIMIT_ADDR && data != modelled_retry_limit())
              fail($sformatf("RETRY_LIMIT 0x%08h during traffic, expected 0x%08h", data, modelled_retry_limit()));
            if (addr == REVISION_ADDR && data != 32'(EXPECTED_REVISION))
              fail($sformatf("REVISION 0x%08h during traffic", data));
            if (addr == STATUS_ADDR && (data & (STATUS_BLOCKED | STATUS_FLUSHING)) != 32'h0 &&
                cycle - release_cycle > FLUSH_CYCLES + 100)
              fail($sformatf("STATUS 0x%08h during traffic", data));
          end
        end
      end
    endtask

    static task automatic run_both_resets();
      int depth;
      real length_ns;
      depth = random_range(20, 70);
      make_tiles(120, depth);
      valid_percent = '{75, 75};
      gap_percent = 2;
      gap_max = 20;
      ready_percent = 75;
      power_on();
      tile_limit = 120;
      start_engine(0);
      fork
        run_background_reads();
      join_none
      for (int round = 0; round < 6; round++) begin
        background_reads = 1'b1;
        wait_cycles(random_range(300, 1200));
        #(0.001 * real'(random_range(50, 950)) * clk_period_ns);
        background_reads = 1'b0;
        note($sformatf("both resets at tile %0d", current_tile()));
        rst_n_drive = 1'b0;
        presetn_drive = 1'b0;
        if (round % 2 == 0) begin
          #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
          rst_n_drive = 1'b1;
          presetn_drive = 1'b1;
        end else begin
          #(clk_period_ns * CORE_RESET_CYCLES);
          rst_n_drive = 1'b1;
          #(PCLK_PERIOD_NS * APB_RESET_CYCLES - clk_period_ns * CORE_RESET_CYCLES);
          presetn_drive = 1'b1;
        end
        restart_after_reset(1'b0);
      end
      tile_limit = current_tile() + 3;
      finish_traffic(32'h0, 10000);
    endtask

    // RUN: MODEL VECTORS
    static task automatic load_vectors();
      int count;
      int word;
      int depth;
      logic [RESULT_BITS-1:0] header;
      logic [RESULT_BITS-1:0] expected [RESULT_BEATS];
      foreach (vectors[i]) vectors[i] = '1;
      $readmemh(vector_file, vectors);
      count = int'(vectors[0][31:0]);
      if (vectors[0] == '1 || count < 1 || count > 16) begin
        fail($sformatf("%s is missing or holds no tiles", vector_file));
        return;
      end
      word = 1;
      for (int tile = 0; tile < count; tile++) begin
        header = vectors[word];
        depth = int'(header[15:0]);
        if (header[RESULT_BITS-1:48] != '0 || header[47:32] != VECTOR_MARKER || header[31:16] != 16'(tile) ||
            depth < 1 || depth > MAX_DEPTH) begin
          fail($sformatf("%s: bad header 0x%012h for tile %0d at word %0d", vector_file, header[47:0], tile, word));
          return;
        end
        word++;
        tile_depth[tile] = depth;
        for (int k = 0; k < depth; k++) tile_a[tile][k] = vectors[word + k][OPERAND_BITS-1:0];
        word += depth;
        for (int k = 0; k < depth; k++) tile_b[tile][k] = vectors[word + k][OPERAND_BITS-1:0];
        word += depth;
        for (int beat = 0; beat < RESULT_BEATS; beat++) expected[beat] = vectors[word + beat];
        word += RESULT_BEATS;
        compute_product(tile);
        for (int beat = 0; beat < RESULT_BEATS; beat++) begin
          if (expected[beat] !== tile_c[tile][beat])
            fail($sformatf("bench: the file's beat %0d of tile %0d differs from the bench's own product", beat, tile));
          tile_c[tile][beat] = expected[beat];
        end
      end
      if (vectors[word] != RESULT_BITS'(VECTOR_END)) begin
        fail($sformatf("%s: no end word after %0d tiles", vector_file, count));
        return;
      end
      tiles_made = count;
      note($sformatf("%0d tiles from %s", count, vector_file));
    endtask

    static task automatic run_model_vectors();
      load_vectors();
      if (tiles_made == 0) return;
      tile_limit = tiles_made;
      depth_auto = 1'b1;
      power_on();
      start_engine(0);
      finish_traffic(32'h0, 20000);
    endtask

    // RUN: RETRY LIMIT
    // A timed step starts at a pclk edge that lies well inside a clk period. A write then crosses in the same
    // number of clk edges in every step, although pclk drifts 4 ps a cycle against clk.
    static task automatic sync_to_pclk();
      real pclk_time;
      real fraction;
      forever begin
        @(posedge pclk);
        pclk_time = $realtime;
        @(posedge clk);
        fraction = ($realtime - pclk_time) / clk_period_ns;
        if (fraction > 0.1 && fraction < 0.9) break;
      end
      #(0.25 * clk_period_ns);
      sync_edge = cycle - 1;
    endtask

    // Returns a quarter period after the given clk edge
    static task automatic wait_edge(input longint target);
      while (cycle - 1 < target) begin
        @(posedge clk);
        #(0.25 * clk_period_ns);
      end
    endtask

    static task automatic timed_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
      repeat (TIMED_WRITE_CYCLES - 1) @(posedge pclk);
      #(0.1 * PCLK_PERIOD_NS);
      if (apb_request || depth_write_pending) fail("bench: the APB master is busy at a timed write");
      apb_write(addr, data, strb);
    endtask

    static task automatic wait_pass_two(input int seen, input int timeout_cycles);
      int waited;
      waited = 0;
      while (passes_two_seen == seen) begin
        @(posedge clk);
        #(0.25 * clk_period_ns);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("no pass two ended within %0d cycles", timeout_cycles));
          return;
        end
      end
    endtask

    // The next tile, made at K = 1 unless the run made it beforehand
    static function automatic int claim_tile();
      if (tile_limit >= tiles_made) make_tile(1, 0);
      return tile_limit;
    endfunction

    // fault one cycle before the retry's op_replay, both counted from the mismatched pass two's last handshake
    static task automatic check_retry_limit_fault(input longint handshake);
      if (fault_rise_cycle <= handshake)
        fail("no retry-limit fault before the retry's op_replay");
      else if (fault_rise_cycle != handshake + RETRY_LIMIT_FAULT_CYCLES)
        fail($sformatf("retry-limit fault %0d cycles after the mismatched pass two, expected %0d",
                       fault_rise_cycle - handshake, RETRY_LIMIT_FAULT_CYCLES));
      if (retry_replay_cycle != handshake + RETRY_REPLAY_CYCLES)
        fail($sformatf("retry op_replay %0d cycles after the mismatched pass two, expected %0d",
                       retry_replay_cycle - handshake, RETRY_REPLAY_CYCLES));
    endtask

    // A tile whose first pass two differs in one beat and whose retry passes
    static task automatic real_retry(input bit faults);
      int tile;
      int retries;
      tile = claim_tile();
      clear_corruption();
      plan_corruption(tile, 2, random_range(0, 1));
      retry_expected[tile] = 1'b1;
      retries = retries_seen;
      if (faults) fault_allowed = 1'b1;
      tile_limit = tile + 1;
      wait_retries(retries + 1, 1000);
      if (faults) check_retry_limit_fault(last_pass_two_end);
    endtask

    // Tiles at K = 1 whose pass two differs once, all retried and delivered
    static task automatic retried_tiles(input int count);
      int first;
      int retries;
      if (tile_limit != tiles_made) fail("bench: a tile made beforehand is still waiting");
      first = tiles_made;
      for (int i = 0; i < count; i++) begin
        make_tile(1, 0);
        retry_expected[first + i] = 1'b1;
      end
      corrupt_first = first;
      corrupt_last = tiles_made - 1;
      retries = retries_seen;
      tile_limit = tiles_made;
      wait_delivered(tiles_made - 1, 300 * count + 500);
      corrupt_first = -1;
      corrupt_last = -2;
      if (retries_seen - retries != count)
        fail($sformatf("%0d retries for %0d tiles that differ once", retries_seen - retries, count));
    endtask

    // The source keeps pass two of a K = 1 tile back until the engine waits for it
    static task automatic hold_pass_two(input int tile);
      int waited;
      waited = 0;
      do begin
        @(posedge clk);
        #(0.25 * clk_period_ns);
        waited++;
        if (waited > 1000) begin
          fail($sformatf("the readies for pass two of tile %0d did not rise", tile));
          return;
        end
      end while (!(engine_tile[0] == tile && engine_pass[0] == 2 && opa_ready === 1'b1 && opb_ready === 1'b1));
    endtask

    // Its one beat then transfers at the edge that ends the given cycle
    static task automatic release_pass_two(input int tile, input longint handshake);
      wait_edge(handshake - 2);
      hold_tile = -1;
      wait_edge(handshake);
      if (last_pass_two_end != handshake)
        fail($sformatf("bench: pass two of tile %0d ended in cycle %0d, planned for %0d", tile, last_pass_two_end,
                       handshake));
    endtask

    // A retry whose count cycle lies offset cycles before the cycle that takes a write started at the sync
    static task automatic timed_retry(input int offset, input logic [11:0] addr, input logic [31:0] data,
                                      input logic [3:0] strb, output longint handshake);
      int tile;
      tile = claim_tile();
      clear_corruption();
      plan_corruption(tile, 2, 0);
      retry_expected[tile] = 1'b1;
      hold_tile = tile;
      tile_limit = tile + 1;
      hold_pass_two(tile);
      sync_to_pclk();
      handshake = sync_edge + write_landing - RETRY_COUNT_CYCLES - offset;
      if (handshake < sync_edge + 3) begin
        fail($sformatf("bench: a write taken %0d cycles after the sync leaves no room for offset %0d", write_landing,
                       offset));
        hold_tile = -1;
        return;
      end
      fork
        timed_write(addr, data, strb);
        release_pass_two(tile, handshake);
      join
    endtask

    // Review case b: limit 2 and three retries after compare injections, none counted
    static task automatic review_injected_retries();
      note("review case b: three injected retries under limit 2");
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(2, 0));
      for (int i = 0; i < 3; i++) begin
        apb_write(INJECT_ADDR, inject_compare(random_range(0, SIDE - 1)));
        retry_expected[claim_tile()] = 1'b1;
        tile_limit++;
        wait_delivered(tile_limit - 1, 2000);
      end
      apb_expect(RETRY_COUNT_ADDR, 32'd3, "review case b: RETRY_COUNT after three injected retries");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 0), "review case b: RETRY_LIMIT after three injected retries");
      apb_expect(FAULT_ADDR, 32'h0, "review case b: FAULT after three injected retries");
    endtask

    // Limit 1 and the first real retry after the injected ones: fault one cycle before the retry's op_replay,
    // the retry runs and is sent, and no new tile starts until the clear
    static task automatic limit_fault();
      int tile;
      int retries;
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
      tile = claim_tile();
      if (tile + 1 >= tiles_made) make_tile(1, 0);
      clear_corruption();
      plan_corruption(tile, 2, random_range(0, 1));
      retry_expected[tile] = 1'b1;
      fault_allowed = 1'b1;
      retries = retries_seen;
      tile_limit = tile + 2;
      wait_retries(retries + 1, 2000);
      check_retry_limit_fault(last_pass_two_end);
      wait_delivered(tile, 2000);
      wait_cycles(300);
      if (tile_start_seen[tile + 1]) fail($sformatf("tile %0d started during a retry-limit fault", tile + 1));
      apb_expect(STATUS_ADDR, STATUS_BLOCKED, "STATUS during a retry-limit fault");
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT after reaching the retry limit");
      apb_expect(RETRY_COUNT_ADDR, 32'(retries_seen), "RETRY_COUNT after reaching the retry limit");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 1), "RETRY_LIMIT after reaching the retry limit");
      apb_expect(TILE_COUNT_ADDR, 32'(tiles_delivered), "TILE_COUNT after reaching the retry limit");

      // Writes that clear nothing
      apb_write(FAULT_ADDR, FAULT_MISMATCH | FAULT_PARITY | FAULT_RETRY_LIMIT);
      apb_write(FAULT_ADDR, FAULT_FAULT, 4'h0);
      apb_write(FAULT_ADDR, FAULT_FAULT, 4'hE);
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT after writes that clear nothing");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 1), "RETRY_LIMIT after writes to FAULT that clear nothing");
      if (fault !== 1'b1) fail("fault fell without a clear");
    endtask

    // Review case a: one write of 1 to FAULT bit 0 clears a retry-limit fault for good, although the count still
    // meets the limit in the cycle of the clear. The clear is timed, which also measures the write's crossing.
    static task automatic review_one_clear();
      int tile;
      note("review case a: one clear of a retry-limit fault");
      tile = tile_limit - 1;
      sync_to_pclk();
      timed_write(FAULT_ADDR, FAULT_FAULT, 4'hF);
      fault_allowed = 1'b0;
      if (fault_fall_cycle <= sync_edge) begin
        fail("review case a: fault did not fall after the clear");
        return;
      end
      write_landing = int'(fault_fall_cycle - 1 - sync_edge);
      note($sformatf("a write started %0d pclk cycles after the sync is taken in clk cycle %0d after it",
                     TIMED_WRITE_CYCLES, write_landing));
      apb_expect(FAULT_ADDR, 32'h0, "review case a: FAULT after one clear of a retry-limit fault");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 0), "review case a: RETRY_LIMIT after the clear");
      wait_delivered(tile, 2000);
      wait_cycles(100);
      apb_expect(FAULT_ADDR, 32'h0, "review case a: FAULT some cycles after the clear");
      if (fault !== 1'b0) fail("review case a: fault high again after the clear");
    endtask

    // A retry-limit fault, then a mismatch of that retry: FAULT shows each cause as it comes, the tile is dropped
    static task automatic limit_then_failed_retry();
      int tile;
      int retries;
      int seen;
      tile = claim_tile();
      if (tile + 1 >= tiles_made) make_tile(1, 0);
      clear_corruption();
      plan_corruption(tile, 2, 0);
      plan_corruption(tile, 4, 1);
      retry_expected[tile] = 1'b1;
      tile_dropped[tile] = 1'b1;
      fault_allowed = 1'b1;
      retries = retries_seen;
      seen = passes_two_seen;
      tile_limit = tile + 2;
      wait_retries(retries + 1, 2000);
      check_retry_limit_fault(last_pass_two_end);
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT during the retry that reached the limit");
      if (passes_two_seen != seen + 1) fail("bench: the retry's pass two ended before FAULT was read");
      wait_pass_two(seen + 1, 2000);
      wait_cycles(ROW_LEAVES_CYCLES + SIDE + MISMATCH_FAULT_CYCLES);
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_MISMATCH | FAULT_RETRY_LIMIT,
                 "FAULT after the retry that reached the limit mismatched");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 1), "RETRY_LIMIT after the retry that reached the limit mismatched");
      apb_expect(RETRY_COUNT_ADDR, 32'(retries_seen), "RETRY_COUNT after the retry that reached the limit mismatched");
      wait_cycles(200);
      if (tile_start_seen[tile + 1]) fail($sformatf("tile %0d started during a fault", tile + 1));
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
      apb_expect(FAULT_ADDR, 32'h0, "FAULT after clearing a retry-limit and a mismatch fault");
      wait_delivered(tile + 1, 2000);
    endtask

    // Review case c: a limit rewrite zeroes the count and leaves a mismatch fault set. The mismatch keeps its
    // latency of 6 cycles from the row.
    static task automatic review_rewrite_keeps_mismatch();
      int tile;
      note("review case c: a limit rewrite under a mismatch fault");
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(3, 0));
      tile = claim_tile();
      clear_corruption();
      plan_corruption(tile, 2, 1);
      plan_corruption(tile, 4, 0);
      retry_expected[tile] = 1'b1;
      tile_dropped[tile] = 1'b1;
      fault_allowed = 1'b1;
      tile_limit = tile + 1;
      wait_fault(2000);
      check_fault_latency(corrupt_lane[4]);
      wait_cycles(100);
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_MISMATCH, "review case c: FAULT after a mismatched retry");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(3, 1), "review case c: RETRY_LIMIT after a mismatched retry");
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(3, 0));
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(3, 0), "review case c: RETRY_LIMIT after a rewrite");
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_MISMATCH, "review case c: FAULT after a limit rewrite");
      if (fault !== 1'b1) fail("review case c: fault fell at a limit rewrite");
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
    endtask

    // An injection into a retry that then faults leaves the next tile's real retry counted
    static task automatic injection_into_retry();
      int tile;
      int lane;
      int retries;
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
      tile = claim_tile();
      clear_corruption();
      lane = random_range(0, SIDE - 1);
      apb_write(INJECT_ADDR, inject_compare(lane));
      retry_expected[tile] = 1'b1;
      tile_dropped[tile] = 1'b1;
      fault_allowed = 1'b1;
      retries = retries_seen;
      tile_limit = tile + 1;
      wait_retries(retries + 1, 2000);
      apb_write(INJECT_ADDR, inject_compare(SIDE - 1 - lane));
      wait_fault(2000);
      check_fault_latency(0);
      wait_cycles(100);
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_MISMATCH, "FAULT after an injection into a retry");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 0), "RETRY_LIMIT after an injection into a retry");
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
      real_retry(1'b1);
      wait_delivered(tile_limit - 1, 1000);
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT after a real retry that follows an injection");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 1), "RETRY_LIMIT after a real retry that follows an injection");
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
    endtask

    // A compare injection into the one column whose bit 0 a real error flips. The comparator forces a
    // difference rather than inverting the bit, so the tile still retries once, and the retry is not counted.
    static task automatic injection_on_real_difference();
      int tile;
      int column;
      int retries;
      tile = claim_tile();
      column = random_range(0, SIDE - 1);

      // A is 1 in row 0 alone, so C[0][c] is B[0][c], and bit 0 of one B byte is bit 0 of one result
      for (int lane = 0; lane < SIDE; lane++) tile_a[tile][0][8*lane +: 8] = (lane == 0) ? 8'd1 : 8'd0;
      compute_product(tile);
      clear_corruption();
      corrupt_tile = tile;
      corrupt_enable[2] = 1'b1;
      corrupt_stream[2] = 1;
      corrupt_beat[2] = 0;
      corrupt_lane[2] = column;
      corrupt_xor[2] = 8'h01;

      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
      apb_write(INJECT_ADDR, inject_compare(column));
      retry_expected[tile] = 1'b1;
      retries = retries_seen;
      tile_limit = tile + 1;
      wait_delivered(tile, 1000);
      clear_corruption();
      if (retries_seen != retries + 1)
        fail($sformatf("%0d retries after an injection on a real difference in bit 0 of column %0d",
                       retries_seen - retries, column));
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 0), "RETRY_LIMIT after an injection on a real difference");
      apb_expect(FAULT_ADDR, 32'h0, "FAULT after an injection on a real difference");
    endtask

    // presetn alone keeps the limit and the count. Writes to the read-only and unlisted fields change nothing.
    static task automatic apb_reset_keeps_limit();
      int requests;
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(2, 0));
      real_retry(1'b0);
      wait_delivered(tile_limit - 1, 1000);
      apb_write(RETRY_LIMIT_ADDR, 32'h00AB_0000, 4'h4);
      apb_write(RETRY_LIMIT_ADDR, 32'hFFFF_FF00, 4'hE);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 1), "RETRY_LIMIT after writes without byte 0");

      // The last access before presetn zeroes the count, and a retry is counted after it. The access leaves the
      // request toggle at 1, so a core end that kept its own toggle through the reset would take it again.
      if (apb_requests % 2 == 1) apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 1), "RETRY_LIMIT before a rewrite");
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(2, 0));
      requests = apb_requests;
      real_retry(1'b0);
      wait_delivered(tile_limit - 1, 1000);
      if (apb_requests != requests) fail("bench: an APB access came between the rewrite and the APB reset");
      #(0.001 * real'(random_range(50, 9950)));
      presetn_drive = 1'b0;
      #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
      presetn_drive = 1'b1;
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 1), "RETRY_LIMIT after an APB reset alone");
      real_retry(1'b1);
      wait_delivered(tile_limit - 1, 1000);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 2), "RETRY_LIMIT at the limit after an APB reset");
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT at the limit after an APB reset");
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
    endtask

    // rst_n asserted in the cycle offset from a retry's count cycle, with limit 2 and one retry counted. From
    // offset 2 on the second retry has raised the fault before the reset.
    static task automatic core_reset_at_count(input int offset, input int length);
      int tile;
      int seen;
      longint handshake;
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(2, 0));
      real_retry(1'b0);
      wait_delivered(tile_limit - 1, 1000);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 1), "RETRY_LIMIT before a core reset");

      tile = claim_tile();
      clear_corruption();
      plan_corruption(tile, 2, 0);
      retry_expected[tile] = 1'b1;
      seen = passes_two_seen;
      fault_allowed = offset >= 2;
      tile_limit = tile + 1;
      wait_pass_two(seen, 1000);
      handshake = last_pass_two_end;
      wait_edge(handshake + RETRY_COUNT_CYCLES + offset - 1);
      #(0.25 * clk_period_ns);
      note($sformatf("core reset at offset %0d from the count cycle, %0d cycles", offset, length));
      if (offset >= 2 && fault_rise_cycle != handshake + RETRY_LIMIT_FAULT_CYCLES)
        fail($sformatf("no retry-limit fault %0d cycles after the mismatched pass two", RETRY_LIMIT_FAULT_CYCLES));
      rst_n_drive = 1'b0;
      wait_cycles(length);
      #(0.37 * clk_period_ns);
      rst_n_drive = 1'b1;
      fault_allowed = 1'b0;
      clear_corruption();
      restart_after_reset(1'b1);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, 0),
                 "RETRY_LIMIT after a core reset at a retry's count");
      apb_expect(FAULT_ADDR, 32'h0, "FAULT after a core reset at a retry's count");
      apb_expect(RETRY_COUNT_ADDR, 32'h0, "RETRY_COUNT after a core reset at a retry's count");
      wait_delivered(tile, 1000);
    endtask

    // rst_n between a compare injection and its verdict takes the injection flag away with everything else, so
    // a real retry of the restarted tile is counted
    static task automatic core_reset_after_injection();
      int tile;
      int seen;
      int retries;
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
      apb_write(INJECT_ADDR, inject_compare(random_range(0, SIDE - 1)));
      tile = claim_tile();
      clear_corruption();
      retry_expected[tile] = 1'b1;
      seen = passes_two_seen;
      tile_limit = tile + 1;
      wait_pass_two(seen, 1000);
      wait_edge(last_pass_two_end + RETRY_COUNT_CYCLES - 8);
      note("core reset between a compare injection and its verdict");
      rst_n_drive = 1'b0;
      wait_cycles(CORE_RESET_CYCLES);
      #(0.37 * clk_period_ns);
      rst_n_drive = 1'b1;

      plan_corruption(tile, 2, 0);
      fault_allowed = 1'b1;
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, 0),
                 "RETRY_LIMIT after a core reset between an injection and its verdict");
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
      retries = retries_seen;
      restart_after_reset(1'b0, 1'b0);
      wait_retries(retries + 1, 1000);
      check_retry_limit_fault(last_pass_two_end);
      wait_delivered(tile, 1000);
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT after a real retry that follows a core reset");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 1), "RETRY_LIMIT after a real retry that follows a core reset");
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
      clear_corruption();
    endtask

    // One write taken offset cycles after a retry's count cycle, with limit 1. A zeroing before the count or in
    // its cycle leaves the retry counted and the fault set, one in the compare cycle leaves neither, and a later
    // one comes after the fault, which a FAULT clear then clears again. quiet is set for since_clear 0, no fault.
    static task automatic write_at_count(input string what, input int offset, input logic [11:0] addr,
                                         input logic [31:0] data, input logic [3:0] strb, output bit quiet);
      longint handshake;
      int retries;
      int count;
      bit zeroes;
      bit rises;
      bit falls;
      logic [31:0] limit_word;
      logic [31:0] fault_bits;
      zeroes = strb[0] && (addr == RETRY_LIMIT_ADDR || data[0]);
      rises = !zeroes || offset != 1;
      falls = zeroes && offset >= 2 && addr == FAULT_ADDR;
      count = (zeroes && offset >= 1) ? 0 : 1;
      retries = retries_seen;
      fault_allowed = 1'b1;
      timed_retry(offset, addr, data, strb, handshake);
      wait_retries(retries + 1, 1000);
      wait_delivered(tile_limit - 1, 1000);
      apb_read(RETRY_LIMIT_ADDR, limit_word);
      apb_read(FAULT_ADDR, fault_bits);
      quiet = fault_rise_cycle <= handshake && limit_word === retry_limit_word(1, 0);
      note($sformatf("%s at offset %0d from the count cycle: since_clear %0d, fault %0s", what, offset,
                     limit_word[23:16], fault_rise_cycle <= handshake ? "low" : falls ? "risen and cleared" : "set"));

      if (rises) begin
        check_retry_limit_fault(handshake);
      end else begin
        if (fault_rise_cycle > handshake) fail($sformatf("%s at offset %0d: fault rose", what, offset));
        if (retry_replay_cycle != handshake + RETRY_REPLAY_CYCLES)
          fail($sformatf("retry op_replay %0d cycles after the mismatched pass two, expected %0d",
                         retry_replay_cycle - handshake, RETRY_REPLAY_CYCLES));
      end
      if (falls && fault_fall_cycle != handshake + RETRY_COUNT_CYCLES + offset + 1)
        fail($sformatf("%s at offset %0d: fault fell %0d cycles after the mismatched pass two, expected %0d", what,
                       offset, fault_fall_cycle - handshake, RETRY_COUNT_CYCLES + offset + 1));
      if (rises && !falls && fault_fall_cycle > handshake)
        fail($sformatf("%s at offset %0d: fault fell", what, offset));
      if (limit_word !== retry_limit_word(1, count))
        fail($sformatf("%s at offset %0d: RETRY_LIMIT 0x%08h, expected 0x%08h", what, offset, limit_word,
                       retry_limit_word(1, count)));
      if (fault_bits !== ((rises && !falls) ? FAULT_FAULT | FAULT_RETRY_LIMIT : 32'h0))
        fail($sformatf("%s at offset %0d: FAULT 0x%08h", what, offset, fault_bits));
      if (fault_bits[0]) apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
    endtask

    // Zeroing writes swept across a retry's count. Exactly one offset of each kind leaves since_clear 0 and no
    // fault, the compare cycle after the count.
    static task automatic sweep_zeroing();
      int quiet_offsets;
      bit quiet;
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
      quiet_offsets = 0;
      for (int offset = -4; offset <= 5; offset++) begin
        write_at_count("RETRY_LIMIT rewrite", offset, RETRY_LIMIT_ADDR, retry_limit_word(1, 0), 4'hF, quiet);
        quiet_offsets += int'(quiet);
      end
      if (quiet_offsets != 1)
        fail($sformatf("%0d offsets of a RETRY_LIMIT rewrite left since_clear 0 and no fault, expected 1",
                       quiet_offsets));

      quiet_offsets = 0;
      for (int offset = -1; offset <= 2; offset++) begin
        write_at_count("FAULT clear", offset, FAULT_ADDR, FAULT_FAULT, 4'hF, quiet);
        quiet_offsets += int'(quiet);
      end
      if (quiet_offsets != 1)
        fail($sformatf("%0d offsets of a FAULT clear left since_clear 0 and no fault, expected 1", quiet_offsets));

      // Without byte 0 a write at the one zeroing offset changes nothing
      write_at_count("RETRY_LIMIT write without byte 0", 1, RETRY_LIMIT_ADDR, 32'h0, 4'hE, quiet);
    endtask

    // A parity error offset cycles from a retry-limit fault, in a tile sent while the next one retries. fault
    // rises once, with the earlier cause, and FAULT records both.
    static task automatic parity_at_limit(input int offset);
      int tile;
      int bit_index;
      int retries;
      longint handshake;
      longint beat_cycle;
      longint rise;
      note($sformatf("parity error at offset %0d from a retry-limit fault", offset));
      clear_corruption();
      ready_force = 0;
      tile = claim_tile();
      tile_limit = tile + 1;
      wait_result_waiting(tile, 1000);
      bit_index = random_range(0, RESULT_BITS - 1);
      apb_write(INJECT_ADDR, inject_output(bit_index));
      plan_flip(tile, 1, bit_index);

      tile = claim_tile();
      plan_corruption(tile, 2, 0);
      retry_expected[tile] = 1'b1;
      hold_tile = tile;
      fault_allowed = 1'b1;
      retries = retries_seen;
      tile_limit = tile + 1;
      hold_pass_two(tile);

      // res_ready high in beat_cycle alone moves beat 1, with its flipped bit, into the output register
      handshake = cycle + 4;
      beat_cycle = handshake + RETRY_LIMIT_FAULT_CYCLES - PARITY_FAULT_CYCLES - 1 + offset;
      fork
        release_pass_two(tile, handshake);
        begin
          wait_edge(beat_cycle - 2);
          ready_force = 1;
          wait_edge(beat_cycle - 1);
          ready_force = 0;
        end
      join
      wait_retries(retries + 1, 1000);
      if (flip_seen_cycle != beat_cycle + 1)
        fail($sformatf("bench: the flipped beat reached res_data in cycle %0d, planned for %0d", flip_seen_cycle,
                       beat_cycle + 1));
      rise = handshake + RETRY_LIMIT_FAULT_CYCLES + (offset < 0 ? offset : 0);
      if (fault_rise_cycle != rise || fault_fall_cycle > handshake)
        fail($sformatf("parity error at offset %0d from a retry-limit fault: fault rose %0d cycles after the pass two, expected %0d once",
                       offset, fault_rise_cycle - handshake, rise - handshake));
      if (retry_replay_cycle != handshake + RETRY_REPLAY_CYCLES)
        fail($sformatf("retry op_replay %0d cycles after the mismatched pass two, expected %0d",
                       retry_replay_cycle - handshake, RETRY_REPLAY_CYCLES));
      ready_force = 1;
      wait_delivered(tile, 1000);
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_PARITY | FAULT_RETRY_LIMIT,
                 $sformatf("FAULT after a parity error at offset %0d from a retry-limit fault", offset));
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 1),
                 $sformatf("RETRY_LIMIT after a parity error at offset %0d from a retry-limit fault", offset));
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
    endtask

    // A FAULT clear swept across a parity error while a retry-limit fault is high. Kinds: 0 the clear before the
    // parity error, fault falls and rises again; 1 in its cycle, fault stays high; 2 after it, both causes cleared.
    static task automatic sweep_parity_clear();
      int kinds [7];
      int offsets [7];
      int ones;
      int tile;
      int bit_index;
      longint release_edge;
      longint parity_cycle;
      logic [31:0] fault_bits;
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
      for (int step = 0; step < 7; step++) begin
        offsets[step] = step - 3;
        tile = tile_limit;
        ready_force = 0;
        real_retry(1'b1);

        // No tile may start in the gap that an early clear leaves
        apb_write(CONTROL_ADDR, 32'h0);
        wait_result_waiting(tile, 1000);
        bit_index = random_range(0, RESULT_BITS - 1);
        apb_write(INJECT_ADDR, inject_output(bit_index));
        plan_flip(tile, 1, bit_index);

        // Beat 1 enters the output register as beat 0 leaves
        sync_to_pclk();
        release_edge = sync_edge + write_landing - 2 - offsets[step];
        fork
          timed_write(FAULT_ADDR, FAULT_FAULT, 4'hF);
          begin
            wait_edge(release_edge - 2);
            ready_force = 1;
            wait_edge(release_edge - 1);
            ready_force = 0;
          end
        join
        wait_cycles(10);
        apb_read(FAULT_ADDR, fault_bits);
        if (flip_seen_cycle <= sync_edge) begin
          fail("bench: the flipped beat was not seen on res_data");
          return;
        end
        parity_cycle = flip_seen_cycle + PARITY_FAULT_CYCLES;
        if (fault_fall_cycle > sync_edge)
          note($sformatf("FAULT clear at offset %0d: fault fell %0d cycles from the parity fault, FAULT 0x%08h",
                         offsets[step], fault_fall_cycle - parity_cycle, fault_bits));
        else
          note($sformatf("FAULT clear at offset %0d: fault stayed high, FAULT 0x%08h", offsets[step], fault_bits));
        if (fault_fall_cycle <= sync_edge) begin
          kinds[step] = 1;
          if (fault_bits !== (FAULT_FAULT | FAULT_PARITY))
            fail($sformatf("FAULT 0x%08h after a clear in the cycle of a parity error", fault_bits));
        end else if (fault_fall_cycle < parity_cycle) begin
          kinds[step] = 0;
          if (fault_rise_cycle != parity_cycle || fault !== 1'b1)
            fail($sformatf("fault did not rise again in cycle %0d for the parity error", parity_cycle));
          if (fault_bits !== (FAULT_FAULT | FAULT_PARITY))
            fail($sformatf("FAULT 0x%08h after a clear before a parity error", fault_bits));
        end else if (fault_fall_cycle > parity_cycle) begin
          kinds[step] = 2;
          if (fault !== 1'b0 || fault_bits !== 32'h0)
            fail($sformatf("FAULT 0x%08h, fault %b after a clear after a parity error", fault_bits, fault));
        end else begin
          kinds[step] = -1;
          fail($sformatf("fault low in cycle %0d, which the parity error should hold high", parity_cycle));
        end

        if (fault_bits[0]) apb_write(FAULT_ADDR, FAULT_FAULT);
        fault_allowed = 1'b0;
        apb_write(CONTROL_ADDR, 32'h1);
        ready_force = 1;
        wait_delivered(tile, 1000);
      end

      ones = 0;
      for (int step = 0; step < 7; step++) begin
        if (kinds[step] == 1) ones++;
        if (step > 0 && kinds[step] < kinds[step - 1])
          fail($sformatf("parity sweep out of order at offset %0d", offsets[step]));
      end
      if (ones != 1 || kinds[0] != 0 || kinds[6] != 2)
        fail($sformatf("%0d steps of the parity sweep with fault held high, expected 1", ones));
    endtask

    // Review case d: 256 retries at K = 1 with the limit off, since_clear reaching 255 and holding it. Then a
    // rewrite in the count cycle of the next retry, which zeroes first and counts after.
    static task automatic review_saturation();
      longint handshake;
      int retries;
      note("review case d: since_clear saturates");
      apb_write(RETRY_LIMIT_ADDR, 32'h0);
      retried_tiles(SINCE_CLEAR_MAX);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(0, SINCE_CLEAR_MAX), "review case d: RETRY_LIMIT after 255 retries");
      retried_tiles(1);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(0, SINCE_CLEAR_MAX), "review case d: RETRY_LIMIT after 256 retries");
      apb_expect(RETRY_COUNT_ADDR, 32'(retries_seen), "review case d: RETRY_COUNT after 256 retries");
      apb_expect(FAULT_ADDR, 32'h0, "review case d: FAULT after 256 retries with the limit off");

      retries = retries_seen;
      timed_retry(0, RETRY_LIMIT_ADDR, 32'h0, 4'hF, handshake);
      wait_retries(retries + 1, 1000);
      wait_delivered(tile_limit - 1, 1000);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(0, 1), "RETRY_LIMIT after a rewrite in the count cycle at 255");
    endtask

    // Limit 255: no fault after 254 counted retries, the fault at the 255th
    static task automatic largest_limit();
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(SINCE_CLEAR_MAX, 0));
      retried_tiles(SINCE_CLEAR_MAX - 1);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(SINCE_CLEAR_MAX, SINCE_CLEAR_MAX - 1),
                 "RETRY_LIMIT one retry below the limit of 255");
      apb_expect(FAULT_ADDR, 32'h0, "FAULT one retry below the limit of 255");
      real_retry(1'b1);
      wait_delivered(tile_limit - 1, 1000);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(SINCE_CLEAR_MAX, SINCE_CLEAR_MAX), "RETRY_LIMIT at the limit of 255");
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT at the limit of 255");
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(SINCE_CLEAR_MAX, 0), "RETRY_LIMIT after clearing the fault at 255");
    endtask

    // No write to RETRY_LIMIT after a core reset: the retry that brings since_clear to the reset limit raises
    // the fault, as the bench's own count predicts, and a write of 0 turns the cause off
    static task automatic reset_limit();
      note("retries against the reset value of the limit");
      clear_corruption();
      core_reset_at(0);
      restart_after_reset(1'b0);
      limit_model_on = 1'b1;
      retried_tiles(RETRY_LIMIT_RESET - 1);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, RETRY_LIMIT_RESET - 1),
                 "RETRY_LIMIT one retry below the reset limit");
      apb_expect(FAULT_ADDR, 32'h0, "FAULT one retry below the reset limit");
      real_retry(1'b1);
      wait_delivered(tile_limit - 1, 1000);
      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT at the reset limit");
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, RETRY_LIMIT_RESET),
                 "RETRY_LIMIT at the reset limit");
      apb_write(FAULT_ADDR, FAULT_FAULT);
      fault_allowed = 1'b0;

      apb_write(RETRY_LIMIT_ADDR, 32'h0);
      retried_tiles(RETRY_LIMIT_RESET + 1);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(0, RETRY_LIMIT_RESET + 1), "RETRY_LIMIT with the cause turned off");
      apb_expect(FAULT_ADDR, 32'h0, "FAULT with the cause turned off");
      limit_model_on = 1'b0;
    endtask

    static task automatic run_retry_limit();
      int depths [] = '{64, 1, 1, 1, 64, 1, 64, 1, 1, 64, 1};

      // DEPTH is written while the tile before runs, so the tiles up to the last change of K are made first. At
      // K = 64 a retry is long enough to read FAULT or arm an injection inside it.
      foreach (depths[i]) make_tile(depths[i], 0);
      depth_auto = 1'b1;
      ready_force = 1;

      // Zeroing writes are timed against a retry's count here, and the bench's own count takes a write only when
      // it completes, so this run checks each retry-limit fault by its own timing.
      limit_model_on = 1'b0;
      power_on();

      // Register
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, 0), "RETRY_LIMIT reset value");
      apb_write(RETRY_LIMIT_ADDR, 32'hFFFF_FFFF);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(255, 0), "RETRY_LIMIT after writing all ones");
      apb_write(RETRY_LIMIT_ADDR, 32'h1234_5678);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word('h78, 0), "RETRY_LIMIT after a full write");
      apb_write(RETRY_LIMIT_ADDR, 32'h0, 4'hE);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word('h78, 0), "RETRY_LIMIT after a write without byte 0");
      apb_write(12'h01F, 32'h2, 4'h1);
      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 0), "RETRY_LIMIT through an address with bits 1:0 set");
      tile_limit = 1;
      start_engine(0);
      wait_delivered(0, 2000);

      review_injected_retries();
      limit_fault();
      review_one_clear();
      limit_then_failed_retry();
      review_rewrite_keeps_mismatch();
      injection_into_retry();
      injection_on_real_difference();
      apb_reset_keeps_limit();

      // rst_n around the retry's count: before it to past op_replay, in the count cycle, in the compare cycle, and
      // after the fault
      core_reset_at_count(-2, 8);
      core_reset_at_count(0, CORE_RESET_CYCLES);
      core_reset_at_count(1, CORE_RESET_CYCLES);
      core_reset_at_count(3, CORE_RESET_CYCLES);
      core_reset_after_injection();

      sweep_zeroing();
      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
      for (int offset = -1; offset <= 1; offset++) parity_at_limit(offset);
      sweep_parity_clear();
      review_saturation();
      largest_limit();
      reset_limit();

      apb_write(RETRY_LIMIT_ADDR, 32'h0);
      void'(claim_tile());
      tile_limit++;
      finish_traffic(32'h0, 2000);
      apb_expect(RETRY_LIMIT_ADDR, 32'h0, "RETRY_LIMIT at the end");
    endtask

  endclass

  // DEPTH for the next tile is written once the current one has started.
  initial begin : depth_programmer
    int target;
    forever begin
      @(posedge pclk);
      if (depth_write_pending && presetn && !in_core_reset) begin
        target = depth_target;
        sequences::apb_write(DEPTH_ADDR, 32'(target), 4'hF, 1'b0, 1'b1);
        depth_programmed = target;
        if (depth_target == target) depth_write_pending = 1'b0;
      end
    end
  end

  // MAIN
  int watchdog_cycles = 100000;

  initial begin : watchdog
    #1;
    #(real'(watchdog_cycles) * clk_period_ns);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    $finish;
  end

  initial begin : main
    void'($urandom(seed));
    foreach (tile_sent[i]) begin
      tile_sent[i] = 1'b0;
      tile_start_seen[i] = 1'b0;
      retry_expected[i] = 1'b0;
      retry_uncounted[i] = 1'b0;
      tile_dropped[i] = 1'b0;
      beats_delivered[i] = 0;
      first_beat_cycle[i] = 0;
      first_beat_time[i] = 0.0;
      passes_sent[0][i] = 0;
      passes_sent[1][i] = 0;
    end
    foreach (flip_mask[i]) flip_mask[i] = '0;
    note($sformatf("run %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns));

    // The 511 retries of the retry_limit run at K = 1 alone take some 133,000 cycles
    if (test_name == "retry_limit") watchdog_cycles = 250000;
    case (test_name)
      "workload": sequences::run_workload();
      "depths": sequences::run_depths();
      "random": sequences::run_random();
      "backpressure": sequences::run_backpressure();
      "retry_fault": sequences::run_retry_fault();
      "inject": sequences::run_inject();
      "core_reset": sequences::run_core_reset();
      "apb_reset": sequences::run_apb_reset();
      "both_resets": sequences::run_both_resets();
      "model_vectors": sequences::run_model_vectors();
      "retry_limit": sequences::run_retry_limit();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    sequences::wait_cycles(10);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
