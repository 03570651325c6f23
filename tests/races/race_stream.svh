  // The including bench declares DEPTH and OPERAND_SEED, and includes engine_harness.svh first.
  // Every tile carries the same operands, so the source wraps from its last beat to its first and
  // the sink checks every tile against one product.

  // OPERANDS
  logic signed [OPERAND_WIDTH-1:0] a_matrix [SIDE][DEPTH];   // A[i][k]
  logic signed [OPERAND_WIDTH-1:0] b_matrix [DEPTH][SIDE];   // B[k][j]
  logic [ACCUMULATOR_WIDTH-1:0]    c_matrix [SIDE][SIDE];

  initial begin
    void'($urandom(OPERAND_SEED));
    for (int k = 0; k < DEPTH; k++)
      for (int index = 0; index < SIDE; index++) begin
        a_matrix[index][k] = OPERAND_WIDTH'($urandom);
        b_matrix[k][index] = OPERAND_WIDTH'($urandom);
      end
    for (int row = 0; row < SIDE; row++)
      for (int column = 0; column < SIDE; column++) begin
        int sum;
        sum = 0;
        for (int k = 0; k < DEPTH; k++)
          sum += int'(a_matrix[row][k]) * int'(b_matrix[k][column]);
        c_matrix[row][column] = sum;
      end
  end

  function automatic logic [255:0] expected_beat(input int beat);
    int row;
    int first_column;

    row = (beat % BEATS) / 3;
    first_column = 8 * (beat % 3);
    for (int index = 0; index < 8; index++)
      expected_beat[32*index +: 32] = c_matrix[row][first_column + index];
  endfunction

  // SOURCE
  // Each stream counts the beats it has taken since the start. A stream offers no beat while its
  // count equals hold_at, which lets the bench stop both streams at the start of a pass.
  int a_beat = 0;
  int b_beat = 0;
  int a_taken = 0;
  int b_taken = 0;
  int hold_at = -1;
  int replays = 0;

  assign opa_valid = rst_n && a_taken != hold_at;
  assign opb_valid = rst_n && b_taken != hold_at;

  always_comb begin
    opa_data = '0;
    opb_data = '0;
    for (int lane = 0; lane < SIDE; lane++) begin
      opa_data[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = a_matrix[lane][a_beat];
      opb_data[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = b_matrix[b_beat][lane];
    end
  end

  always @(posedge clk) begin
    if (op_replay) begin
      replays++;
      if (opa_ready || opb_ready)
        fail("a ready is high with op_replay");
      a_beat <= 0;
      b_beat <= 0;
    end else begin
      if (opa_valid && opa_ready) begin
        a_beat <= (a_beat + 1) % DEPTH;
        a_taken <= a_taken + 1;
      end
      if (opb_valid && opb_ready) begin
        b_beat <= (b_beat + 1) % DEPTH;
        b_taken <= b_taken + 1;
      end
    end
  end

  // SINK
  // res_ready belongs to the bench. A beat is judged in the cycle after it entered the output
  // register, when it is first shown, and is then the beat that the next handover takes. Its
  // inverted bits are kept with the number of the edge that loaded it.
  int handovers = 0;
  int marker_errors = 0;
  int shown_edges [$];
  int shown_flips [$];                      // inverted bits of the beat
  int shown_bits [$];                       // lowest inverted bit, -1 for none
  bit loaded = 1'b0;

  always @(posedge clk) begin
    if (loaded) begin
      logic [255:0] difference;
      int lowest;

      difference = res_data ^ expected_beat(handovers);
      lowest = -1;
      for (int index = 255; index >= 0; index--)
        if (difference[index])
          lowest = index;
      shown_edges.push_back(cycle - 1);
      shown_flips.push_back($countones(difference));
      shown_bits.push_back(lowest);
      if (!res_valid || res_first !== (handovers % BEATS == 0) || res_last !== (handovers % BEATS == BEATS - 1))
        marker_errors++;
    end
    loaded <= dut.u_result_output.load;
    if (res_valid && res_ready)
      handovers <= handovers + 1;
  end
