// Check scheduler that follows the drain trains, arbitrates the SRAM port and decides each tile's verdict.
module mac_check_scheduler
  import mac_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset,
  input  logic       flushing,
  output logic       check_flushing,
  input  logic       south_arriving,
  input  logic       south_valid,
  input  logic       south_error,
  input  logic       east_arriving,
  input  logic       east_valid,
  input  logic       east_error,
  output logic       judge_compare,
  output logic       judge_last,
  output logic       judge_error,
  input  logic       judged_last,
  input  logic       judged_mismatch,
  output logic [2:0] memory_enable,
  output logic       memory_write,
  output logic [5:0] memory_address,
  output logic       parity_write,
  output logic [5:0] parity_address,
  input  logic       output_request,
  input  logic [5:0] output_address,
  input  logic [1:0] output_word,
  output logic       output_grant,
  output logic [1:0] half_full,
  input  logic [1:0] half_done,
  output logic       verdict_pass,
  output logic       verdict_retry,
  output logic       verdict_fault,
  output logic       buffer_free,
  output logic       tile_passed,
  output logic       tile_retried,
  output logic       mismatch_fault
);

  localparam int ROW_BITS = 5;
  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(ARRAY_SIDE - 1);

  // FLUSH
  // The feed side's flushing crosses the whole die, so it is registered once here.
  always_ff @(posedge clk) begin
    if (core_reset)
      check_flushing <= 1'b1;
    else
      check_flushing <= flushing;
  end

  // TRAINS
  // second_pass tells which drain the next rows must come from. A train is a run of rows in
  // consecutive cycles, and it ends with its last row or, if rows were lost, with the first gap.
  logic                second_pass;
  logic [ROW_BITS-1:0] train_row;             // rows of the current train seen so far
  logic                write_half;            // half written by pass one of the current tile
  logic                row_taken;
  logic                stray_row;
  logic                train_gap;
  logic                train_end;
  logic                compare_issued;        // the compare read for the captured row was issued

  assign row_taken = second_pass ? east_valid : south_valid;
  assign stray_row = second_pass ? south_valid : east_valid;
  assign train_gap = !row_taken && (train_row != '0);
  assign train_end = (row_taken && (train_row == LAST_ROW)) || train_gap;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      second_pass <= 1'b0;
      train_row <= '0;
    end else if (train_end) begin
      second_pass <= !second_pass;
      train_row <= '0;
    end else if (row_taken) begin
      train_row <= train_row + 1'b1;
    end
  end

  // ROW JUDGEMENT
  // Every row goes through the comparator's two stages, pass-one rows only for their tags.
  // A short train, a row on the wrong drain and a missed compare read count as mismatches.
  assign judge_compare = second_pass && east_valid;
  assign judge_last = second_pass && train_end;

  always_comb begin
    judge_error = stray_row || train_gap;
    if (row_taken) begin
      if (second_pass)
        judge_error = judge_error || east_error || !compare_issued;
      else
        judge_error = judge_error || south_error;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      parity_write <= 1'b0;
      parity_address <= '0;
    end else begin
      parity_write <= judge_compare;
      parity_address <= {write_half, train_row};
    end
  end

  // SRAM PORT
  // Drain writes come first, then compare reads, then output reads. A pass-one row is
  // written from the capture register in the cycle after its last lane arrives. The compare
  // read of a pass-two row is issued in the cycle its last lane is on the array edge, so the
  // read data meet the captured row one cycle later.
  logic                memory_row_ready;
  logic [ROW_BITS-1:0] memory_row;            // rows written or read for the current train
  logic                write_next;
  logic                compare_request;
  logic                compare_grant;

  assign memory_row_ready = memory_row < ROW_BITS'(ARRAY_SIDE);
  assign memory_write = write_next && !second_pass && memory_row_ready;
  assign compare_request = second_pass && east_arriving && memory_row_ready;
  assign compare_grant = compare_request && !memory_write;
  assign output_grant = output_request && !memory_write && !compare_request;

  always_comb begin
    if (memory_write || compare_grant)
      memory_enable = '1;
    else if (output_grant)
      memory_enable = 3'(1) << output_word;
    else
      memory_enable = '0;
  end

  assign memory_address = (memory_write || compare_request) ? {write_half, memory_row} : output_address;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_next <= 1'b0;
      compare_issued <= 1'b0;
      memory_row <= '0;
    end else begin
      write_next <= !second_pass && south_arriving;
      compare_issued <= compare_grant;
      if (train_end)
        memory_row <= '0;
      else if (memory_write || compare_grant)
        memory_row <= memory_row + 1'b1;
    end
  end

  // VERDICT
  // A mismatch on a retry is reported at once, because the fault must rise within six
  // cycles of the row leaving the array, and the tile is dropped at its verdict.
  logic tile_error;
  logic retrying;
  logic fault_reported;
  logic tile_failed;
  logic passing;

  assign tile_failed = tile_error || judged_mismatch;
  assign passing = judged_last && !tile_failed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      verdict_pass <= 1'b0;
      verdict_retry <= 1'b0;
      verdict_fault <= 1'b0;
      mismatch_fault <= 1'b0;
      tile_error <= 1'b0;
      retrying <= 1'b0;
      fault_reported <= 1'b0;
    end else begin
      verdict_pass <= passing;
      verdict_retry <= judged_last && tile_failed && !retrying;
      verdict_fault <= judged_last && tile_failed && retrying;
      mismatch_fault <= retrying && judged_mismatch && !fault_reported;
      if (judged_last) begin
        tile_error <= 1'b0;
        retrying <= tile_failed && !retrying;
        fault_reported <= 1'b0;
      end else begin
        tile_error <= tile_failed;
        fault_reported <= fault_reported || (retrying && judged_mismatch);
      end
    end
  end

  assign tile_passed = verdict_pass;
  assign tile_retried = verdict_retry;

  // BUFFER HALVES
  // A passed tile's half waits for the output, and the next new tile writes the other half.
  // A half is free again once its last word has been read for the output.
  logic [1:0] full_next;
  logic       write_half_next;

  always_comb begin
    full_next = half_full & ~half_done;
    if (passing)
      full_next[write_half] = 1'b1;
  end

  assign write_half_next = write_half ^ passing;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      half_full <= '0;
      write_half <= 1'b0;
      buffer_free <= 1'b1;
    end else begin
      half_full <= full_next;
      write_half <= write_half_next;
      buffer_free <= !full_next[write_half_next];
    end
  end

endmodule
