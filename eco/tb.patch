diff --git a/tb/mac_engine_tb.sv b/tb/mac_engine_tb.sv
--- a/tb/mac_engine_tb.sv
+++ b/tb/mac_engine_tb.sv
@@ -159,6 +159,8 @@ module mac_engine_tb;
   int corrupt_beat [5] = '{default: 0};
   int corrupt_lane [5] = '{default: 0};
   logic [7:0] corrupt_xor [5] = '{default: 8'h00};
+  int corrupt_first = -1;              // every tile from corrupt_first to corrupt_last differs once, in its pass two
+  int corrupt_last = -2;
 
   function automatic logic [OPERAND_BITS-1:0] source_word(input int stream, input int tile, input int beat,
                                                           input int pass);
@@ -168,6 +170,8 @@ module mac_engine_tb;
       if (corrupt_enable[pass] && corrupt_stream[pass] == stream && corrupt_beat[pass] == beat)
         word[8 * corrupt_lane[pass] +: 8] = word[8 * corrupt_lane[pass] +: 8] ^ corrupt_xor[pass];
     end
+    if (tile >= corrupt_first && tile <= corrupt_last && pass == 2 && stream == 0 && beat == 0)
+      word[8 * (tile % SIDE) +: 8] = word[8 * (tile % SIDE) +: 8] ^ 8'h01;
     return word;
   endfunction
 
@@ -178,6 +182,7 @@ module mac_engine_tb;
   int gap_max = 1;
   int ready_percent = 100;
   int ready_force = -1;                // 0 or 1 holds res_ready, -1 draws it
+  int hold_tile = -1;                  // the source keeps pass two of this tile back
 
   // SOURCE STATE
   int source_tile [2] = '{0, 0};
@@ -209,6 +214,8 @@ module mac_engine_tb;
   bit ready_previous [2] = '{1'b0, 1'b0};
   int fault_high_cycles = 0;
   longint fault_rise_cycle = -1;
+  longint fault_fall_cycle = -1;
+  longint retry_replay_cycle = -1;
   bit fault_allowed = 1'b0;
   bit enable_shadow = 1'b0;
   bit check_buffer_halves = 1'b0;
@@ -249,6 +256,11 @@ module mac_engine_tb;
   bit restart_request = 1'b0;
   int restart_tile = 0;
 
+  // TIMED WRITES
+  localparam int TIMED_WRITE_CYCLES = 10;   // pclk cycles from the sync edge to a timed write's setup phase
+  longint sync_edge = 0;
+  int write_landing = -1;                   // clk cycles from the sync edge to the cycle that takes the write
+
   function automatic int current_tile();
     return (source_started[0] < source_started[1]) ? source_started[0] : source_started[1];
   endfunction
@@ -407,6 +419,7 @@ module mac_engine_tb;
       2: begin
         if (!retry_expected[tile]) fail($sformatf("unexpected retry of tile %0d", tile));
         retries_seen++;
+        retry_replay_cycle = cycle;
         note($sformatf("retry of tile %0d", tile));
         engine_pass = '{3, 3};
       end
@@ -575,6 +588,7 @@ module mac_engine_tb;
         end
         fault_high_cycles++;
       end else begin
+        if (fault_high_cycles > 0) fault_fall_cycle = cycle;
         fault_high_cycles = 0;
       end
 
@@ -618,8 +632,10 @@ module mac_engine_tb;
     for (int stream = 0; stream < 2; stream++) begin
       if (source_valid[stream] && !transfer[stream] && !replay && !moved) continue;
       if (source_tile[stream] < tile_limit && source_tile[stream] < tiles_made) begin
-        next_valid = (source_valid[stream] && !transfer[stream]) ? 1'b1 : draw_valid(stream);
         pass = passes_sent[stream][source_tile[stream]] + (source_beat[stream] == 0 ? 1 : 0);
+        if (source_valid[stream] && !transfer[stream]) next_valid = 1'b1;
+        else if (source_tile[stream] == hold_tile && pass == 2) next_valid = 1'b0;
+        else next_valid = draw_valid(stream);
         next_data = next_valid ? source_word(stream, source_tile[stream], source_beat[stream], pass) : random_word();
       end else begin
         next_valid = 1'b0;
