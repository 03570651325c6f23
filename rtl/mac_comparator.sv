// Comparator of each pass-two row against the stored pass-one row.
module mac_comparator
  import mac_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    core_reset,
  input  logic [ARRAY_SIDE*ACCUMULATOR_WIDTH-1:0] east_data,
  input  logic [3*256-1:0]                        read_data,
  input  logic                                    judge_compare,
  input  logic                                    judge_last,
  input  logic                                    judge_error,
  output logic                                    judged_last,
  output logic                                    judged_mismatch,
  output logic [2:0]                              row_parity,
  input  logic                                    compare_arm,
  input  logic [4:0]                              compare_lane,
  input  logic                                    inject_generation,
  output logic                                    compare_injected,
  output logic                                    compare_injected_generation
);

  localparam int WORD_COLUMNS = 8;

  // PASS-TWO ROW IN COLUMN ORDER
  // Pass two leaves column c on east lane c - 1, so the rotation is undone here in wiring.
  logic [ARRAY_SIDE*ACCUMULATOR_WIDTH-1:0] second_row;

  for (genvar column = 0; column < ARRAY_SIDE; column++) begin : g_rotate
    localparam int LANE = (column + ARRAY_SIDE - 1) % ARRAY_SIDE;
    assign second_row[ACCUMULATOR_WIDTH*column +: ACCUMULATOR_WIDTH] = east_data[ACCUMULATOR_WIDTH*LANE +: ACCUMULATOR_WIDTH];
  end

  // COMPARE INJECTION
  // The arm bit seen here lags the register file by a cycle, and the register file clears it a
  // cycle after compare_injected, so for two cycles after an injection the arm seen here is the
  // one just used, unless it comes from a later INJECT write.
  logic                  inject_armed;
  logic                  armed_generation;
  logic [ARRAY_SIDE-1:0] inject_column;
  logic                  injected_before;
  logic                  inject;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject_armed <= 1'b0;
      armed_generation <= 1'b0;
      inject_column <= '0;
      compare_injected <= 1'b0;
      compare_injected_generation <= 1'b0;
      injected_before <= 1'b0;
    end else begin
      inject_armed <= compare_arm;
      armed_generation <= inject_generation;
      for (int column = 0; column < ARRAY_SIDE; column++)
        inject_column[column] <= (compare_lane == 5'(column));
      compare_injected <= inject;
      if (inject)
        compare_injected_generation <= armed_generation;
      injected_before <= compare_injected;
    end
  end

  assign inject = judge_compare && inject_armed
               && (!(compare_injected || injected_before) || armed_generation != compare_injected_generation);

  // STAGE 1: DIFFERENCE AND COLUMN REDUCTION
  // The buffer holds pass-one rows inverted, so equal results differ in every bit here and the
  // difference is the XNOR. An injection forces a difference in bit 0 of its column, which
  // is the inverted bit when the copies agree and keeps the row mismatched when they do not.
  logic [ARRAY_SIDE-1:0] column_difference;
  logic [ARRAY_SIDE-1:0] column_mismatch;
  logic                  compared;
  logic                  last_row;
  logic                  row_error;

  for (genvar column = 0; column < ARRAY_SIDE; column++) begin : g_column
    logic [ACCUMULATOR_WIDTH-1:0] difference;

    assign difference = ~(read_data[ACCUMULATOR_WIDTH*column +: ACCUMULATOR_WIDTH] ^ second_row[ACCUMULATOR_WIDTH*column +: ACCUMULATOR_WIDTH]);
    assign column_difference[column] = (|difference) || (inject && inject_column[column]);
  end

  always_ff @(posedge clk) begin
    column_mismatch <= column_difference;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      compared <= 1'b0;
      last_row <= 1'b0;
      row_error <= 1'b0;
    end else begin
      compared <= judge_compare;
      last_row <= judge_last;
      row_error <= judge_error;
    end
  end

  // PARITY OF THE PASS-TWO WORDS
  for (genvar word = 0; word < 3; word++) begin : g_parity
    localparam int FIRST = word * WORD_COLUMNS;
    localparam int COLUMNS = (ARRAY_SIDE - FIRST < WORD_COLUMNS) ? ARRAY_SIDE - FIRST : WORD_COLUMNS;

    always_ff @(posedge clk) begin
      row_parity[word] <= ^second_row[ACCUMULATOR_WIDTH*FIRST +: ACCUMULATOR_WIDTH*COLUMNS];
    end
  end

  // STAGE 2: ROW REDUCTION
  always_ff @(posedge clk) begin
    if (core_reset) begin
      judged_last <= 1'b0;
      judged_mismatch <= 1'b0;
    end else begin
      judged_last <= last_row;
      judged_mismatch <= (compared && (|column_mismatch)) || row_error;
    end
  end

endmodule
