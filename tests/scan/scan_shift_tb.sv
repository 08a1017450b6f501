// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain table of the netlist, written by the chain trace
  `include "chains.svh"

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int CYCLES = MAX_LENGTH + PATTERN_BITS;

  logic clk = 1'b0;
  logic regclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every other input of the netlist floats: with scan_en at 1 no flop reads it.
  `SCAN_DUT dut (
    .clk      (clk),
`ifdef SCAN_REGCLK
    .regclk   (regclk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks shift in phase at 100 MHz
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) regclk = ~regclk;

  bit pattern [CHAINS][CYCLES];
  int first_known [CHAINS];
  int intact [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];

  initial begin
    int unsigned seed;
    int failed_chains;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      for (int m = 0; m < CYCLES; m++) pattern[k][m] = $urandom_range(1, 0);
      // Open each pattern with both steps and a run of each value
      for (int m = 0; m < 8; m++) pattern[k][m] = (8'b0011_1010 >> m) & 1'b1;
      first_known[k] = -1;
    end
    $display("scan_shift: %0d chains, %0d shift cycles, %0d pattern bits or more a chain", CHAINS, CYCLES,
             PATTERN_BITS);

    // Cycle m samples the outputs shortly after the falling edge before rising edge m,
    // once the lockup latches have passed the last flops, then sets the inputs for edge m.
    for (int m = 0; m < CYCLES; m++) begin
      for (int k = 0; k < CHAINS; k++) begin
        logic out;
        int index;
        out = scan_out[k];
        index = m - LENGTH[k];
        if (first_known[k] < 0 && !$isunknown(out)) first_known[k] = m;
        if (index >= 0) begin
          checked[k]++;
          if (out === (pattern[k][index] ^ INVERT[k])) begin
            intact[k]++;
          end else if (errors[k]++ < 4) begin
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)", k, m, out,
                     pattern[k][index] ^ INVERT[k], index);
          end
        end
        scan_in[k] = pattern[k][m];
      end
      @(posedge clk);
      @(negedge clk);
      #(HALF_PERIOD_NS / 2.5);
      if (m % 500 == 499) $display("scan_shift: %0d of %0d cycles", m + 1, CYCLES);
    end

    // One line a chain, then the verdict
    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      bit good;
      good = first_known[k] == LENGTH[k] && intact[k] == checked[k] && checked[k] >= PATTERN_BITS;
      $display("scan_shift: chain %0d: length %0d, %s, first known bit at cycle %0d, %0d of %0d bits intact: %s",
               k, LENGTH[k], INVERT[k] ? "inverting" : "true", first_known[k], intact[k], checked[k],
               good ? "pass" : "FAIL");
      if (!good) failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
