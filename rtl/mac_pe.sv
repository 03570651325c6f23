// Output-stationary processing element that accumulates INT8 products into an INT32 result and drains it.
module mac_pe
  import mac_pkg::*;
(
  input  logic                     clk,
  input  logic [OPERAND_WIDTH-1:0] west_a,
  input  logic [CONTROL_WIDTH-1:0] west_control,
  input  logic [OPERAND_WIDTH-1:0] north_b,
  input  logic [DRAIN_WIDTH-1:0]   west_drain,
  input  logic [DRAIN_WIDTH-1:0]   north_drain,
  output logic [OPERAND_WIDTH-1:0] a,
  output logic [OPERAND_WIDTH-1:0] b,
  output logic [CONTROL_WIDTH-1:0] control,
  output logic [DRAIN_WIDTH-1:0]   drain
);
  // The simulator of the sign-off bench keeps a separate copy of a module's code for each
  // of its 576 instances unless it is inlined, which took the bench's C++ past 40 MB.
  /* verilator inline_module */

  // OPERAND HOP
  always_ff @(posedge clk) begin
    control <= west_control;
    if (west_control[CONTROL_VALID]) begin
      a <= west_a;
      b <= north_b;
    end
  end

  // MULTIPLY
  logic signed [OPERAND_WIDTH-1:0] multiplicand;
  logic signed [OPERAND_WIDTH-1:0] multiplier;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic [CONTROL_WIDTH-1:0]        product_control;

  assign multiplicand = a;
  assign multiplier = b;

  always_ff @(posedge clk) begin
    product_control <= control;
    if (control[CONTROL_VALID])
      product <= multiplicand * multiplier;
  end

  // ACCUMULATE
  logic [ACCUMULATOR_WIDTH-1:0] accumulator;
  logic [ACCUMULATOR_WIDTH-1:0] running_total;
  logic [ACCUMULATOR_WIDTH-1:0] extended_product;
  logic [ACCUMULATOR_WIDTH-1:0] sum;
  logic [ACCUMULATOR_WIDTH-1:0] hold;
  logic                         hold_pass;
  logic                         pending;
  logic                         finish;
  logic                         take;

  assign running_total = product_control[CONTROL_FIRST] ? '0 : accumulator;
  assign extended_product = {{(ACCUMULATOR_WIDTH - PRODUCT_WIDTH){product[PRODUCT_WIDTH-1]}}, product};

  mac_prefix_adder adder (
    .augend (running_total),
    .addend (extended_product),
    .sum    (sum)
  );

  assign finish = product_control[CONTROL_VALID] && product_control[CONTROL_LAST];

  always_ff @(posedge clk) begin
    if (product_control[CONTROL_VALID])
      accumulator <= sum;
    if (finish) begin
      hold <= sum;
      hold_pass <= product_control[CONTROL_PASS];
    end
  end

  // A result that finishes while the previous one leaves stays pending.
  always_ff @(posedge clk) begin
    if (finish || take)
      pending <= finish;
  end

  // DRAIN
  logic                         north_arrives;
  logic                         west_arrives;
  logic [DRAIN_WIDTH-1:0]       arriving;
  logic [ACCUMULATOR_WIDTH-1:0] result;
  logic [DRAIN_WIDTH-1:0]       filled;

  assign north_arrives = north_drain[DRAIN_PRESENT] && !north_drain[DRAIN_DIRECTION];
  assign west_arrives = west_drain[DRAIN_PRESENT] && west_drain[DRAIN_DIRECTION];

  always_comb begin
    if (north_arrives)
      arriving = north_drain;
    else if (west_arrives)
      arriving = west_drain;
    else
      arriving = '0;
  end

  assign take = pending && arriving[DRAIN_PRESENT] && !arriving[DRAIN_OCCUPIED] && (arriving[DRAIN_DIRECTION] == hold_pass);

  // Pass-two results travel inverted, so that a stuck drain bit on the paths of both
  // copies of a result corrupts them in opposite directions and the comparator sees it.
  assign result = hold_pass ? ~hold : hold;

  always_comb begin
    filled = arriving;
    filled[DRAIN_DATA +: ACCUMULATOR_WIDTH] = result;
    filled[DRAIN_OCCUPIED] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (arriving[DRAIN_PRESENT] || drain[DRAIN_PRESENT])
      drain <= take ? filled : arriving;
  end

endmodule