@@ -1539,7 +1555,7 @@ module mac_engine_tb;
       apb_write(INJECT_ADDR, 32'h0);
 
       // Unmapped addresses
-      apb_transfer_expect_error(12'h01C);
+      apb_transfer_expect_error(12'h024);
       apb_transfer_expect_error(12'h020);
       apb_transfer_expect_error(12'h100);
       apb_transfer_expect_error(12'hFFC);
@@ -1848,6 +1864,767 @@ module mac_engine_tb;
       start_engine(0);
       finish_traffic(32'h0, 20000);
     endtask
+
+    // RUN: RETRY LIMIT
+    // A timed step starts at a pclk edge that lies well inside a clk period. A write then crosses in the same
+    // number of clk edges in every step, although pclk drifts 4 ps a cycle against clk.
+    static task automatic sync_to_pclk();
+      real pclk_time;
+      real fraction;
+      forever begin
+        @(posedge pclk);
+        pclk_time = $realtime;
+        @(posedge clk);
+        fraction = ($realtime - pclk_time) / clk_period_ns;
+        if (fraction > 0.1 && fraction < 0.9) break;
+      end
+      #(0.25 * clk_period_ns);
+      sync_edge = cycle - 1;
+    endtask
+
+    // Returns a quarter period after the given clk edge
+    static task automatic wait_edge(input longint target);
+      while (cycle - 1 < target) begin
+        @(posedge clk);
+        #(0.25 * clk_period_ns);
+      end
+    endtask
+
+    static task automatic timed_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
+      repeat (TIMED_WRITE_CYCLES - 1) @(posedge pclk);
+      #(0.1 * PCLK_PERIOD_NS);
+      if (apb_request || depth_write_pending) fail("bench: the APB master is busy at a timed write");
+      apb_write(addr, data, strb);
+    endtask
+
+    static task automatic wait_pass_two(input int seen, input int timeout_cycles);
+      int waited;
+      waited = 0;
+      while (passes_two_seen == seen) begin
+        @(posedge clk);
+        #(0.25 * clk_period_ns);
+        waited++;
+        if (waited > timeout_cycles) begin
+          fail($sformatf("no pass two ended within %0d cycles", timeout_cycles));
+          return;
+        end
+      end
+    endtask
+
+    // The next tile, made at K = 1 unless the run made it beforehand
+    static function automatic int claim_tile();
+      if (tile_limit >= tiles_made) make_tile(1, 0);
+      return tile_limit;
+    endfunction
+
+    // fault one cycle before the retry's op_replay, both counted from the mismatched pass two's last handshake
+    static task automatic check_retry_limit_fault(input longint handshake);
+      if (fault_rise_cycle <= handshake)
+        fail("no retry-limit fault before the retry's op_replay");
+      else if (fault_rise_cycle != handshake + RETRY_LIMIT_FAULT_CYCLES)
+        fail($sformatf("retry-limit fault %0d cycles after the mismatched pass two, expected %0d",
+                       fault_rise_cycle - handshake, RETRY_LIMIT_FAULT_CYCLES));
+      if (retry_replay_cycle != handshake + RETRY_REPLAY_CYCLES)
+        fail($sformatf("retry op_replay %0d cycles after the mismatched pass two, expected %0d",
+                       retry_replay_cycle - handshake, RETRY_REPLAY_CYCLES));
+    endtask
+
+    // A tile whose first pass two differs in one beat and whose retry passes
+    static task automatic real_retry(input bit faults);
+      int tile;
+      int retries;
+      tile = claim_tile();
+      clear_corruption();
+      plan_corruption(tile, 2, random_range(0, 1));
+      retry_expected[tile] = 1'b1;
+      retries = retries_seen;
+      if (faults) fault_allowed = 1'b1;
+      tile_limit = tile + 1;
+      wait_retries(retries + 1, 1000);
+      if (faults) check_retry_limit_fault(last_pass_two_end);
+    endtask
+
+    // Tiles at K = 1 whose pass two differs once, all retried and delivered
+    static task automatic retried_tiles(input int count);
+      int first;
+      int retries;
+      if (tile_limit != tiles_made) fail("bench: a tile made beforehand is still waiting");
+      first = tiles_made;
+      for (int i = 0; i < count; i++) begin
+        make_tile(1, 0);
+        retry_expected[first + i] = 1'b1;
+      end
+      corrupt_first = first;
+      corrupt_last = tiles_made - 1;
+      retries = retries_seen;
+      tile_limit = tiles_made;
+      wait_delivered(tiles_made - 1, 300 * count + 500);
+      corrupt_first = -1;
+      corrupt_last = -2;
+      if (retries_seen - retries != count)
+        fail($sformatf("%0d retries for %0d tiles that differ once", retries_seen - retries, count));
+    endtask
+
+    // The source keeps pass two of a K = 1 tile back until the engine waits for it
+    static task automatic hold_pass_two(input int tile);
+      int waited;
+      waited = 0;
+      do begin
+        @(posedge clk);
+        #(0.25 * clk_period_ns);
+        waited++;
+        if (waited > 1000) begin
+          fail($sformatf("the readies for pass two of tile %0d did not rise", tile));
+          return;
+        end
+      end while (!(engine_tile[0] == tile && engine_pass[0] == 2 && opa_ready === 1'b1 && opb_ready === 1'b1));
+    endtask
+
+    // Its one beat then transfers at the edge that ends the given cycle
+    static task automatic release_pass_two(input int tile, input longint handshake);
+      wait_edge(handshake - 2);
+      hold_tile = -1;
+      wait_edge(handshake);
+      if (last_pass_two_end != handshake)
+        fail($sformatf("bench: pass two of tile %0d ended in cycle %0d, planned for %0d", tile, last_pass_two_end,
+                       handshake));
+    endtask
+
+    // A retry whose count cycle lies offset cycles before the cycle that takes a write started at the sync
+    static task automatic timed_retry(input int offset, input logic [11:0] addr, input logic [31:0] data,
+                                      input logic [3:0] strb, output longint handshake);
+      int tile;
+      tile = claim_tile();
+      clear_corruption();
+      plan_corruption(tile, 2, 0);
+      retry_expected[tile] = 1'b1;
+      hold_tile = tile;
+      tile_limit = tile + 1;
+      hold_pass_two(tile);
+      sync_to_pclk();
+      handshake = sync_edge + write_landing - RETRY_COUNT_CYCLES - offset;
+      if (handshake < sync_edge + 3) begin
+        fail($sformatf("bench: a write taken %0d cycles after the sync leaves no room for offset %0d", write_landing,
+                       offset));
+        hold_tile = -1;
+        return;
+      end
+      fork
+        timed_write(addr, data, strb);
+        release_pass_two(tile, handshake);
+      join
+    endtask
+
+    // Review case b: limit 2 and three retries after compare injections, none counted
+    static task automatic review_injected_retries();
+      note("review case b: three injected retries under limit 2");
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(2, 0));
+      for (int i = 0; i < 3; i++) begin
+        apb_write(INJECT_ADDR, inject_compare(random_range(0, SIDE - 1)));
+        retry_expected[claim_tile()] = 1'b1;
+        tile_limit++;
+        wait_delivered(tile_limit - 1, 2000);
+      end
+      apb_expect(RETRY_COUNT_ADDR, 32'd3, "review case b: RETRY_COUNT after three injected retries");
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 0), "review case b: RETRY_LIMIT after three injected retries");
+      apb_expect(FAULT_ADDR, 32'h0, "review case b: FAULT after three injected retries");
+    endtask
+
+    // Limit 1 and the first real retry after the injected ones: fault one cycle before the retry's op_replay,
+    // the retry runs and is sent, and no new tile starts until the clear
+    static task automatic limit_fault();
+      int tile;
+      int retries;
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
+      tile = claim_tile();
+      if (tile + 1 >= tiles_made) make_tile(1, 0);
+      clear_corruption();
+      plan_corruption(tile, 2, random_range(0, 1));
+      retry_expected[tile] = 1'b1;
+      fault_allowed = 1'b1;
+      retries = retries_seen;
+      tile_limit = tile + 2;
+      wait_retries(retries + 1, 2000);
+      check_retry_limit_fault(last_pass_two_end);
+      wait_delivered(tile, 2000);
+      wait_cycles(300);
+      if (tile_start_seen[tile + 1]) fail($sformatf("tile %0d started during a retry-limit fault", tile + 1));
+      apb_expect(STATUS_ADDR, STATUS_BLOCKED, "STATUS during a retry-limit fault");
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT after reaching the retry limit");
+      apb_expect(RETRY_COUNT_ADDR, 32'(retries_seen), "RETRY_COUNT after reaching the retry limit");
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 1), "RETRY_LIMIT after reaching the retry limit");
+      apb_expect(TILE_COUNT_ADDR, 32'(tiles_delivered), "TILE_COUNT after reaching the retry limit");
+
+      // Writes that clear nothing
+      apb_write(FAULT_ADDR, FAULT_MISMATCH | FAULT_PARITY | FAULT_RETRY_LIMIT);
+      apb_write(FAULT_ADDR, FAULT_FAULT, 4'h0);
+      apb_write(FAULT_ADDR, FAULT_FAULT, 4'hE);
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT after writes that clear nothing");
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 1), "RETRY_LIMIT after writes to FAULT that clear nothing");
+      if (fault !== 1'b1) fail("fault fell without a clear");
+    endtask
+
+    // Review case a: one write of 1 to FAULT bit 0 clears a retry-limit fault for good, although the count still
+    // meets the limit in the cycle of the clear. The clear is timed, which also measures the write's crossing.
+    static task automatic review_one_clear();
+      int tile;
+      note("review case a: one clear of a retry-limit fault");
+      tile = tile_limit - 1;
+      sync_to_pclk();
+      timed_write(FAULT_ADDR, FAULT_FAULT, 4'hF);
+      fault_allowed = 1'b0;
+      if (fault_fall_cycle <= sync_edge) begin
+        fail("review case a: fault did not fall after the clear");
+        return;
+      end
+      write_landing = int'(fault_fall_cycle - 1 - sync_edge);
+      note($sformatf("a write started %0d pclk cycles after the sync is taken in clk cycle %0d after it",
+                     TIMED_WRITE_CYCLES, write_landing));
+      apb_expect(FAULT_ADDR, 32'h0, "review case a: FAULT after one clear of a retry-limit fault");
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 0), "review case a: RETRY_LIMIT after the clear");
+      wait_delivered(tile, 2000);
+      wait_cycles(100);
+      apb_expect(FAULT_ADDR, 32'h0, "review case a: FAULT some cycles after the clear");
+      if (fault !== 1'b0) fail("review case a: fault high again after the clear");
+    endtask
+
+    // A retry-limit fault, then a mismatch of that retry: FAULT shows each cause as it comes, the tile is dropped
+    static task automatic limit_then_failed_retry();
+      int tile;
+      int retries;
+      int seen;
+      tile = claim_tile();
+      if (tile + 1 >= tiles_made) make_tile(1, 0);
+      clear_corruption();
+      plan_corruption(tile, 2, 0);
+      plan_corruption(tile, 4, 1);
+      retry_expected[tile] = 1'b1;
+      tile_dropped[tile] = 1'b1;
+      fault_allowed = 1'b1;
+      retries = retries_seen;
+      seen = passes_two_seen;
+      tile_limit = tile + 2;
+      wait_retries(retries + 1, 2000);
+      check_retry_limit_fault(last_pass_two_end);
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT during the retry that reached the limit");
+      if (passes_two_seen != seen + 1) fail("bench: the retry's pass two ended before FAULT was read");
+      wait_pass_two(seen + 1, 2000);
+      wait_cycles(ROW_LEAVES_CYCLES + SIDE + MISMATCH_FAULT_CYCLES);
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_MISMATCH | FAULT_RETRY_LIMIT,
+                 "FAULT after the retry that reached the limit mismatched");
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 1), "RETRY_LIMIT after the retry that reached the limit mismatched");
+      apb_expect(RETRY_COUNT_ADDR, 32'(retries_seen), "RETRY_COUNT after the retry that reached the limit mismatched");
+      wait_cycles(200);
+      if (tile_start_seen[tile + 1]) fail($sformatf("tile %0d started during a fault", tile + 1));
+      apb_write(FAULT_ADDR, FAULT_FAULT);
+      fault_allowed = 1'b0;
+      apb_expect(FAULT_ADDR, 32'h0, "FAULT after clearing a retry-limit and a mismatch fault");
+      wait_delivered(tile + 1, 2000);
+    endtask
+
+    // Review case c: a limit rewrite zeroes the count and leaves a mismatch fault set. The mismatch keeps its
+    // latency of 6 cycles from the row.
+    static task automatic review_rewrite_keeps_mismatch();
+      int tile;
+      note("review case c: a limit rewrite under a mismatch fault");
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(3, 0));
+      tile = claim_tile();
+      clear_corruption();
+      plan_corruption(tile, 2, 1);
+      plan_corruption(tile, 4, 0);
+      retry_expected[tile] = 1'b1;
+      tile_dropped[tile] = 1'b1;
+      fault_allowed = 1'b1;
+      tile_limit = tile + 1;
+      wait_fault(2000);
+      check_fault_latency(corrupt_lane[4]);
+      wait_cycles(100);
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_MISMATCH, "review case c: FAULT after a mismatched retry");
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(3, 1), "review case c: RETRY_LIMIT after a mismatched retry");
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(3, 0));
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(3, 0), "review case c: RETRY_LIMIT after a rewrite");
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_MISMATCH, "review case c: FAULT after a limit rewrite");
+      if (fault !== 1'b1) fail("review case c: fault fell at a limit rewrite");
+      apb_write(FAULT_ADDR, FAULT_FAULT);
+      fault_allowed = 1'b0;
+    endtask
+
+    // An injection into a retry that then faults leaves the next tile's real retry counted
+    static task automatic injection_into_retry();
+      int tile;
+      int lane;
+      int retries;
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
+      tile = claim_tile();
+      clear_corruption();
+      lane = random_range(0, SIDE - 1);
+      apb_write(INJECT_ADDR, inject_compare(lane));
+      retry_expected[tile] = 1'b1;
+      tile_dropped[tile] = 1'b1;
+      fault_allowed = 1'b1;
+      retries = retries_seen;
+      tile_limit = tile + 1;
+      wait_retries(retries + 1, 2000);
+      apb_write(INJECT_ADDR, inject_compare(SIDE - 1 - lane));
+      wait_fault(2000);
+      check_fault_latency(0);
+      wait_cycles(100);
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_MISMATCH, "FAULT after an injection into a retry");
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 0), "RETRY_LIMIT after an injection into a retry");
+      apb_write(FAULT_ADDR, FAULT_FAULT);
+      fault_allowed = 1'b0;
+      real_retry(1'b1);
+      wait_delivered(tile_limit - 1, 1000);
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT after a real retry that follows an injection");
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 1), "RETRY_LIMIT after a real retry that follows an injection");
+      apb_write(FAULT_ADDR, FAULT_FAULT);
+      fault_allowed = 1'b0;
+    endtask
+
+    // A compare injection into the one column whose bit 0 a real error flips. The comparator forces a
+    // difference rather than inverting the bit, so the tile still retries once, and the retry is not counted.
+    static task automatic injection_on_real_difference();
+      int tile;
+      int column;
+      int retries;
+      tile = claim_tile();
+      column = random_range(0, SIDE - 1);
+
+      // A is 1 in row 0 alone, so C[0][c] is B[0][c], and bit 0 of one B byte is bit 0 of one result
+      for (int lane = 0; lane < SIDE; lane++) tile_a[tile][0][8*lane +: 8] = (lane == 0) ? 8'd1 : 8'd0;
+      compute_product(tile);
+      clear_corruption();
+      corrupt_tile = tile;
+      corrupt_enable[2] = 1'b1;
+      corrupt_stream[2] = 1;
+      corrupt_beat[2] = 0;
+      corrupt_lane[2] = column;
+      corrupt_xor[2] = 8'h01;
+
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
+      apb_write(INJECT_ADDR, inject_compare(column));
+      retry_expected[tile] = 1'b1;
+      retries = retries_seen;
+      tile_limit = tile + 1;
+      wait_delivered(tile, 1000);
+      clear_corruption();
+      if (retries_seen != retries + 1)
+        fail($sformatf("%0d retries after an injection on a real difference in bit 0 of column %0d",
+                       retries_seen - retries, column));
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 0), "RETRY_LIMIT after an injection on a real difference");
+      apb_expect(FAULT_ADDR, 32'h0, "FAULT after an injection on a real difference");
+    endtask
+
+    // presetn alone keeps the limit and the count. Writes to the read-only and unlisted fields change nothing.
+    static task automatic apb_reset_keeps_limit();
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(2, 0));
+      real_retry(1'b0);
+      wait_delivered(tile_limit - 1, 1000);
+      apb_write(RETRY_LIMIT_ADDR, 32'h00AB_0000, 4'h4);
+      apb_write(RETRY_LIMIT_ADDR, 32'hFFFF_FF00, 4'hE);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 1), "RETRY_LIMIT after writes without byte 0");
+      #(0.001 * real'(random_range(50, 9950)));
+      presetn = 1'b0;
+      #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
+      presetn = 1'b1;
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 1), "RETRY_LIMIT after an APB reset alone");
+      real_retry(1'b1);
+      wait_delivered(tile_limit - 1, 1000);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 2), "RETRY_LIMIT at the limit after an APB reset");
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT at the limit after an APB reset");
+      apb_write(FAULT_ADDR, FAULT_FAULT);
+      fault_allowed = 1'b0;
+    endtask
+
+    // rst_n asserted in the cycle offset from a retry's count cycle, with limit 2 and one retry counted. From
+    // offset 2 on the second retry has raised the fault before the reset.
+    static task automatic core_reset_at_count(input int offset, input int length);
+      int tile;
+      int seen;
+      longint handshake;
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(2, 0));
+      real_retry(1'b0);
+      wait_delivered(tile_limit - 1, 1000);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 1), "RETRY_LIMIT before a core reset");
+
+      tile = claim_tile();
+      clear_corruption();
+      plan_corruption(tile, 2, 0);
+      retry_expected[tile] = 1'b1;
+      seen = passes_two_seen;
+      fault_allowed = offset >= 2;
+      tile_limit = tile + 1;
+      wait_pass_two(seen, 1000);
+      handshake = last_pass_two_end;
+      wait_edge(handshake + RETRY_COUNT_CYCLES + offset - 1);
+      #(0.25 * clk_period_ns);
+      note($sformatf("core reset at offset %0d from the count cycle, %0d cycles", offset, length));
+      if (offset >= 2 && fault_rise_cycle != handshake + RETRY_LIMIT_FAULT_CYCLES)
+        fail($sformatf("no retry-limit fault %0d cycles after the mismatched pass two", RETRY_LIMIT_FAULT_CYCLES));
+      rst_n = 1'b0;
+      wait_cycles(length);
+      #(0.37 * clk_period_ns);
+      rst_n = 1'b1;
+      fault_allowed = 1'b0;
+      clear_corruption();
+      restart_after_reset(1'b1);
+      apb_expect(RETRY_LIMIT_ADDR, 32'h0, "RETRY_LIMIT after a core reset at a retry's count");
+      apb_expect(FAULT_ADDR, 32'h0, "FAULT after a core reset at a retry's count");
+      apb_expect(RETRY_COUNT_ADDR, 32'h0, "RETRY_COUNT after a core reset at a retry's count");
+      wait_delivered(tile, 1000);
+    endtask
+
+    // rst_n between a compare injection and its verdict takes the injection flag away with everything else, so
+    // a real retry of the restarted tile is counted
+    static task automatic core_reset_after_injection();
+      int tile;
+      int seen;
+      int retries;
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
+      apb_write(INJECT_ADDR, inject_compare(random_range(0, SIDE - 1)));
+      tile = claim_tile();
+      clear_corruption();
+      retry_expected[tile] = 1'b1;
+      seen = passes_two_seen;
+      tile_limit = tile + 1;
+      wait_pass_two(seen, 1000);
+      wait_edge(last_pass_two_end + RETRY_COUNT_CYCLES - 8);
+      note("core reset between a compare injection and its verdict");
+      rst_n = 1'b0;
+      wait_cycles(CORE_RESET_CYCLES);
+      #(0.37 * clk_period_ns);
+      rst_n = 1'b1;
+
+      plan_corruption(tile, 2, 0);
+      fault_allowed = 1'b1;
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
+      retries = retries_seen;
+      restart_after_reset(1'b0);
+      wait_retries(retries + 1, 1000);
+      check_retry_limit_fault(last_pass_two_end);
+      wait_delivered(tile, 1000);
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT after a real retry that follows a core reset");
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 1), "RETRY_LIMIT after a real retry that follows a core reset");
+      apb_write(FAULT_ADDR, FAULT_FAULT);
+      fault_allowed = 1'b0;
+      clear_corruption();
+    endtask
+
+    // One write taken offset cycles after a retry's count cycle, with limit 1. A zeroing before the count or in
+    // its cycle leaves the retry counted and the fault set, one in the compare cycle leaves neither, and a later
+    // one comes after the fault, which a FAULT clear then clears again. quiet is set for since_clear 0, no fault.
+    static task automatic write_at_count(input string what, input int offset, input logic [11:0] addr,
+                                         input logic [31:0] data, input logic [3:0] strb, output bit quiet);
+      longint handshake;
+      int retries;
+      int count;
+      bit zeroes;
+      bit rises;
+      bit falls;
+      logic [31:0] limit_word;
+      logic [31:0] fault_bits;
+      zeroes = strb[0] && (addr == RETRY_LIMIT_ADDR || data[0]);
+      rises = !zeroes || offset != 1;
+      falls = zeroes && offset >= 2 && addr == FAULT_ADDR;
+      count = (zeroes && offset >= 1) ? 0 : 1;
+      retries = retries_seen;
+      fault_allowed = 1'b1;
+      timed_retry(offset, addr, data, strb, handshake);
+      wait_retries(retries + 1, 1000);
+      wait_delivered(tile_limit - 1, 1000);
+      apb_read(RETRY_LIMIT_ADDR, limit_word);
+      apb_read(FAULT_ADDR, fault_bits);
+      quiet = fault_rise_cycle <= handshake && limit_word === retry_limit_word(1, 0);
+      note($sformatf("%s at offset %0d from the count cycle: since_clear %0d, fault %0s", what, offset,
+                     limit_word[23:16], fault_rise_cycle <= handshake ? "low" : falls ? "risen and cleared" : "set"));
+
+      if (rises) begin
+        check_retry_limit_fault(handshake);
+      end else begin
+        if (fault_rise_cycle > handshake) fail($sformatf("%s at offset %0d: fault rose", what, offset));
+        if (retry_replay_cycle != handshake + RETRY_REPLAY_CYCLES)
+          fail($sformatf("retry op_replay %0d cycles after the mismatched pass two, expected %0d",
+                         retry_replay_cycle - handshake, RETRY_REPLAY_CYCLES));
+      end
+      if (falls && fault_fall_cycle != handshake + RETRY_COUNT_CYCLES + offset + 1)
+        fail($sformatf("%s at offset %0d: fault fell %0d cycles after the mismatched pass two, expected %0d", what,
+                       offset, fault_fall_cycle - handshake, RETRY_COUNT_CYCLES + offset + 1));
+      if (rises && !falls && fault_fall_cycle > handshake)
+        fail($sformatf("%s at offset %0d: fault fell", what, offset));
+      if (limit_word !== retry_limit_word(1, count))
+        fail($sformatf("%s at offset %0d: RETRY_LIMIT 0x%08h, expected 0x%08h", what, offset, limit_word,
+                       retry_limit_word(1, count)));
+      if (fault_bits !== ((rises && !falls) ? FAULT_FAULT | FAULT_RETRY_LIMIT : 32'h0))
+        fail($sformatf("%s at offset %0d: FAULT 0x%08h", what, offset, fault_bits));
+      if (fault_bits[0]) apb_write(FAULT_ADDR, FAULT_FAULT);
+      fault_allowed = 1'b0;
+    endtask
+
+    // Zeroing writes swept across a retry's count. Exactly one offset of each kind leaves since_clear 0 and no
+    // fault, the compare cycle after the count.
+    static task automatic sweep_zeroing();
+      int quiet_offsets;
+      bit quiet;
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
+      quiet_offsets = 0;
+      for (int offset = -4; offset <= 5; offset++) begin
+        write_at_count("RETRY_LIMIT rewrite", offset, RETRY_LIMIT_ADDR, retry_limit_word(1, 0), 4'hF, quiet);
+        quiet_offsets += int'(quiet);
+      end
+      if (quiet_offsets != 1)
+        fail($sformatf("%0d offsets of a RETRY_LIMIT rewrite left since_clear 0 and no fault, expected 1",
+                       quiet_offsets));
+
+      quiet_offsets = 0;
+      for (int offset = -1; offset <= 2; offset++) begin
+        write_at_count("FAULT clear", offset, FAULT_ADDR, FAULT_FAULT, 4'hF, quiet);
+        quiet_offsets += int'(quiet);
+      end
+      if (quiet_offsets != 1)
+        fail($sformatf("%0d offsets of a FAULT clear left since_clear 0 and no fault, expected 1", quiet_offsets));
+
+      // Without byte 0 a write at the one zeroing offset changes nothing
+      write_at_count("RETRY_LIMIT write without byte 0", 1, RETRY_LIMIT_ADDR, 32'h0, 4'hE, quiet);
+    endtask
+
+    // A parity error offset cycles from a retry-limit fault, in a tile sent while the next one retries. fault
+    // rises once, with the earlier cause, and FAULT records both.
+    static task automatic parity_at_limit(input int offset);
+      int tile;
+      int bit_index;
+      int retries;
+      longint handshake;
+      longint beat_cycle;
+      longint rise;
+      note($sformatf("parity error at offset %0d from a retry-limit fault", offset));
+      clear_corruption();
+      ready_force = 0;
+      tile = claim_tile();
+      tile_limit = tile + 1;
+      wait_result_waiting(tile, 1000);
+      bit_index = random_range(0, RESULT_BITS - 1);
+      apb_write(INJECT_ADDR, inject_output(bit_index));
+      plan_flip(tile, 1, bit_index);
+
+      tile = claim_tile();
+      plan_corruption(tile, 2, 0);
+      retry_expected[tile] = 1'b1;
+      hold_tile = tile;
+      fault_allowed = 1'b1;
+      retries = retries_seen;
+      tile_limit = tile + 1;
+      hold_pass_two(tile);
+
+      // res_ready high in beat_cycle alone moves beat 1, with its flipped bit, into the output register
+      handshake = cycle + 4;
+      beat_cycle = handshake + RETRY_LIMIT_FAULT_CYCLES - PARITY_FAULT_CYCLES - 1 + offset;
+      fork
+        release_pass_two(tile, handshake);
+        begin
+          wait_edge(beat_cycle - 2);
+          ready_force = 1;
+          wait_edge(beat_cycle - 1);
+          ready_force = 0;
+        end
+      join
+      wait_retries(retries + 1, 1000);
+      if (flip_seen_cycle != beat_cycle + 1)
+        fail($sformatf("bench: the flipped beat reached res_data in cycle %0d, planned for %0d", flip_seen_cycle,
+                       beat_cycle + 1));
+      rise = handshake + RETRY_LIMIT_FAULT_CYCLES + (offset < 0 ? offset : 0);
+      if (fault_rise_cycle != rise || fault_fall_cycle > handshake)
+        fail($sformatf("parity error at offset %0d from a retry-limit fault: fault rose %0d cycles after the pass two, expected %0d once",
+                       offset, fault_rise_cycle - handshake, rise - handshake));
+      if (retry_replay_cycle != handshake + RETRY_REPLAY_CYCLES)
+        fail($sformatf("retry op_replay %0d cycles after the mismatched pass two, expected %0d",
+                       retry_replay_cycle - handshake, RETRY_REPLAY_CYCLES));
+      ready_force = 1;
+      wait_delivered(tile, 1000);
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_PARITY | FAULT_RETRY_LIMIT,
+                 $sformatf("FAULT after a parity error at offset %0d from a retry-limit fault", offset));
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(1, 1),
+                 $sformatf("RETRY_LIMIT after a parity error at offset %0d from a retry-limit fault", offset));
+      apb_write(FAULT_ADDR, FAULT_FAULT);
+      fault_allowed = 1'b0;
+    endtask
+
+    // A FAULT clear swept across a parity error while a retry-limit fault is high. Kinds: 0 the clear before the
+    // parity error, fault falls and rises again; 1 in its cycle, fault stays high; 2 after it, both causes cleared.
+    static task automatic sweep_parity_clear();
+      int kinds [7];
+      int offsets [7];
+      int ones;
+      int tile;
+      int bit_index;
+      longint release_edge;
+      longint parity_cycle;
+      logic [31:0] fault_bits;
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
+      for (int step = 0; step < 7; step++) begin
+        offsets[step] = step - 3;
+        tile = tile_limit;
+        ready_force = 0;
+        real_retry(1'b1);
+
+        // No tile may start in the gap that an early clear leaves
+        apb_write(CONTROL_ADDR, 32'h0);
+        wait_result_waiting(tile, 1000);
+        bit_index = random_range(0, RESULT_BITS - 1);
+        apb_write(INJECT_ADDR, inject_output(bit_index));
+        plan_flip(tile, 1, bit_index);
+
+        // Beat 1 enters the output register as beat 0 leaves
+        sync_to_pclk();
+        release_edge = sync_edge + write_landing - 2 - offsets[step];
+        fork
+          timed_write(FAULT_ADDR, FAULT_FAULT, 4'hF);
+          begin
+            wait_edge(release_edge - 2);
+            ready_force = 1;
+            wait_edge(release_edge - 1);
+            ready_force = 0;
+          end
+        join
+        wait_cycles(10);
+        apb_read(FAULT_ADDR, fault_bits);
+        if (flip_seen_cycle <= sync_edge) begin
+          fail("bench: the flipped beat was not seen on res_data");
+          return;
+        end
+        parity_cycle = flip_seen_cycle + PARITY_FAULT_CYCLES;
+        if (fault_fall_cycle > sync_edge)
+          note($sformatf("FAULT clear at offset %0d: fault fell %0d cycles from the parity fault, FAULT 0x%08h",
+                         offsets[step], fault_fall_cycle - parity_cycle, fault_bits));
+        else
+          note($sformatf("FAULT clear at offset %0d: fault stayed high, FAULT 0x%08h", offsets[step], fault_bits));
+        if (fault_fall_cycle <= sync_edge) begin
+          kinds[step] = 1;
+          if (fault_bits !== (FAULT_FAULT | FAULT_PARITY))
+            fail($sformatf("FAULT 0x%08h after a clear in the cycle of a parity error", fault_bits));
+        end else if (fault_fall_cycle < parity_cycle) begin
+          kinds[step] = 0;
+          if (fault_rise_cycle != parity_cycle || fault !== 1'b1)
+            fail($sformatf("fault did not rise again in cycle %0d for the parity error", parity_cycle));
+          if (fault_bits !== (FAULT_FAULT | FAULT_PARITY))
+            fail($sformatf("FAULT 0x%08h after a clear before a parity error", fault_bits));
+        end else if (fault_fall_cycle > parity_cycle) begin
+          kinds[step] = 2;
+          if (fault !== 1'b0 || fault_bits !== 32'h0)
+            fail($sformatf("FAULT 0x%08h, fault %b after a clear after a parity error", fault_bits, fault));
+        end else begin
+          kinds[step] = -1;
+          fail($sformatf("fault low in cycle %0d, which the parity error should hold high", parity_cycle));
+        end
+
+        if (fault_bits[0]) apb_write(FAULT_ADDR, FAULT_FAULT);
+        fault_allowed = 1'b0;
+        apb_write(CONTROL_ADDR, 32'h1);
+        ready_force = 1;
+        wait_delivered(tile, 1000);
+      end
+
+      ones = 0;
+      for (int step = 0; step < 7; step++) begin
+        if (kinds[step] == 1) ones++;
+        if (step > 0 && kinds[step] < kinds[step - 1])
+          fail($sformatf("parity sweep out of order at offset %0d", offsets[step]));
+      end
+      if (ones != 1 || kinds[0] != 0 || kinds[6] != 2)
+        fail($sformatf("%0d steps of the parity sweep with fault held high, expected 1", ones));
+    endtask
+
+    // Review case d: 256 retries at K = 1 with the limit off, since_clear reaching 255 and holding it. Then a
+    // rewrite in the count cycle of the next retry, which zeroes first and counts after.
+    static task automatic review_saturation();
+      longint handshake;
+      int retries;
+      note("review case d: since_clear saturates");
+      apb_write(RETRY_LIMIT_ADDR, 32'h0);
+      retried_tiles(SINCE_CLEAR_MAX);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(0, SINCE_CLEAR_MAX), "review case d: RETRY_LIMIT after 255 retries");
+      retried_tiles(1);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(0, SINCE_CLEAR_MAX), "review case d: RETRY_LIMIT after 256 retries");
+      apb_expect(RETRY_COUNT_ADDR, 32'(retries_seen), "review case d: RETRY_COUNT after 256 retries");
+      apb_expect(FAULT_ADDR, 32'h0, "review case d: FAULT after 256 retries with the limit off");
+
+      retries = retries_seen;
+      timed_retry(0, RETRY_LIMIT_ADDR, 32'h0, 4'hF, handshake);
+      wait_retries(retries + 1, 1000);
+      wait_delivered(tile_limit - 1, 1000);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(0, 1), "RETRY_LIMIT after a rewrite in the count cycle at 255");
+    endtask
+
+    // Limit 255: no fault after 254 counted retries, the fault at the 255th
+    static task automatic largest_limit();
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(SINCE_CLEAR_MAX, 0));
+      retried_tiles(SINCE_CLEAR_MAX - 1);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(SINCE_CLEAR_MAX, SINCE_CLEAR_MAX - 1),
+                 "RETRY_LIMIT one retry below the limit of 255");
+      apb_expect(FAULT_ADDR, 32'h0, "FAULT one retry below the limit of 255");
+      real_retry(1'b1);
+      wait_delivered(tile_limit - 1, 1000);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(SINCE_CLEAR_MAX, SINCE_CLEAR_MAX), "RETRY_LIMIT at the limit of 255");
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT at the limit of 255");
+      apb_write(FAULT_ADDR, FAULT_FAULT);
+      fault_allowed = 1'b0;
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(SINCE_CLEAR_MAX, 0), "RETRY_LIMIT after clearing the fault at 255");
+    endtask
+
+    static task automatic run_retry_limit();
+      int depths [] = '{64, 1, 1, 1, 64, 1, 64, 1, 1, 64, 1};
+
+      // DEPTH is written while the tile before runs, so the tiles up to the last change of K are made first. At
+      // K = 64 a retry is long enough to read FAULT or arm an injection inside it.
+      foreach (depths[i]) make_tile(depths[i], 0);
+      depth_auto = 1'b1;
+      ready_force = 1;
+      power_on();
+
+      // Register
+      apb_expect(RETRY_LIMIT_ADDR, 32'h0, "RETRY_LIMIT reset value");
+      apb_write(RETRY_LIMIT_ADDR, 32'hFFFF_FFFF);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(255, 0), "RETRY_LIMIT after writing all ones");
+      apb_write(RETRY_LIMIT_ADDR, 32'h1234_5678);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word('h78, 0), "RETRY_LIMIT after a full write");
+      apb_write(RETRY_LIMIT_ADDR, 32'h0, 4'hE);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word('h78, 0), "RETRY_LIMIT after a write without byte 0");
+      apb_write(12'h01F, 32'h2, 4'h1);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(2, 0), "RETRY_LIMIT through an address with bits 1:0 set");
+      tile_limit = 1;
+      start_engine(0);
+      wait_delivered(0, 2000);
+
+      review_injected_retries();
+      limit_fault();
+      review_one_clear();
+      limit_then_failed_retry();
+      review_rewrite_keeps_mismatch();
+      injection_into_retry();
+      injection_on_real_difference();
+      apb_reset_keeps_limit();
+
+      // rst_n around the retry's count: before it to past op_replay, in the count cycle, in the compare cycle, and
+      // after the fault
+      core_reset_at_count(-2, 8);
+      core_reset_at_count(0, CORE_RESET_CYCLES);
+      core_reset_at_count(1, CORE_RESET_CYCLES);
+      core_reset_at_count(3, CORE_RESET_CYCLES);
+      core_reset_after_injection();
+
+      sweep_zeroing();
+      apb_write(RETRY_LIMIT_ADDR, retry_limit_word(1, 0));
+      for (int offset = -1; offset <= 1; offset++) parity_at_limit(offset);
+      sweep_parity_clear();
+      review_saturation();
+      largest_limit();
+
+      apb_write(RETRY_LIMIT_ADDR, 32'h0);
+      void'(claim_tile());
+      tile_limit++;
+      finish_traffic(32'h0, 2000);
+      apb_expect(RETRY_LIMIT_ADDR, 32'h0, "RETRY_LIMIT at the end");
+    endtask
+
   endclass
 
   // DEPTH for the next tile is written once the current one has started.
@@ -1889,6 +2666,9 @@ module mac_engine_tb;
     end
     foreach (flip_mask[i]) flip_mask[i] = '0;
     note($sformatf("run %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns));
+
+    // The 511 retries of the retry_limit run at K = 1 alone take some 133,000 cycles
+    if (test_name == "retry_limit") watchdog_cycles = 250000;
     case (test_name)
       "workload": sequences::run_workload();
       "depths": sequences::run_depths();
@@ -1900,6 +2680,7 @@ module mac_engine_tb;
       "apb_reset": sequences::run_apb_reset();
       "both_resets": sequences::run_both_resets();
       "model_vectors": sequences::run_model_vectors();
+      "retry_limit": sequences::run_retry_limit();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     sequences::wait_cycles(10);
diff --git a/tb/mac_engine_tb_pkg.sv b/tb/mac_engine_tb_pkg.sv
--- a/tb/mac_engine_tb_pkg.sv
+++ b/tb/mac_engine_tb_pkg.sv
@@ -5,7 +5,7 @@ package mac_engine_tb_pkg;
   localparam int OPERAND_BITS = 8 * SIDE;
   localparam int RESULT_BITS = 256;
   localparam int RESULT_BEATS = 3 * SIDE;
-  localparam int MAX_TILES = 160;
+  localparam int MAX_TILES = 640;
   localparam int MAX_DEPTH = 512;
   localparam int VECTOR_WORDS = 16384;
 
@@ -19,6 +19,10 @@ package mac_engine_tb_pkg;
   localparam int ROW_LEAVES_CYCLES = 52;         // last handshake of a pass to row 0 in the last drain register
   localparam int MISMATCH_FAULT_CYCLES = 6;      // from there to fault
   localparam int TILE_PERIOD_MARGIN = 96;        // a tile every 2K + 96 cycles at K of 64 or more
+  localparam int RETRY_COUNT_CYCLES = 79;        // last handshake of a mismatched pass two to the retry's count
+  localparam int RETRY_LIMIT_FAULT_CYCLES = 81;  // from there to fault
+  localparam int RETRY_REPLAY_CYCLES = 82;       // and to the retry's op_replay
+  localparam int SINCE_CLEAR_MAX = 255;
   localparam real PCLK_PERIOD_NS = 10.004;       // drifts 4 ps a cycle against clk
   localparam real SLOW_CLK_PERIOD_NS = 23.0;     // clk below pclk for one APB phase
 
@@ -30,6 +34,7 @@ package mac_engine_tb_pkg;
   localparam logic [11:0] TILE_COUNT_ADDR = 12'h010;
   localparam logic [11:0] RETRY_COUNT_ADDR = 12'h014;
   localparam logic [11:0] INJECT_ADDR = 12'h018;
+  localparam logic [11:0] RETRY_LIMIT_ADDR = 12'h01C;
 
   localparam logic [31:0] STATUS_FLUSHING = 32'h1;
   localparam logic [31:0] STATUS_BUSY = 32'h2;
@@ -39,6 +44,7 @@ package mac_engine_tb_pkg;
   localparam logic [31:0] FAULT_FAULT = 32'h1;
   localparam logic [31:0] FAULT_MISMATCH = 32'h2;
   localparam logic [31:0] FAULT_PARITY = 32'h4;
+  localparam logic [31:0] FAULT_RETRY_LIMIT = 32'h8;
 
   localparam logic [31:0] INJECT_COMPARE_ARM = 32'h1;
   localparam logic [31:0] INJECT_OUTPUT_ARM = 32'h2;
@@ -56,4 +62,8 @@ package mac_engine_tb_pkg;
     return INJECT_OUTPUT_ARM | (32'(bit_index) << 16);
   endfunction
 
+  function automatic logic [31:0] retry_limit_word(input int limit, input int since_clear);
+    return (32'(since_clear) << 16) | 32'(limit);
+  endfunction
+
 endpackage
