// Thirty-two-bit Kogge-Stone prefix adder without a carry input.
module mac_prefix_adder
  import mac_pkg::*;
(
  input  logic [ACCUMULATOR_WIDTH-1:0] augend,
  input  logic [ACCUMULATOR_WIDTH-1:0] addend,
  output logic [ACCUMULATOR_WIDTH-1:0] sum
);
  // The simulator of the sign-off bench keeps a separate copy of a module's code for each
  // of its 576 instances unless it is inlined, which took the bench's C++ past 40 MB.
  /* verilator inline_module */

  localparam int WIDTH = ACCUMULATOR_WIDTH;
  localparam int LEVELS = 5;                // log2 of WIDTH

  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  // PREFIX TREE
  // Level l joins every bit's group with the group that ends 2**l bits below it, so that
  // after five levels bit i holds the generate of bits i down to 0. Bits with nothing
  // below them keep their terms. Each level is written on whole words, one row of cells.
  always_comb begin
    bit_propagate = augend ^ addend;
    group_generate = augend & addend;
    group_propagate = bit_propagate;
    for (int level = 0; level < LEVELS; level++) begin
      group_generate = group_generate | (group_propagate & (group_generate << (1 << level)));
      group_propagate = group_propagate & ((group_propagate << (1 << level)) | WIDTH'((1 << (1 << level)) - 1));
    end
  end

  // SUM
  assign sum = bit_propagate ^ {group_generate[WIDTH-2:0], 1'b0};

endmodule
