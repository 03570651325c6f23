// Shifts a pseudo-random sequence into every scan chain and checks each output against the traced table.
module scan_shift_checker #(
  parameter int CHAINS = 4
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 10.0;
  localparam int MINIMUM_SAMPLES = 32;

  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  listed [CHAINS];
  bit  sent [CHAINS][];
  logic received [CHAINS][];
  int  cycles;
  int  margin = 1024;
  int  progress = 1000;
  string table_file;

  // CLOCK
  // Both clocks of the top come from this one, in phase, at the shift period.
  initial clock = 1'b0;
  always #(PERIOD_NS / 2.0) clock = ~clock;

  // TABLE
  function automatic void read_table();
    int    handle;
    string line;
    int    chain, flops, inversions;
    string polarity;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN_SHIFT ERROR no +chains=FILE given");
      return;
    end
    $display("SCAN_SHIFT table %s", table_file);
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $display("SCAN_SHIFT ERROR cannot open %s", table_file);
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      if ($sscanf(line, "%d %d %d %s", chain, flops, inversions, polarity) != 4
          || !(polarity inside {"direct", "inverted"}) || chain < 0 || chain >= CHAINS || flops < 1) begin
        if (line[line.len() - 1] == "\n")
          line = line.substr(0, line.len() - 2);
        $display("SCAN_SHIFT ERROR unparsed table line: %s", line);
        continue;
      end
      if (listed[chain])
        $display("SCAN_SHIFT ERROR chain %0d is listed twice", chain);
      if ((inversions % 2 == 1) != (polarity == "inverted"))
        $display("SCAN_SHIFT ERROR chain %0d has %0d inversions but polarity %s", chain, inversions, polarity);
      listed[chain] = 1'b1;
      length[chain] = flops;
      inverted[chain] = polarity == "inverted";
    end
    $fclose(handle);
  endfunction

  // SEQUENCE
  // One xorshift generator a chain, each from its own seed.
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // MEASUREMENT
  // For a failing chain, the shortest delay and polarity that its output follows to the end, over at
  // least MINIMUM_SAMPLES cycles.
  function automatic string measure(int chain);
    for (int delay = 0; delay + MINIMUM_SAMPLES <= cycles; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit follows;
        follows = 1'b1;
        for (int cycle = delay; cycle < cycles && follows; cycle++)
          follows = received[chain][cycle] === logic'(sent[chain][cycle - delay] ^ flip[0]);
        if (follows)
          return $sformatf("length %0d %s", delay, flip ? "inverted" : "direct");
      end
    end
    return "no length";
  endfunction

  initial begin
    bit [31:0] state [CHAINS];
    int longest;

    scan_in = '0;
    longest = 0;
    read_table();
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("progress=%d", progress));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain])
        $display("SCAN_SHIFT ERROR chain %0d is not in the table", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + margin;
    $display("SCAN_SHIFT cycles %0d chains %0d", cycles, CHAINS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      received[chain] = new[cycles];
      state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // SHIFT
    // Each cycle samples the outputs a quarter period before the rising edge and then drives the next
    // bits, so the sample of cycle N holds what N edges have shifted.
    #(PERIOD_NS / 4.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      if (progress > 0 && cycle > 0 && cycle % progress == 0)
        $display("SCAN_SHIFT progress cycle %0d", cycle);
      #(PERIOD_NS);
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int samples;
      int mismatches;
      int unknown;
      int first_fault;
      if (!listed[chain])
        continue;
      samples = 0;
      mismatches = 0;
      unknown = 0;
      first_fault = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
        samples++;
        if ($isunknown(received[chain][cycle]))
          unknown++;
        else if (received[chain][cycle] !== expected)
          mismatches++;
        if (received[chain][cycle] !== expected && first_fault < 0)
          first_fault = cycle;
      end
      $display("SCAN_SHIFT chain %0d length %0d polarity %s samples %0d mismatches %0d unknown %0d first_fault %0d measured %s",
               chain, length[chain], inverted[chain] ? "inverted" : "direct", samples, mismatches, unknown,
               first_fault, (mismatches + unknown == 0 && samples > 0) ? "as traced" : measure(chain));
    end
    $display("SCAN_SHIFT DONE");
    $finish;
  end

endmodule
