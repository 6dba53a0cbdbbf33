`timescale 1ns/1ps

module reset_check_tb;
  import lpe_pkg::*;

  localparam real CORE_PERIOD_NS = 0.952;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int KNOWN_CYCLES = 50;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic ring_reset_n = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  always #(RING_PERIOD_NS / 2) ring_clk = !ring_clk;

  // ports, resets, dut and control outputs of the level
  `include "reset_check_dut.svh"

  logic [CONTROLS-1:0] reported = '0;
  int unknown_outputs = 0;
  bit core_released = 1'b0;
  bit ring_released = RING_RESET_CYCLES == 0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_reset_n <= 1'b1;
    core_released = 1'b1;
  end

  initial begin
    if (RING_RESET_CYCLES > 0) begin
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    end
    ring_reset_n <= 1'b1;
    ring_released = 1'b1;
  end

  // every control output is sampled mid-cycle for 50 cycles of the slowest clock
  initial begin
    int samples;
    wait (core_released && ring_released);
    samples = RING_RESET_CYCLES > 0 ? $ceil(KNOWN_CYCLES * RING_PERIOD_NS / CORE_PERIOD_NS) : KNOWN_CYCLES;
    for (int sample = 0; sample < samples; sample++) begin
      @(negedge core_clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control_value[i]) && !reported[i]) begin
          $display("reset check: %s is %b at %0.3f ns, %0d core cycles after reset", control_name[i], control_value[i],
                   $realtime, sample);
          reported[i] = 1'b1;
          unknown_outputs++;
        end
      end
    end

    if (unknown_outputs > 0) begin
      $error("reset check FAIL: %0d of %0d control outputs unknown after reset", unknown_outputs, CONTROLS);
    end else begin
      $display("reset check PASS: %0d control outputs known for %0d cycles after reset", CONTROLS, KNOWN_CYCLES);
    end
    $finish;
  end

endmodule
