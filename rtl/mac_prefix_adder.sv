// Thirty-two-bit Sklansky prefix adder without a carry input.
module mac_prefix_adder
  import mac_pkg::*;
(
  input  logic [ACCUMULATOR_WIDTH-1:0] augend,
  input  logic [ACCUMULATOR_WIDTH-1:0] addend,
  output logic [ACCUMULATOR_WIDTH-1:0] sum
);

  localparam int WIDTH = ACCUMULATOR_WIDTH;
  localparam int LEVELS = 5;                // log2 of WIDTH

  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  // BIT GENERATE AND PROPAGATE
  assign group_generate[0] = augend & addend;
  assign group_propagate[0] = augend ^ addend;

  // PREFIX TREE
  // At each level the upper half of every block of 2 * 2**level bits takes the group
  // term of the top bit of its lower half, so bit i ends with the group [i:0].
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (((position >> level) & 1) == 1) begin : g_combine
        localparam int SOURCE = ((position >> level) << level) - 1;
        assign group_generate[level+1][position] = group_generate[level][position] | (group_propagate[level][position] & group_generate[level][SOURCE]);
        assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][SOURCE];
      end else begin : g_forward
        assign group_generate[level+1][position] = group_generate[level][position];
        assign group_propagate[level+1][position] = group_propagate[level][position];
      end
    end
  end

  // SUM
  assign sum[0] = group_propagate[0][0];
  assign sum[WIDTH-1:1] = group_propagate[0][WIDTH-1:1] ^ group_generate[LEVELS][WIDTH-2:0];

endmodule
