// Result stream output with its buffer and parity check.
module mac_result_output
  import mac_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             output_reset_n,
  input  logic [1:0]       half_full,
  output logic [1:0]       half_done,
  output logic             output_request,
  output logic [5:0]       output_address,
  output logic [1:0]       output_word,
  input  logic             output_grant,
  input  logic [3*256-1:0] read_data,
  input  logic             output_parity,
  input  logic             output_arm,
  input  logic [7:0]       output_bit,
  input  logic             inject_generation,
  output logic             output_injected,
  output logic             output_injected_generation,
  output logic             parity_fault,
  output logic             sending,
  output logic             res_valid,
  output logic [255:0]     res_data,
  output logic             res_first,
  output logic             res_last,
  input  logic             res_ready
);

  localparam int WORDS = (ARRAY_SIDE + 7) / 8;
  localparam logic [4:0] LAST_ROW = 5'(ARRAY_SIDE - 1);
  localparam logic [1:0] LAST_WORD = 2'(WORDS - 1);
  localparam int BEAT_WIDTH = 256 + 3;      // data, parity, first, last

  // READ SEQUENCE
  // Beat b of a tile is word b mod 3 of row b / 3. A half is handed back once its last word has been read.
  logic       send_half;
  logic [4:0] send_row;
  logic [1:0] send_word;
  logic [1:0] outstanding;                  // beats read and not yet taken by the sink
  logic       beat_first;
  logic       beat_last;
  logic       handover;

  assign beat_first = (send_row == '0) && (send_word == '0);
  assign beat_last = (send_row == LAST_ROW) && (send_word == LAST_WORD);

  // Three beats can be outstanding (in flight, in the buffer, in the output register), so
  // reads run at one a cycle without looking at res_ready in the cycle they are issued.
  assign output_request = half_full[send_half] && (outstanding != 2'd3);
  assign output_address = {send_half, send_row};
  assign output_word = send_word;
  assign half_done = (output_grant && beat_last) ? (2'b01 << send_half) : 2'b00;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      send_half <= 1'b0;
      send_row <= '0;
      send_word <= '0;
    end else if (output_grant) begin
      if (send_word == LAST_WORD) begin
        send_word <= '0;
        if (send_row == LAST_ROW) begin
          send_row <= '0;
          send_half <= !send_half;
        end else begin
          send_row <= send_row + 1'b1;
        end
      end else begin
        send_word <= send_word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      outstanding <= '0;
    else
      outstanding <= outstanding + 2'(output_grant) - 2'(handover);
  end

  // READ IN FLIGHT
  logic                  reading;
  logic [2:0]            reading_select;
  logic                  reading_parity;
  logic                  reading_first;
  logic                  reading_last;
  logic [BEAT_WIDTH-1:0] arriving;

  always_ff @(posedge clk) begin
    if (core_reset)
      reading <= 1'b0;
    else
      reading <= output_grant;
  end

  // These follow the request every cycle, so the late grant does not gate them. When a read
  // was granted they describe it, because the read sequence moves on only after a grant.
  always_ff @(posedge clk) begin
    reading_select <= 3'(1) << send_word;
    reading_parity <= output_parity;
    reading_first <= beat_first;
    reading_last <= beat_last;
  end

  always_comb begin
    arriving = {reading_last, reading_first, reading_parity, 256'(0)};
    for (int word = 0; word < 3; word++) begin
      if (reading_select[word])
        arriving[255:0] = arriving[255:0] | read_data[256*word +: 256];
    end
  end

  // BUFFER
  // Every arriving beat is written at the write pointer, which moves on only if the beat
  // could not go straight to the output register. This keeps res_ready off the entries' enables.
  logic [BEAT_WIDTH-1:0] entry [2];
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            buffered;
  logic                  output_valid;
  logic                  advance;
  logic                  from_buffer;
  logic                  load;
  logic                  push;
  logic                  pop;

  assign handover = output_valid && res_ready;
  assign advance = !output_valid || handover;
  assign from_buffer = buffered != '0;
  assign load = advance && (from_buffer || reading);
  assign pop = advance && from_buffer;
  assign push = reading && !(advance && !from_buffer);

  always_ff @(posedge clk) begin
    if (reading)
      entry[write_pointer] <= arriving;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      buffered <= '0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      buffered <= buffered + 2'(push) - 2'(pop);
    end
  end

  // OUTPUT INJECTION
  // The arm bit seen here lags the register file by a cycle, and the register file clears it a
  // cycle after output_injected, so for two cycles after an injection the arm seen here is the
  // one just used, unless it comes from a later INJECT write.
  logic       inject_armed;
  logic       armed_generation;
  logic [7:0] inject_bit;
  logic       injected_before;
  logic       inject_ready;
  logic       inject;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject_armed <= 1'b0;
      armed_generation <= 1'b0;
      inject_bit <= '0;
      output_injected <= 1'b0;
      output_injected_generation <= 1'b0;
      injected_before <= 1'b0;
    end else begin
      inject_armed <= output_arm;
      armed_generation <= inject_generation;
      inject_bit <= output_bit;
      output_injected <= inject;
      if (inject)
        output_injected_generation <= armed_generation;
      injected_before <= output_injected;
    end
  end

  assign inject_ready = inject_armed
                     && (!(output_injected || injected_before) || armed_generation != output_injected_generation);
  assign inject = load && inject_ready;

  // OUTPUT REGISTER
  // The buffer holds rows inverted, so the output register keeps them inverted too and
  // res_data comes straight from the flops' inverting outputs.
  logic [BEAT_WIDTH-1:0] next_beat;
  logic [255:0]          flip;
  logic [255:0]          inverted_data;
  logic                  beat_parity;
  logic                  entered;

  assign next_beat = from_buffer ? entry[read_pointer] : arriving;
  // The flip is formed without load, so that res_ready reaches the output register's enable alone
  // and not its 256 data inputs. The register only takes it when load is high.
  assign flip = inject_ready ? (256'(1) << inject_bit) : '0;

  always_ff @(posedge clk) begin
    if (load) begin
      inverted_data <= next_beat[255:0] ^ flip;
      beat_parity <= next_beat[256];
    end
  end

  // The tile markers are control outputs, so they are reset even while res_valid is low.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      res_first <= 1'b0;
      res_last <= 1'b0;
    end else if (load) begin
      res_first <= next_beat[257];
      res_last <= next_beat[258];
    end
  end

  assign res_data = ~inverted_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      output_valid <= 1'b0;
      entered <= 1'b0;
    end else begin
      output_valid <= load || (output_valid && !handover);
      entered <= load;
    end
  end

  // The handshake output drops as soon as rst_n falls, and the registers behind it take the reset
  // a cycle or two later, at a clock edge. A handover counted here in between is one that the sink
  // did not see, which does not matter, since the reset then empties the buffer and the output register.
  assign res_valid = output_valid && output_reset_n;

  // PARITY CHECK
  always_ff @(posedge clk) begin
    if (core_reset)
      parity_fault <= 1'b0;
    else
      parity_fault <= entered && ((^res_data) != beat_parity);
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (core_reset)
      sending <= 1'b0;
    else
      sending <= (half_full != '0) || (outstanding != '0);
  end

endmodule
