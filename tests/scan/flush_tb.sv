`timescale 1ns/1ps

module flush_tb;

  `include "flush_chains.svh"

  localparam int REPORT_LIMIT = 5;

  // shift clocks at 200 MHz, copies 1 to 3 at 1.25, 2.5 and 3.75 ns
  logic clk = 1'b0;
  logic scan_clk1 = 1'b0;
  logic scan_clk2 = 1'b0;
  logic scan_clk3 = 1'b0;

  initial
    forever begin
      clk = 1'b1;
      #2.5;
      clk = 1'b0;
      #2.5;
    end

  initial begin
    #1.25;
    forever begin
      scan_clk1 = 1'b1;
      #2.5;
      scan_clk1 = 1'b0;
      #2.5;
    end
  end

  initial begin
    #2.5;
    forever begin
      scan_clk2 = 1'b1;
      #2.5;
      scan_clk2 = 1'b0;
      #2.5;
    end
  end

  initial begin
    #3.75;
    forever begin
      scan_clk3 = 1'b1;
      #2.5;
      scan_clk3 = 1'b0;
      #2.5;
    end
  end

  logic [SCAN_WIDTH - 1:0] scan_in;
  wire  [SCAN_WIDTH - 1:0] scan_out;

  `include "flush_dut.svh"

  // pattern and comparison
  bit sent [CHAINS][CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    scan_in = '0;
    stimulus = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // new bits just after the clk edge, away from every phase's edge
      #0.5;
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][cycle] = 1'($urandom);
        scan_in[IN_BIT[c]] = sent[c][cycle];
      end
      for (int b = 0; b < STIMULUS_WIDTH; b++)
        stimulus[b] = 1'($urandom);

      // strobe late in the cycle, when only clk's flops drive scan_out
      #4.0;
      for (int c = 0; c < CHAINS; c++)
        if (cycle >= LATENCY[c]) begin
          checked[c]++;
          if (scan_out[OUT_BIT[c]] !== (sent[c][cycle - LATENCY[c]] ^ PARITY[c])) begin
            mismatches[c]++;
            if (mismatches[c] <= REPORT_LIMIT)
              $display("FLUSH mismatch: chain %0d, cycle %0d, scan_out[%0d] = %b, expected %b",
                       c, cycle, OUT_BIT[c], scan_out[OUT_BIT[c]], sent[c][cycle - LATENCY[c]] ^ PARITY[c]);
          end
        end
      #0.5;
    end

    for (int c = 0; c < CHAINS; c++)
      $display("FLUSH chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, latency %0d, parity %0d, %0d bits checked, %0d mismatches",
               c, IN_BIT[c], OUT_BIT[c], FLOPS[c], LATENCY[c], PARITY[c], checked[c], mismatches[c]);
    for (int c = 0; c < CHAINS; c++)
      if (mismatches[c] > 0 || checked[c] < 64)
        $fatal(1, "FLUSH FAIL");
    $display("FLUSH PASS");
    $finish;
  end

endmodule
