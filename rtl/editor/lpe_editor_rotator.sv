module lpe_editor_rotator
  import lpe_pkg::*;
#(
  parameter int LOW_LEVEL = 0,
  parameter int LEVELS = 2
) (
  input  logic [BEAT_BITS-1:0] beat_in,
  input  logic [LEVELS-1:0]    amount,
  output logic [BEAT_BITS-1:0] beat_out
);

  // byte q of the output is byte q - (amount << LOW_LEVEL) of the input, modulo 32
  logic [BEAT_BITS-1:0] stage [LEVELS+1];

  assign stage[0] = beat_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int STEP = 8 << (LOW_LEVEL + level);

    assign stage[level+1] = amount[level] ? {stage[level][BEAT_BITS-STEP-1:0], stage[level][BEAT_BITS-1:BEAT_BITS-STEP]} : stage[level];
  end

  assign beat_out = stage[LEVELS];

endmodule
