// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 4
);

  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA_BITS = 8;
  localparam int SLACK_CYCLES = 64;
  localparam int PROGRESS_CYCLES = 250;

  // level ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_enable = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  logic [31:0] lengths [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  // Return the delay from scan_in to scan_out over the first length + 8 bits, or 0 if no delay fits.
  function automatic int measured_delay(int chain, int length);
    int bits;
    int errors;

    bits = length + EXTRA_BITS;
    for (int delay = 1; delay + bits <= seen.size(); delay++) begin
      errors = 0;
      for (int index = 0; index < bits; index++) begin
        if (seen[index + delay][chain] != sent[index][chain]) begin
          errors++;
        end
      end
      if (errors == 0) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    string path;
    int seed;
    int longest;
    int cycles;
    int passed;
    int delay;
    bit pass;
    logic [CHAINS-1:0] bits;

    // read the lengths
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "bench: no +lengths=FILE given");
    end
    foreach (lengths[chain]) begin
      lengths[chain] = '0;
    end
    $readmemh(path, lengths);
    longest = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] == 0) begin
        $fatal(1, "bench: no length for chain %0d in %s", chain, path);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = 2 * longest + EXTRA_BITS + SLACK_CYCLES;
    $display("bench: %0d chains, longest %0d, %0d shift cycles of %0.1f ns, seed %0d", CHAINS, longest, cycles,
             PERIOD_NS, seed);

    // Sample scan_out before driving the next bit, so that seen[i + length] must equal sent[i].
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4.0);
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = 1'($urandom);
      end
      scan_in = bits;
      sent.push_back(bits);
      #(PERIOD_NS / 4.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("bench: cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // compare the chains
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = measured_delay(chain, lengths[chain]);
      pass = delay == lengths[chain];
      passed += pass;
      if (delay == 0) begin
        $display("chain %0d: length %0d, no shift found, FAIL", chain, lengths[chain]);
      end else begin
        $display("chain %0d: length %0d, shifts %0d, %s", chain, lengths[chain], delay, pass ? "PASS" : "FAIL");
      end
    end
    $display("bench: %0d of %0d chains shift", passed, CHAINS);
    $finish;
  end

endmodule
