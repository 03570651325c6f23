// Operand skid buffers that pair the A and B beats and swap them into the west and north words.
module mac_operand_input
  import mac_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_reset,

  // A STREAM
  input  logic                                a_valid,
  input  logic [ARRAY_SIDE*OPERAND_WIDTH-1:0] a_data,
  input  logic                                a_ready,
  input  logic                                a_first,
  input  logic                                a_last,
  input  logic                                a_pass,
  output logic                                a_space,

  // B STREAM
  input  logic                                b_valid,
  input  logic [ARRAY_SIDE*OPERAND_WIDTH-1:0] b_data,
  input  logic                                b_ready,
  output logic                                b_space,

  // PAIRED BEAT
  output logic                                pair,
  output logic [ARRAY_SIDE*OPERAND_WIDTH-1:0] west_word,
  output logic [ARRAY_SIDE*OPERAND_WIDTH-1:0] north_word,
  output logic [CONTROL_WIDTH-1:0]            control
);

  localparam int WORD_WIDTH = ARRAY_SIDE * OPERAND_WIDTH;

  // A SKID BUFFER
  logic                  a_push;
  logic [1:0]            a_count;
  logic                  a_write_pointer;
  logic                  a_read_pointer;
  logic [WORD_WIDTH-1:0] a_entry [2];
  logic                  a_first_tag [2];
  logic                  a_last_tag [2];
  logic                  a_pass_tag [2];

  assign a_push = a_valid & a_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      a_count <= '0;
      a_write_pointer <= 1'b0;
      a_read_pointer <= 1'b0;
    end else begin
      a_count <= a_count + {1'b0, a_push} - {1'b0, pair};
      if (a_push)
        a_write_pointer <= ~a_write_pointer;
      if (pair)
        a_read_pointer <= ~a_read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (a_push) begin
      a_entry[a_write_pointer] <= a_data;
      a_first_tag[a_write_pointer] <= a_first;
      a_last_tag[a_write_pointer] <= a_last;
      a_pass_tag[a_write_pointer] <= a_pass;
    end
  end

  // B SKID BUFFER
  logic                  b_push;
  logic [1:0]            b_count;
  logic                  b_write_pointer;
  logic                  b_read_pointer;
  logic [WORD_WIDTH-1:0] b_entry [2];

  assign b_push = b_valid & b_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      b_count <= '0;
      b_write_pointer <= 1'b0;
      b_read_pointer <= 1'b0;
    end else begin
      b_count <= b_count + {1'b0, b_push} - {1'b0, pair};
      if (b_push)
        b_write_pointer <= ~b_write_pointer;
      if (pair)
        b_read_pointer <= ~b_read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (b_push)
      b_entry[b_write_pointer] <= b_data;
  end

  // SPACE AFTER THIS CYCLE
  // The readies are registered, so they are computed from the occupancy that the next cycle will see.
  assign a_space = (a_count == 2'd0) | (a_count == 2'd1 & ~(a_push & ~pair)) | (a_count == 2'd2 & pair);
  assign b_space = (b_count == 2'd0) | (b_count == 2'd1 & ~(b_push & ~pair)) | (b_count == 2'd2 & pair);

  // PAIRING
  // The head entries always hold the same beat of both streams, and the A entry carries its tags.
  logic [WORD_WIDTH-1:0] a_head;
  logic [WORD_WIDTH-1:0] b_head;
  logic [WORD_WIDTH-1:0] b_rotated;
  logic                  head_pass;

  assign pair = (a_count != 2'd0) & (b_count != 2'd0);
  assign a_head = a_entry[a_read_pointer];
  assign b_head = b_entry[b_read_pointer];
  assign head_pass = a_pass_tag[a_read_pointer];

  // West lane i takes B lane (i + 1) mod ARRAY_SIDE in pass two.
  assign b_rotated = {b_head[OPERAND_WIDTH-1:0], b_head[WORD_WIDTH-1:OPERAND_WIDTH]};

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (pair) begin
      west_word <= head_pass ? b_rotated : a_head;
      north_word <= head_pass ? a_head : b_head;
      control[CONTROL_FIRST] <= a_first_tag[a_read_pointer];
      control[CONTROL_LAST] <= a_last_tag[a_read_pointer];
      control[CONTROL_PASS] <= head_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      control[CONTROL_VALID] <= 1'b0;
    else
      control[CONTROL_VALID] <= pair;
  end

endmodule
