// ==============================================================================
//  scan_flush_tb.sv  pseudo-random flush through every scan chain
// ==============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // Chain lengths and inversions from the trace of the netlist
  `include "scan_flush_chains.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam int  MARGIN      = 32;
  localparam int  REPORTED    = 10;

  logic                        scan_clk;
  logic                        scan_en;
  logic                        scan_mode;
  logic [CHAINS-1:0]           scan_in;
  logic [CHAINS-1:0]           scan_out;
  logic [FUNCTIONAL_WIDTH-1:0] functional_inputs;

  bit   sent [CHAINS][$];
  int   checked [CHAINS];
  int   wrong [CHAINS];
  int   longest;
  int   cycles;
  int   failures;
  logic [31:0] pattern [CHAINS];

  `include "scan_flush_dut.svh"

  // ----------------------------------------------------------------------------
  //  Pattern
  // ----------------------------------------------------------------------------

  // One 32-bit Galois LFSR a chain, each from its own seed
  function automatic logic [31:0] advance(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
  endfunction

  // ----------------------------------------------------------------------------
  //  Shift
  // ----------------------------------------------------------------------------

  initial begin
    scan_clk          = 1'b0;
    scan_en           = 1'b1;
    scan_mode         = 1'b1;
    scan_in           = '0;
    functional_inputs = '0;
    failures          = 0;
    longest           = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
      pattern[chain] = 32'h1234_5679 * (chain + 1);
      checked[chain] = 0;
      wrong[chain]   = 0;
    end
    cycles = 2 * longest + MARGIN;
    #(4 * HALF_PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = advance(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(pattern[chain][0]);
      end
      // Functional inputs change every cycle, since shift must not depend on them
      for (int bit_index = 0; bit_index < FUNCTIONAL_WIDTH; bit_index++) begin
        functional_inputs[bit_index] = $urandom_range(1, 0);
      end
      #HALF_PERIOD;
      scan_clk = 1'b1;
      #HALF_PERIOD;
      scan_clk = 1'b0;
      #(HALF_PERIOD / 2);

      // After this edge the last flop of a chain holds the bit sent its length
      // minus one cycles before, inverted once for every inversion on the way.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int  sent_cycle;
        bit  expected;
        sent_cycle = cycle - CHAIN_LENGTH[chain] + 1;
        if (sent_cycle < 0) begin
          continue;
        end
        expected = sent[chain][sent_cycle] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= REPORTED) begin
            $display("scan_flush: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          end
        end
      end
      #(HALF_PERIOD / 2);
    end

    // --------------------------------------------------------------------------
    //  Verdict
    // --------------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d length %0d: %0d bits checked, %0d wrong", chain,
               CHAIN_LENGTH[chain], checked[chain], wrong[chain]);
      if (wrong[chain] > 0 || checked[chain] < CHAIN_LENGTH[chain] + MARGIN) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $error("scan_flush: FAIL %0d of %0d chains shifted wrong bits", failures, CHAINS);
    end else begin
      $display("scan_flush: PASS %0d chains shifted %0d cycles without a wrong bit", CHAINS, cycles);
    end
    $finish;
  end

endmodule
