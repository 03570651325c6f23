// Result buffer of three SRAMs with one parity bit per word in flops.
module mac_result_buffer
  import mac_pkg::*;
(
  input  logic                                    clk,
  input  logic [2:0]                              memory_enable,
  input  logic                                    memory_write,
  input  logic [5:0]                              memory_address,
  input  logic [ARRAY_SIDE*ACCUMULATOR_WIDTH-1:0] write_data,
  output logic [3*256-1:0]                        read_data,
  input  logic                                    parity_write,
  input  logic [5:0]                              parity_address,
  input  logic [2:0]                              row_parity,
  input  logic [5:0]                              output_address,
  input  logic [1:0]                              output_word,
  output logic                                    output_parity
);

  // MEMORIES
  // Word w of a row holds columns 8w to 8w + 7, and row r of half h sits at address 32h + r.
  // The capture stage hands pass-one rows over inverted, and they are stored that way.
  logic [3*256-1:0] row_words;

  // Columns past the array side, which exist for a side of 20, are stored as ones and read back as zeros.
  assign row_words = ~((3*256)'(~write_data));

  for (genvar word = 0; word < 3; word++) begin : g_memory
    mac_sram memory (
      .clk        (clk),
      .enable     (memory_enable[word]),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (row_words[256*word +: 256]),
      .read_data  (read_data[256*word +: 256])
    );
  end

  // PARITY FLOPS
  // Only rows 0 to ARRAY_SIDE - 1 of each half exist, so the addresses above them hold no flops.
  logic [2:0] parity [2][ARRAY_SIDE];

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar row = 0; row < ARRAY_SIDE; row++) begin : g_row
      always_ff @(posedge clk) begin
        if (parity_write && (parity_address == 6'(32*half + row)))
          parity[half][row] <= row_parity;
      end
    end
  end

  // PARITY READ
  logic [2:0] row_entry;

  always_comb begin
    row_entry = '0;
    for (int half = 0; half < 2; half++) begin
      for (int row = 0; row < ARRAY_SIDE; row++) begin
        if (output_address == 6'(32*half + row))
          row_entry = parity[half][row];
      end
    end
  end

  always_comb begin
    case (output_word)
      2'd0: output_parity = row_entry[0];
      2'd1: output_parity = row_entry[1];
      2'd2: output_parity = row_entry[2];
      default: output_parity = 1'b0;
    endcase
  end

endmodule
