`timescale 1ns / 1ps

// Scan shift through every chain of a level's netlist, four-state. The bench
// drives a pseudo-random word into the chains and prints what goes in and
// what comes out each shift cycle; scripts/scan_shift.py judges the lengths.
// SCAN_SHIFT_TOP selects the top, whose shift clock is scan_clk; the
// partition shifts on its lane_clk pin, which the top drives from scan_clk.
module scan_shift_tb;
  localparam int CHAINS = `SCAN_SHIFT_CHAINS;
  localparam int CYCLES = `SCAN_SHIFT_CYCLES;
  localparam realtime HALF = 5.0;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_SHIFT_TOP
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic lane_clk = 1'b0;

  coronado_lra dut (
    .scan_clk(shift_clk),
    .lane_clk(lane_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  lra_channel dut (
    .lane_clk(shift_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // one 32-bit Galois LFSR a chain, each from its own seed
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    $display("SCAN START chains %0d cycles %0d", CHAINS, CYCLES);

    // Inputs change and outputs are read half a period away from the
    // rising edge, so the zero-delay cells need no hold margin.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      #HALF shift_clk = 1'b1;
      #HALF shift_clk = 1'b0;
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN DONE %0d", CYCLES);
    $finish;
  end
endmodule
