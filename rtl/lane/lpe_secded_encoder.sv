module lpe_secded_encoder
  import lpe_lane_pkg::*;
#(
  parameter int DATA_BITS = 57,
  localparam int CHECK_BITS = secded_check_bits(DATA_BITS),
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS + 1
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  logic [CHECK_BITS-1:0] check;

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = DATA_BITS'(secded_check_mask(DATA_BITS, j));

    assign check[j] = ^(data & MASK);
  end

  assign code[DATA_BITS-1:0] = data;
  assign code[DATA_BITS+CHECK_BITS-1:DATA_BITS] = check;
  assign code[CODE_BITS-1] = ^{data, check};

endmodule
