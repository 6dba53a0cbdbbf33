module lpe_secded_syndrome
  import lpe_lane_pkg::*;
#(
  parameter int DATA_BITS = 57,
  parameter logic [DATA_BITS-1:0] FAST_MASK = '0,
  localparam int CHECK_BITS = secded_check_bits(DATA_BITS),
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS + 1
) (
  input  logic [CODE_BITS-1:0]  code,
  output logic [CHECK_BITS-1:0] syndrome,
  output logic                  parity,
  output logic [DATA_BITS-1:0]  fast_data
);

  logic [DATA_BITS-1:0]  data;
  logic [CHECK_BITS-1:0] check;

  assign data = code[DATA_BITS-1:0];

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = DATA_BITS'(secded_check_mask(DATA_BITS, j));

    assign check[j] = ^(data & MASK);
  end

  assign syndrome = check ^ code[DATA_BITS+CHECK_BITS-1:DATA_BITS];
  assign parity = ^code;

  // the fast bits are flipped on a syndrome match alone, without the overall
  // parity, to keep the parity tree off the address loop. A double error that
  // aliases onto one of them is flagged uncorrectable a cycle later, so the
  // wrong address it gives is never used.
  for (genvar i = 0; i < DATA_BITS; i++) begin : g_fast
    if (FAST_MASK[i]) begin : g_flip
      assign fast_data[i] = data[i] ^ (syndrome == CHECK_BITS'(secded_position(i)));
    end else begin : g_keep
      assign fast_data[i] = data[i];
    end
  end

endmodule
