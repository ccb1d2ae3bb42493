// Scan shift testbench

module scan_shift_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int CHAINS = 4;

  localparam int PERIOD_PS   = 10000;
  localparam int SAMPLE_PS   = 7500;
  localparam int MAX_CYCLES  = 16384;
  localparam int CODE_START  = 8;
  localparam int CODE_BITS   = 16;
  localparam int FLIP        = 64;
  localparam int TAIL_CYCLES = 128;
  localparam int REPORT_STEP = 500;

  logic              clock = 1'b0;
  logic              reset = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int                chain_length [CHAINS];
  bit                chain_inverted [CHAINS];
  logic [8*32-1:0]   chain_label [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  int                cycles;
  int                failed_chains = 0;
  int                total_flops = 0;

  scan_shift_dut u_dut (
    .clock     (clock),
    .reset     (reset),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Code that marks a chain's pattern, with a one at each end
  function automatic logic [CODE_BITS-1:0] chain_code(input int chain);
    logic [7:0] number;
    number = chain;
    return {4'b1101, number, 4'b1001};
  endfunction

  // Bit for a chain in a cycle. The background is zero and then one, so that every flop holds
  // both values, and the chain's code passes once over each background. Only a few flops
  // toggle in a cycle, which keeps the gate-level simulation fast.
  function automatic logic stream_bit(input int chain, input int cycle);
    logic [CODE_BITS-1:0] code;
    code = chain_code(chain);
    if (cycle >= CODE_START && cycle < CODE_START + CODE_BITS) begin
      return code[CODE_BITS - 1 - (cycle - CODE_START)];
    end
    if (cycle >= FLIP + CODE_START && cycle < FLIP + CODE_START + CODE_BITS) begin
      return ~code[CODE_BITS - 1 - (cycle - FLIP - CODE_START)];
    end
    return cycle >= FLIP;
  endfunction

  // Find the first cycle at which a chain's output shows a code, else -1
  function automatic int find_code(input int chain, input logic [CODE_BITS-1:0] code);
    bit found;
    for (int cycle = 0; cycle + CODE_BITS <= cycles; cycle++) begin
      found = 1'b1;
      for (int i = 0; i < CODE_BITS && found; i++) begin
        if (received[cycle + i][chain] !== code[CODE_BITS - 1 - i]) begin
          found = 1'b0;
        end
      end
      if (found) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  // Describe what a failing chain's output follows, trying its own pattern first. The earlier
  // of the two polarities counts, since the second pass of a code is inverted.
  task automatic diagnose(input int chain);
    int source;
    int plain;
    int inverse;
    for (int step = 0; step < CHAINS; step++) begin
      source = (chain + step) % CHAINS;
      plain = find_code(chain, chain_code(source));
      inverse = find_code(chain, ~chain_code(source));
      if (plain >= 0 && (inverse < 0 || plain < inverse)) begin
        $display("scan_shift_tb:   output carries the pattern of chain %0d after %0d flops, not inverted",
                 source, plain - CODE_START + 1);
        return;
      end
      if (inverse >= 0) begin
        $display("scan_shift_tb:   output carries the pattern of chain %0d after %0d flops, inverted",
                 source, inverse - CODE_START + 1);
        return;
      end
    end
    $display("scan_shift_tb:   output carries no chain's pattern");
  endtask

  // Read the chain table: index, length, inversion and label on each line
  task automatic read_chains;
    string path;
    int file;
    int index;
    int count;
    int longest;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift_tb: error, no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift_tb: error, cannot open %0s", path);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d %d %s\n", index, chain_length[chain], chain_inverted[chain],
                      chain_label[chain]);
      if (count != 4 || index != chain || chain_length[chain] < 1) begin
        $display("scan_shift_tb: error, line %0d of %0s is not chain %0d", chain + 1, path, chain);
        $finish;
      end
      total_flops += chain_length[chain];
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    $fclose(file);
    cycles = longest + TAIL_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: error, %0d cycles exceed the limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end
  endtask

  // Compare one chain's output with its input, delayed by its length
  task automatic check_chain(input int chain);
    int length;
    int compared;
    int mismatches;
    int unknowns;
    int first;
    logic expected;
    logic actual;
    logic first_expected;
    logic first_actual;
    length = chain_length[chain];
    compared = 0;
    mismatches = 0;
    unknowns = 0;
    first = -1;
    for (int cycle = length - 1; cycle < cycles; cycle++) begin
      expected = sent[cycle - length + 1][chain] ^ chain_inverted[chain];
      actual = received[cycle][chain];
      compared++;
      if (actual !== expected) begin
        if ($isunknown(actual)) begin
          unknowns++;
        end else begin
          mismatches++;
        end
        if (first < 0) begin
          first = cycle;
          first_expected = expected;
          first_actual = actual;
        end
      end
    end
    if (first < 0) begin
      $display("scan_shift_tb: chain %0d (%0s) %0d flops, %0s, %0d bits compared, pass", chain,
               chain_label[chain], length, chain_inverted[chain] ? "inverted" : "not inverted",
               compared);
    end else begin
      failed_chains++;
      $display("scan_shift_tb: chain %0d (%0s) %0d flops, %0s, %0d bits compared, FAIL with %0d mismatches and %0d unknown bits, first after cycle %0d (expected %b, got %b)",
               chain, chain_label[chain], length, chain_inverted[chain] ? "inverted" : "not inverted",
               compared, mismatches, unknowns, first, first_expected, first_actual);
      diagnose(chain);
    end
  endtask

  initial begin
    read_chains();

    // Enter shift mode with the resets released
    scan_en = 1'b1;
    test_mode = 1'b1;
    reset = 1'b0;
    $display("scan_shift_tb: shift mode, %0d chains, %0d flops, %0d cycles of %0d ps", CHAINS,
             total_flops, cycles, PERIOD_PS);
    $fflush;

    // Drive each bit with the clock low and sample scan_out before the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = stream_bit(chain, cycle);
      end
      clock = 1'b0;
      scan_in = sent[cycle];
      #(PERIOD_PS / 2);
      clock = 1'b1;
      #(SAMPLE_PS - PERIOD_PS / 2);
      received[cycle] = scan_out;
      #(PERIOD_PS - SAMPLE_PS);
      if ((cycle + 1) % REPORT_STEP == 0) begin
        $display("scan_shift_tb: shifted %0d of %0d cycles", cycle + 1, cycles);
        $fflush;
      end
    end

    // Check every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failed_chains == 0) begin
      $display("scan_shift_tb: result pass, %0d chains", CHAINS);
    end else begin
      $display("scan_shift_tb: result fail, %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
