// Shifts a pattern through every scan chain and measures each chain from what comes back.
module scan_flush_check #(
  parameter int CHAINS = 48,
  parameter int LIMIT = 350,        // most flops in one chain
  parameter int MAX_CYCLES = 1024
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // A length counts only when at least this many bits after it match
  localparam int WINDOW = 32;

  logic stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];
  int expected [CHAINS];
  int cycles;
  int scan_flops;
  string lengths_file;

  // SCAN SHIFT CLOCK, 100 MHz
  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // PATTERN
  // Each chain gets its own sequence from a 32-bit LFSR, so that swapped or merged chains show.
  function automatic void make_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;
      lfsr = 32'hace1_2461 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stimulus[chain][cycle] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endfunction

  // The bit shifted in at cycle t is seen at cycle t + length, inverted when the length is odd,
  // because every scan flop drives the next one from its inverting output.
  function automatic bit returns_pattern(int chain, int length, bit inverted);
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (response[chain][cycle] !== (stimulus[chain][cycle - length] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int measure(int chain, bit wrong_parity);
    for (int length = 1; length <= cycles - WINDOW; length++) begin
      if (returns_pattern(chain, length, length[0] ^ wrong_parity)) begin
        return length;
      end
    end
    return -1;
  endfunction

  initial begin
    int failures;
    int shortest;
    int longest;
    int chained;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths file");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = -1;
    end
    $readmemh(lengths_file, expected);
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "no +scan_flops count");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2 * LIMIT + WINDOW;
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d shift cycles are more than the testbench holds (%0d)", cycles, MAX_CYCLES);
    end
    make_pattern();

    // SHIFT
    // The response is read before each rising edge, and the next bit is applied after it.
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // CHAIN LENGTHS
    failures = 0;
    shortest = MAX_CYCLES;
    longest = 0;
    $display("chain length expected result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      string verdict;
      length = measure(chain, 1'b0);
      verdict = "PASS";
      if (length < 0) begin
        int inverted_length;
        inverted_length = measure(chain, 1'b1);
        if (inverted_length > 0) begin
          verdict = $sformatf("FAIL inverted against the parity of %0d flops", inverted_length);
        end else begin
          verdict = $sformatf("FAIL nothing comes back within %0d cycles", cycles);
        end
      end else if (length > LIMIT) begin
        verdict = $sformatf("FAIL over the limit of %0d", LIMIT);
      end else if (length != expected[chain]) begin
        verdict = "FAIL wrong length";
      end
      if (expected[chain] > LIMIT && verdict == "PASS") begin
        verdict = $sformatf("FAIL stitched with more than %0d", LIMIT);
      end
      if (length > 0) begin
        shortest = length < shortest ? length : shortest;
        longest = length > longest ? length : longest;
      end
      $display("%0d %0d %0d %s", chain, length, expected[chain], verdict);
      if (verdict != "PASS") begin
        failures++;
      end
    end

    // Every scan flop of the netlist must lie on a chain
    chained = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chained += expected[chain] > 0 ? expected[chain] : 0;
    end
    if (chained != scan_flops) begin
      $display("FAIL %0d scan flops in the netlist, %0d on chains", scan_flops, chained);
      failures++;
    end

    $display("SUMMARY chains %0d shortest %0d longest %0d scan flops %0d on chains %0d failing %0d",
      CHAINS, shortest, longest, scan_flops, chained, failures);
    if (failures != 0) begin
      $error("SCAN FLUSH FAIL: %0d failures over %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
