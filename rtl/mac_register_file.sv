// Register file of the engine in the core clock domain, with the fault flop.
module mac_register_file (
  input  logic        clk,
  input  logic        core_reset,

  // ACCESS FROM THE BRIDGE
  input  logic        access,
  input  logic [11:2] access_address,
  input  logic        access_write,
  // Byte 3 holds no writable field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_write_data,
  input  logic [3:0]  access_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_read_data,
  output logic        access_error,

  // ENGINE CONTROL
  output logic        enable,
  output logic [15:0] depth,
  output logic        fault,
  output logic        compare_arm,
  output logic [4:0]  compare_lane,
  output logic        output_arm,
  output logic [7:0]  output_bit,
  output logic        inject_generation,      // toggles at every INJECT write of byte 0

  // ENGINE STATE
  input  logic        flushing,
  input  logic        busy,
  input  logic        sending,
  input  logic        tile_passed,
  input  logic        tile_retried,
  input  logic        tile_dropped,
  input  logic        mismatch_fault,
  input  logic        parity_fault,
  input  logic        compare_injected,
  input  logic        compare_injected_generation,
  input  logic        output_injected,
  input  logic        output_injected_generation
);

  localparam logic [11:0] CONTROL_OFFSET = 12'h000;
  localparam logic [11:0] DEPTH_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] FAULT_OFFSET = 12'h00C;
  localparam logic [11:0] TILE_COUNT_OFFSET = 12'h010;
  localparam logic [11:0] RETRY_COUNT_OFFSET = 12'h014;
  localparam logic [11:0] INJECT_OFFSET = 12'h018;
  localparam logic [11:0] RETRY_LIMIT_OFFSET = 12'h01C;
  localparam logic [11:0] REVISION_OFFSET = 12'h020;

  localparam logic [15:0] DEPTH_RESET = 16'd64;
  // A part whose software never writes RETRY_LIMIT still has the retry-limit cause.
  localparam logic [7:0] RETRY_LIMIT_RESET = 8'd16;

  // RELEASE
  localparam logic [3:0] REVISION_MAJOR = 4'h1;
  localparam logic [3:0] REVISION_MINOR = 4'h3;
  localparam logic [3:0] REVISION_STEP = 4'h0;   // metal step, 0 in a base-layer release
  localparam logic [11:0] REVISION = {REVISION_MAJOR, REVISION_MINOR, REVISION_STEP};

  logic        select_control;
  logic        select_depth;
  logic        select_status;
  logic        select_fault;
  logic        select_tile_count;
  logic        select_retry_count;
  logic        select_inject;
  logic        select_retry_limit;
  logic        select_revision;
  logic        address_valid;
  logic        read_only;
  logic [15:0] depth_written;
  logic        depth_refused;
  logic        write;
  logic        fault_clear;
  logic        mismatch_cause;
  logic        parity_cause;
  logic        retry_limit_cause;
  logic [7:0]  retry_limit;
  logic [7:0]  since_clear;
  logic        injected_attempt;
  logic        count_zeroed;
  logic        retry_counted;
  logic [7:0]  since_clear_zeroed;
  logic        limit_reached;
  logic [31:0] tile_count;
  logic [31:0] retry_count;
  logic [11:0] revision;

  // DECODE
  assign select_control = access_address == CONTROL_OFFSET[11:2];
  assign select_depth = access_address == DEPTH_OFFSET[11:2];
  assign select_status = access_address == STATUS_OFFSET[11:2];
  assign select_fault = access_address == FAULT_OFFSET[11:2];
  assign select_tile_count = access_address == TILE_COUNT_OFFSET[11:2];
  assign select_retry_count = access_address == RETRY_COUNT_OFFSET[11:2];
  assign select_inject = access_address == INJECT_OFFSET[11:2];
  assign select_retry_limit = access_address == RETRY_LIMIT_OFFSET[11:2];
  assign select_revision = access_address == REVISION_OFFSET[11:2];

  assign address_valid = select_control | select_depth | select_status | select_fault | select_tile_count
                       | select_retry_count | select_inject | select_retry_limit | select_revision;
  assign read_only = select_status | select_tile_count | select_retry_count | select_revision;

  // A depth of 0 is refused after the strobes are applied.
  assign depth_written[7:0] = access_strobe[0] ? access_write_data[7:0] : depth[7:0];
  assign depth_written[15:8] = access_strobe[1] ? access_write_data[15:8] : depth[15:8];
  assign depth_refused = select_depth & (depth_written == 16'd0);

  assign access_error = ~address_valid | access_write & (read_only | depth_refused);
  assign write = access & access_write & ~access_error;

  // CONTROL AND DEPTH
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b0;
      depth <= DEPTH_RESET;
    end else begin
      if (write & select_control & access_strobe[0])
        enable <= access_write_data[0];
      if (write & select_depth)
        depth <= depth_written;
    end
  end

  // FAULT
  // A cause that arrives with the clear wins, so a fault found in that cycle is not lost.
  assign fault_clear = write & select_fault & access_strobe[0] & access_write_data[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fault <= 1'b0;
      mismatch_cause <= 1'b0;
      parity_cause <= 1'b0;
      retry_limit_cause <= 1'b0;
    end else begin
      fault <= fault & ~fault_clear | mismatch_fault | parity_fault | limit_reached;
      mismatch_cause <= mismatch_cause & ~fault_clear | mismatch_fault;
      parity_cause <= parity_cause & ~fault_clear | parity_fault;
      retry_limit_cause <= retry_limit_cause & ~fault_clear | limit_reached;
    end
  end

  // RETRY LIMIT
  // A retry in a zeroing cycle counts after the zeroing. Retries after an attempt with a
  // compare injection are left out, so a periodic comparator self-test never adds up to a fault.
  assign count_zeroed = fault_clear | write & select_retry_limit & access_strobe[0];
  assign retry_counted = tile_retried & ~injected_attempt;
  assign since_clear_zeroed = count_zeroed ? 8'd0 : since_clear;
  assign limit_reached = (retry_limit != 8'd0) & (since_clear >= retry_limit) & ~count_zeroed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      retry_limit <= RETRY_LIMIT_RESET;
      since_clear <= '0;
      injected_attempt <= 1'b0;
    end else begin
      if (write & select_retry_limit & access_strobe[0])
        retry_limit <= access_write_data[7:0];
      if (retry_counted & (since_clear_zeroed != 8'd255))
        since_clear <= since_clear_zeroed + 8'd1;
      else
        since_clear <= since_clear_zeroed;
      if (compare_injected)
        injected_attempt <= 1'b1;
      else if (tile_passed | tile_retried | tile_dropped)
        injected_attempt <= 1'b0;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_count <= '0;
      retry_count <= '0;
    end else begin
      if (tile_passed)
        tile_count <= tile_count + 32'd1;
      if (tile_retried)
        retry_count <= retry_count + 32'd1;
    end
  end

  // INJECT
  // A write replaces the arm bits even in the cycle an injection is made. The units see the arm
  // bits a cycle late and report an injection a cycle after it, so an injection clears its arm
  // bit only if it used the arm of the latest write. An arm written in the two cycles before the
  // report is kept for the next row or beat.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_arm <= 1'b0;
      output_arm <= 1'b0;
      inject_generation <= 1'b0;
      compare_lane <= '0;
      output_bit <= '0;
    end else begin
      if (write & select_inject & access_strobe[0]) begin
        compare_arm <= access_write_data[0];
        output_arm <= access_write_data[1];
        inject_generation <= ~inject_generation;
      end else begin
        if (compare_injected & (compare_injected_generation == inject_generation))
          compare_arm <= 1'b0;
        if (output_injected & (output_injected_generation == inject_generation))
          output_arm <= 1'b0;
      end
      if (write & select_inject & access_strobe[1])
        compare_lane <= access_write_data[12:8];
      if (write & select_inject & access_strobe[2])
        output_bit <= access_write_data[23:16];
    end
  end

  // REVISION
  // Every bit comes from a tie cell of its own, and the layout places a spare tie of the other value
  // beside it, so that a metal-only ECO can change any bit.
  for (genvar index = 0; index < 12; index++) begin : g_revision
    mac_tie_cell #(
      .VALUE (REVISION[index])
    ) u_revision_tie (
      .value (revision[index])
    );
  end

  // READ
  always_comb begin
    access_read_data = '0;
    if (select_control)
      access_read_data[0] = enable;
    if (select_depth)
      access_read_data[15:0] = depth;
    if (select_status)
      access_read_data[3:0] = {sending, fault, busy, flushing};
    if (select_fault)
      access_read_data[3:0] = {retry_limit_cause, parity_cause, mismatch_cause, fault};
    if (select_tile_count)
      access_read_data = tile_count;
    if (select_retry_count)
      access_read_data = retry_count;
    if (select_inject) begin
      access_read_data[1:0] = {output_arm, compare_arm};
      access_read_data[12:8] = compare_lane;
      access_read_data[23:16] = output_bit;
    end
    if (select_retry_limit) begin
      access_read_data[7:0] = retry_limit;
      access_read_data[23:16] = since_clear;
    end
    if (select_revision)
      access_read_data[11:0] = revision;
  end

endmodule
