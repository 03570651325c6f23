// The result output's read sequence driving the parity select of the result buffer.
module parity_path
  import mac_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             output_reset_n,
  input  logic [1:0]       half_full,
  input  logic             output_grant,
  input  logic             output_arm,
  input  logic [7:0]       output_bit,
  input  logic             inject_generation,
  input  logic             res_ready,
  input  logic [2:0]       memory_enable,
  input  logic             memory_write,
  input  logic [5:0]       memory_address,
  input  logic [ARRAY_SIDE*ACCUMULATOR_WIDTH-1:0] write_data,
  input  logic             parity_write,
  input  logic [5:0]       parity_address,
  input  logic [2:0]       row_parity,
  output logic [1:0]       output_word,
  output logic             output_parity
);

  logic [5:0]       output_address;
  logic [3*256-1:0] read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  mac_result_output u_result_output (
    .clk             (clk),
    .core_reset      (core_reset),
    .output_reset_n  (output_reset_n),
    .half_full       (half_full),
    .half_done       (),
    .output_request  (),
    .output_address  (output_address),
    .output_word     (output_word),
    .output_grant    (output_grant),
    .read_data       (read_data),
    .output_parity   (output_parity),
    .output_arm      (output_arm),
    .output_bit                 (output_bit),
    .inject_generation          (inject_generation),
    .output_injected            (),
    .output_injected_generation (),
    .parity_fault    (),
    .sending         (),
    .res_valid       (),
    .res_data        (),
    .res_first       (),
    .res_last        (),
    .res_ready       (res_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  mac_result_buffer u_result_buffer (
    .clk            (clk),
    .memory_enable  (memory_enable),
    .memory_write   (memory_write),
    .memory_address (memory_address),
    .write_data     (write_data),
    .read_data      (read_data),
    .parity_write   (parity_write),
    .parity_address (parity_address),
    .row_parity     (row_parity),
    .output_address (output_address),
    .output_word    (output_word),
    .output_parity  (output_parity)
  );

endmodule
