// Sizes and field positions shared by the MAC tile, the engine and their testbenches.
package mac_pkg;

  // ARRAY GEOMETRY
  localparam int PE_SIDE = 6;               // 5 or 6
  localparam int TILES_PER_SIDE = 4;
  // The array side is read by the engine and its testbench, never inside a tile.
  /* verilator lint_off UNUSEDPARAM */
  localparam int ARRAY_SIDE = TILES_PER_SIDE * PE_SIDE;
  /* verilator lint_on UNUSEDPARAM */
  localparam int TILE_SCAN_CHAINS = 4;

  // DATA WIDTHS
  localparam int OPERAND_WIDTH = 8;
  localparam int PRODUCT_WIDTH = 2 * OPERAND_WIDTH;
  localparam int ACCUMULATOR_WIDTH = 32;

  // CONTROL WORD
  localparam int CONTROL_VALID = 0;
  localparam int CONTROL_FIRST = 1;
  localparam int CONTROL_LAST = 2;
  localparam int CONTROL_PASS = 3;          // 0 pass one, 1 pass two
  localparam int CONTROL_WIDTH = 4;

  // DRAIN SLOT
  localparam int DRAIN_DATA = 0;            // lowest bit of the result
  localparam int DRAIN_PRESENT = 32;
  localparam int DRAIN_DIRECTION = 33;      // 0 southbound, 1 eastbound
  localparam int DRAIN_OCCUPIED = 34;
  localparam int DRAIN_WIDTH = 35;

endpackage
