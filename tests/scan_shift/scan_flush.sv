// ============================================================================
// scan_flush.sv  Shift clock, chain patterns and chain checks
// ============================================================================

// Expected length and inversion of chain K come as +length_K=N and
// +invert_K=0|1. Each cycle is 10 ns: the scan inputs change and the scan
// outputs are sampled 1 ns ahead of the rising edge.
module scan_flush #(
  parameter int CHAINS  = 4,
  parameter int MARGIN  = 64,
  parameter int PATTERN = 256
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PERIOD_NS = 10;

  int expected_length [CHAINS];
  int expected_invert [CHAINS];
  int fill_cycles;
  int run_cycles;

  // ---------------------------------------------------------------------------
  // One shift cycle
  // ---------------------------------------------------------------------------

  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sampled);
    #(PERIOD_NS / 2 - 1);
    sampled = scan_out;
    scan_in = value;
    #1;
    clk = 1'b1;
    #(PERIOD_NS / 2);
    clk = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Pattern of one chain
  // ---------------------------------------------------------------------------

  // A walking one, alternating bits and a pseudo-random run seeded by the
  // chain's index, then zeros until every bit has come out
  function automatic logic pattern_bit(int chain, int cycle);
    logic [15:0] state;
    if (cycle == 0) begin
      return 1'b1;
    end
    if (cycle < 16) begin
      return 1'b0;
    end
    if (cycle < 80) begin
      return cycle[0];
    end
    if (cycle >= 80 + PATTERN) begin
      return 1'b0;
    end
    state = 16'hace1 ^ 16'(chain * 40503 + 1);
    for (int step = 80; step <= cycle; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    logic [CHAINS-1:0] value;
    logic [CHAINS-1:0] sampled;
    logic [CHAINS-1:0] observed [];
    logic [CHAINS-1:0] stimulus [];
    int first_known [CHAINS];
    int longest;
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "scan_flush: +length_%0d is missing", chain);
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), expected_invert[chain])) begin
        $fatal(1, "scan_flush: +invert_%0d is missing", chain);
      end
      longest = (expected_length[chain] > longest) ? expected_length[chain] : longest;
    end
    fill_cycles = longest + MARGIN;
    run_cycles  = 80 + PATTERN + longest + MARGIN;

    clk     = 1'b0;
    scan_in = '0;
    #(PERIOD_NS);

    // Fill with zeros from the unknown start
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
    end
    for (int cycle = 0; cycle < fill_cycles; cycle++) begin
      shift('0, sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(sampled[chain])) begin
          first_known[chain] = cycle;
        end
      end
    end

    // Patterns
    observed = new[run_cycles];
    stimulus = new[run_cycles];
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        value[chain] = pattern_bit(chain, cycle);
      end
      stimulus[cycle] = value;
      shift(value, sampled);
      observed[cycle] = sampled;
    end

    // Length, inversion and every bit of each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic resting;
      int   length;
      int   mismatches;
      int   first_mismatch;
      bit   pass;

      resting = observed[0][chain];
      length  = -1;
      for (int cycle = 1; cycle < run_cycles && length < 0; cycle++) begin
        if (observed[cycle][chain] !== resting) begin
          length = cycle;
        end
      end

      mismatches     = 0;
      first_mismatch = -1;
      if (length >= 0 && !$isunknown(resting)) begin
        for (int cycle = 0; cycle < run_cycles; cycle++) begin
          logic expected;
          expected = (cycle < length) ? resting : stimulus[cycle - length][chain] ^ resting;
          if (observed[cycle][chain] !== expected) begin
            mismatches++;
            if (first_mismatch < 0) begin
              first_mismatch = cycle;
            end
          end
        end
      end

      pass = length == expected_length[chain]
          && !$isunknown(resting)
          && int'(resting) == expected_invert[chain]
          && mismatches == 0;
      if (!pass) begin
        failures++;
      end
      $display("chain %2d  length %6d expected %6d  inverted %b expected %0d  first known %6d  mismatches %0d%s  %s",
               chain, length, expected_length[chain], resting, expected_invert[chain],
               first_known[chain], mismatches,
               (first_mismatch >= 0) ? $sformatf(" from cycle %0d", first_mismatch) : "",
               pass ? "pass" : "FAIL");
    end

    $display("%0d chains, %0d fill and %0d pattern cycles of %0d ns", CHAINS, fill_cycles, run_cycles, PERIOD_NS);
    if (failures > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
