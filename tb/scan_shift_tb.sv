`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 32;
  localparam int TAIL = 512;

  // clocks
  // apb_clk runs at 13 ns rather than the 10 ns of shift, so that a flop clocked from the wrong domain
  // breaks its chain instead of shifting in step with it.
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #5.0 clk = ~clk;
  always #6.5 apb_clk = ~apb_clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  ldpc_decoder dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .apb_clk        (apb_clk),
    .apb_rst_n      (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .det_llr_valid  (1'b0),
    .det_llr_ready  (),
    .det_llr_data   ('0),
    .det_llr_column ('0),
    .det_llr_quarter('0),
    .det_llr_next   (1'b0),
    .det_llr_sector ('0),
    .det_ext_valid  (),
    .det_ext_ready  (1'b0),
    .det_ext_data   (),
    .det_ext_column (),
    .det_ext_quarter(),
    .det_ext_sector (),
    .dec_valid      (),
    .dec_ready      (1'b0),
    .dec_data       (),
    .dec_last       (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    ()
  );

  int failed_chains = 0;
  int finished_chains = 0;

  // one shifting process a chain, on the chain's own clock
  // Every flop starts at X, so scan_out stays X until the first bit has passed every stage: the edge at
  // which it turns known is the measured length. From then on each bit must come out after exactly the
  // reported length, inverted once by each stage.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = CHAIN_ON_APB_CLK[chain] ? apb_clk : clk;

    initial begin
      automatic int length = CHAIN_FLOPS[chain];
      automatic bit inverted = length % 2;
      automatic bit pattern [$];
      automatic int measured = -1;
      automatic int compared = 0;
      automatic int mismatches = 0;
      automatic logic observed;
      automatic logic expected;

      pattern.push_back($urandom % 2);
      scan_in[chain] = pattern[0];
      for (int edges = 1; edges <= length + TAIL; edges++) begin
        @(negedge shift_clock);
        observed = scan_out[chain];
        if (measured < 0 && !$isunknown(observed)) begin
          measured = edges;
        end
        if (edges < length) begin
          if (!$isunknown(observed) && mismatches++ < 4) begin
            $display("chain %0d: scan_out known (%b) after %0d of %0d edges", chain, observed, edges, length);
          end
        end else begin
          expected = pattern[edges - length] ^ inverted;
          compared++;
          if (observed !== expected && mismatches++ < 4) begin
            $display("chain %0d: after %0d edges scan_out is %b, expected %b", chain, edges, observed, expected);
          end
        end
        pattern.push_back($urandom % 2);
        scan_in[chain] = pattern[edges];
      end

      $display("chain %2d on %s, %5d flops, first known after %5d edges, %4d bits compared, %0d mismatches",
               chain, CHAIN_ON_APB_CLK[chain] ? "apb_clk" : "clk", length, measured, compared, mismatches);
      if (mismatches > 0 || measured != length) begin
        failed_chains++;
      end
      finished_chains++;
    end
  end

  initial begin
    wait (finished_chains == CHAINS);
    if (failed_chains > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $error("SCAN SHIFT FAIL: %0d of %0d chains finished in 100 us", finished_chains, CHAINS);
    $finish;
  end

endmodule
