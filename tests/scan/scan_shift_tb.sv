// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  // chain table and the design's ports, from the chain trace
  `include "scan_chains.svh"

  localparam int MARGIN = 256;
  localparam int CYCLES = MAX_LENGTH + MARGIN;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;

  `include "scan_dut.svh"

  bit         sent [CHAINS][CYCLES];
  bit         seen [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];
  int         failed_chains;
  int         errors;
  int         found;

  always #5 shift_clk = ~shift_clk;

  // Return the cycles after which a chain's output matches its input, or -1.
  function automatic int observed_length(int chain);
    for (int delay = 1; delay < CYCLES - 64; delay++) begin
      bit same = 1'b1;
      for (int cycle = delay - 1; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - delay + 1] ^ INVERTS[chain])) begin
          same = 1'b0;
          break;
        end
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    $display("scan shift: %s, %0d chains, %0d shift cycles", DESIGN, CHAINS, CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5679 + 32'(chain) * 32'h9E37_79B9;
    end

    // shift a pseudo-random pattern into every chain at once
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        chain_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
      end
      @(posedge shift_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = chain_out[chain];
      end
      if (cycle % 1000 == 999) begin
        $display("scan shift: %0d cycles shifted", cycle + 1);
      end
    end

    // compare each chain's output with its input, delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int cycle = LENGTHS[chain] - 1; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - LENGTHS[chain] + 1] ^ INVERTS[chain])) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: length %0d, %0s, passed", chain, LENGTHS[chain],
                 INVERTS[chain] ? "inverted" : "not inverted");
      end else begin
        found = observed_length(chain);
        failed_chains++;
        if (found < 0) begin
          $display("chain %0d: length %0d, failed: %0d of %0d bits wrong, and no shift matches",
                   chain, LENGTHS[chain], errors, CYCLES - LENGTHS[chain] + 1);
        end else begin
          $display("chain %0d: length %0d, failed: the pattern came out after %0d cycles",
                   chain, LENGTHS[chain], found);
        end
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
