module bootes_lpe
  import lpe_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,

  // port 0
  input  logic                          desc0_valid,
  output logic                          desc0_ready,
  input  logic [DESC_BITS-1:0]          desc0_data,
  input  logic                          pb0_valid,
  output logic                          pb0_ready,
  input  logic [BEAT_BITS-1:0]          pb0_data,
  input  logic                          pb0_sop,
  input  logic                          pb0_eop,
  input  logic [4:0]                    pb0_empty,
  input  logic [7:0]                    pb0_tag,
  output logic                          mac0_valid,
  input  logic                          mac0_ready,
  output logic [BEAT_BITS-1:0]          mac0_data,
  output logic                          mac0_sop,
  output logic                          mac0_eop,
  output logic [4:0]                    mac0_empty,
  output logic                          mac0_error,

  // port 1
  input  logic                          desc1_valid,
  output logic                          desc1_ready,
  input  logic [DESC_BITS-1:0]          desc1_data,
  input  logic                          pb1_valid,
  output logic                          pb1_ready,
  input  logic [BEAT_BITS-1:0]          pb1_data,
  input  logic                          pb1_sop,
  input  logic                          pb1_eop,
  input  logic [4:0]                    pb1_empty,
  input  logic [7:0]                    pb1_tag,
  output logic                          mac1_valid,
  input  logic                          mac1_ready,
  output logic [BEAT_BITS-1:0]          mac1_data,
  output logic                          mac1_sop,
  output logic                          mac1_eop,
  output logic [4:0]                    mac1_empty,
  output logic                          mac1_error,

  // port 2
  input  logic                          desc2_valid,
  output logic                          desc2_ready,
  input  logic [DESC_BITS-1:0]          desc2_data,
  input  logic                          pb2_valid,
  output logic                          pb2_ready,
  input  logic [BEAT_BITS-1:0]          pb2_data,
  input  logic                          pb2_sop,
  input  logic                          pb2_eop,
  input  logic [4:0]                    pb2_empty,
  input  logic [7:0]                    pb2_tag,
  output logic                          mac2_valid,
  input  logic                          mac2_ready,
  output logic [BEAT_BITS-1:0]          mac2_data,
  output logic                          mac2_sop,
  output logic                          mac2_eop,
  output logic [4:0]                    mac2_empty,
  output logic                          mac2_error,

  // port 3
  input  logic                          desc3_valid,
  output logic                          desc3_ready,
  input  logic [DESC_BITS-1:0]          desc3_data,
  input  logic                          pb3_valid,
  output logic                          pb3_ready,
  input  logic [BEAT_BITS-1:0]          pb3_data,
  input  logic                          pb3_sop,
  input  logic                          pb3_eop,
  input  logic [4:0]                    pb3_empty,
  input  logic [7:0]                    pb3_tag,
  output logic                          mac3_valid,
  input  logic                          mac3_ready,
  output logic [BEAT_BITS-1:0]          mac3_data,
  output logic                          mac3_sop,
  output logic                          mac3_eop,
  output logic [4:0]                    mac3_empty,
  output logic                          mac3_error,

  // register ring
  input  logic                          ring_in_valid,
  input  logic                          ring_in_start,
  input  logic [31:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic                          ring_out_start,
  output logic [31:0]                   ring_out_data,

  // scan
  input  logic                          scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out
);

endmodule
