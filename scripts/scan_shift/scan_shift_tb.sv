`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(SHIFT_PERIOD_NS / 2) core_clk = !core_clk;
  always #(SHIFT_PERIOD_NS / 2) ring_clk = !ring_clk;

  // ports, dut and one checker for each traced chain
  `include "scan_shift_dut.svh"

  initial begin
    int failed;
    wait (&chain_done);
    @(posedge core_clk);
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_errors[i] > 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan shift FAIL: %0d of %0d chains did not deliver the pattern", failed, CHAINS);
    end else begin
      $display("scan shift PASS: %0d chains shifted the pattern through", CHAINS);
    end
    $finish;
  end

endmodule
