// Square block of processing elements behind one root clock gate, hardened once and placed across the array.
module mac_tile
  import mac_pkg::*;
(
  input  logic                                 clk,
  input  logic [PE_SIDE*OPERAND_WIDTH-1:0]     west_a,
  output logic [PE_SIDE*OPERAND_WIDTH-1:0]     east_a,
  input  logic [PE_SIDE*CONTROL_WIDTH-1:0]     west_control,
  output logic [PE_SIDE*CONTROL_WIDTH-1:0]     east_control,
  input  logic [PE_SIDE*DRAIN_WIDTH-1:0]       west_drain,
  output logic [PE_SIDE*DRAIN_WIDTH-1:0]       east_drain,
  input  logic [PE_SIDE*OPERAND_WIDTH-1:0]     north_b,
  output logic [PE_SIDE*OPERAND_WIDTH-1:0]     south_b,
  input  logic [PE_SIDE*DRAIN_WIDTH-1:0]       north_drain,
  output logic [PE_SIDE*DRAIN_WIDTH-1:0]       south_drain,
  input  logic [TILES_PER_SIDE-1:0]            west_clock_enable,
  output logic [TILES_PER_SIDE-1:0]            east_clock_enable,
  input  logic                                 west_scan_enable,
  output logic                                 east_scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan chains are stitched after placement, so the inputs have no load here.
  input  logic [TILE_SCAN_CHAINS-1:0]          west_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0]          east_scan_out
);

  // CLOCK GATE
  logic gated_clock;

  mac_clock_gate root_gate (
    .clk         (clk),
    .enable      (west_clock_enable[0]),
    .test_enable (west_scan_enable),
    .gated_clock (gated_clock)
  );

  // PASS-THROUGH SIGNALS
  assign east_clock_enable = {1'b0, west_clock_enable[TILES_PER_SIDE-1:1]};
  assign east_scan_enable = west_scan_enable;
  assign east_scan_out = '0;

  // LANES BETWEEN PROCESSING ELEMENTS
  // Row r of an eastward grid and column c of a southward grid hold the tile input at
  // index 0 and the register of PE (r, c) at index c + 1 or r + 1.
  logic [OPERAND_WIDTH-1:0] a_grid [PE_SIDE][PE_SIDE+1];
  logic [CONTROL_WIDTH-1:0] control_grid [PE_SIDE][PE_SIDE+1];
  logic [DRAIN_WIDTH-1:0]   east_drain_grid [PE_SIDE][PE_SIDE+1];
  logic [OPERAND_WIDTH-1:0] b_grid [PE_SIDE+1][PE_SIDE];
  logic [DRAIN_WIDTH-1:0]   south_drain_grid [PE_SIDE+1][PE_SIDE];

  // EDGE LANES
  for (genvar lane = 0; lane < PE_SIDE; lane++) begin : g_lane
    assign a_grid[lane][0] = west_a[OPERAND_WIDTH*lane +: OPERAND_WIDTH];
    assign control_grid[lane][0] = west_control[CONTROL_WIDTH*lane +: CONTROL_WIDTH];
    assign east_drain_grid[lane][0] = west_drain[DRAIN_WIDTH*lane +: DRAIN_WIDTH];
    assign b_grid[0][lane] = north_b[OPERAND_WIDTH*lane +: OPERAND_WIDTH];
    assign south_drain_grid[0][lane] = north_drain[DRAIN_WIDTH*lane +: DRAIN_WIDTH];

    assign east_a[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = a_grid[lane][PE_SIDE];
    assign east_control[CONTROL_WIDTH*lane +: CONTROL_WIDTH] = control_grid[lane][PE_SIDE];
    assign east_drain[DRAIN_WIDTH*lane +: DRAIN_WIDTH] = east_drain_grid[lane][PE_SIDE];
    assign south_b[OPERAND_WIDTH*lane +: OPERAND_WIDTH] = b_grid[PE_SIDE][lane];
    assign south_drain[DRAIN_WIDTH*lane +: DRAIN_WIDTH] = south_drain_grid[PE_SIDE][lane];
  end

  // PROCESSING ELEMENTS
  for (genvar row = 0; row < PE_SIDE; row++) begin : g_row
    for (genvar column = 0; column < PE_SIDE; column++) begin : g_column
      logic [DRAIN_WIDTH-1:0] drain;

      mac_pe pe (
        .clk          (gated_clock),
        .west_a       (a_grid[row][column]),
        .west_control (control_grid[row][column]),
        .north_b      (b_grid[row][column]),
        .west_drain   (east_drain_grid[row][column]),
        .north_drain  (south_drain_grid[row][column]),
        .a            (a_grid[row][column+1]),
        .b            (b_grid[row+1][column]),
        .control      (control_grid[row][column+1]),
        .drain        (drain)
      );

      assign east_drain_grid[row][column+1] = drain;
      assign south_drain_grid[row+1][column] = drain;
    end
  end

endmodule
