module scan_chain_check #(
  parameter string NAME = "",
  parameter int LENGTH = 1,
  parameter bit INVERTED = 1'b0,
  parameter int PATTERN_BITS = 64
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  // 0011 repeated gives every flop both values and both transitions
  function automatic logic pattern(int index);
    return index >= 0 && index < PATTERN_BITS ? 1'((index >> 1) & 1) : 1'b0;
  endfunction

  int cycle = 0;

  initial begin
    scan_in = pattern(0);
    done = 1'b0;
    errors = 0;
  end

  // bit k of the pattern leaves the last flop after edge k + LENGTH - 1
  always @(negedge clk) begin
    if (!done) begin
      if (cycle >= LENGTH - 1) begin
        logic expected;
        expected = pattern(cycle - LENGTH + 1) ^ INVERTED;
        if (scan_out !== expected) begin
          if (errors < 4) begin
            $display("scan shift: %s bit %0d is %b after %0d edges, expected %b", NAME, cycle - LENGTH + 1,
                     scan_out, cycle + 1, expected);
          end
          errors = errors + 1;
        end
      end
      if (cycle == LENGTH + PATTERN_BITS - 2) begin
        $display("scan shift: %s, %0d flops, %0d of %0d bits wrong", NAME, LENGTH, errors, PATTERN_BITS);
        done <= 1'b1;
      end
      scan_in <= pattern(cycle + 1);
      cycle <= cycle + 1;
    end
  end

endmodule
