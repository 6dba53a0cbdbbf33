module lpe_secded_corrector
  import lpe_lane_pkg::*;
#(
  parameter int DATA_BITS = 57,
  localparam int CHECK_BITS = secded_check_bits(DATA_BITS)
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] syndrome,
  input  logic                  parity,
  output logic [DATA_BITS-1:0]  corrected,
  output logic                  correctable,
  output logic                  uncorrectable
);

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_bit
    assign corrected[i] = data[i] ^ (parity && syndrome == CHECK_BITS'(secded_position(i)));
  end

  assign correctable = parity;
  assign uncorrectable = !parity && syndrome != '0;

endmodule
