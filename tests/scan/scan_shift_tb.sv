`timescale 1ns/1ps

`ifndef DUT
`define DUT medlar_dedx
`endif

module scan_shift_tb;

  `include "scan_chains.svh"      // CHAIN_LENGTH, CHAIN_INVERTED of the netlist under test

  localparam int CHAINS = 16;
  localparam int MARGIN = 32;
  localparam real PERIOD_NS = 40.0;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         smp_ready;
  wire         seed_ready;
  wire         res_valid;
  wire  [31:0] res_data;

  `DUT dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .smp_valid  (1'b0),
    .smp_data   (32'd0),
    .smp_ready  (smp_ready),
    .seed_valid (1'b0),
    .seed_data  (48'd0),
    .seed_ready (seed_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b0),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) link_clk = ~link_clk;

  // Bit k of the pattern of one chain, from a xorshift generator seeded by
  // the chain number, so that no two chains and no two offsets look alike.
  function automatic bit pattern_bit(int chain, int k);
    logic [31:0] state = 32'h9e3779b9 ^ (chain * 32'h01000193);
    for (int step = 0; step <= k; step++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state[0];
  endfunction

  bit pattern [CHAINS][];
  int arrived [CHAINS];
  int wrong [CHAINS];
  int cycles;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[CHAIN_LENGTH[chain] + MARGIN];
      for (int k = 0; k < CHAIN_LENGTH[chain] + MARGIN; k++) pattern[chain][k] = pattern_bit(chain, k);
      cycles = CHAIN_LENGTH[chain] * 2 + MARGIN > cycles ? CHAIN_LENGTH[chain] * 2 + MARGIN : cycles;
    end

    // RESET
    // scan_mode passes both resets straight to the flops.
    #(PERIOD_NS * 1.5);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    // SHIFT
    // The bit driven before edge k leaves scan_out after edge k + length - 1.
    @(negedge core_clk);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int k = 0; k < cycles; k++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = k - CHAIN_LENGTH[chain] + 1;
        if (index >= 0 && index < CHAIN_LENGTH[chain] + MARGIN) begin
          if (scan_out[chain] === (pattern[chain][index] ^ CHAIN_INVERTED[chain])) arrived[chain]++;
          else wrong[chain]++;
        end
        scan_in[chain] = k + 1 < CHAIN_LENGTH[chain] + MARGIN ? pattern[chain][k + 1] : 1'b0;
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %0d of %0d bits arrived", chain, CHAIN_LENGTH[chain],
               arrived[chain], CHAIN_LENGTH[chain] + MARGIN);
      if (CHAIN_LENGTH[chain] == 0 || wrong[chain] != 0)
        $error("scan chain %0d: %0d bits wrong", chain, wrong[chain]);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
