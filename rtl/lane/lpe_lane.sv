module lpe_lane
  import lpe_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8,
  parameter int HDR_MAX_BYTES = HDR_MAX_BYTES_BASE
) (
  input  logic                          core_clk,
  input  logic                          rst_n,

  // descriptors
  input  logic                          desc_valid,
  output logic                          desc_ready,
  input  logic [DESC_BITS-1:0]          desc_data,

  // headers to the editor
  output logic                          hdr_valid,
  input  logic                          hdr_ready,
  output logic [HDR_BITS-1:0]           hdr_data,
  output logic [5:0]                    hdr_len,
  output logic [15:0]                   hdr_pkt_len,
  output logic [7:0]                    hdr_tag,
  output logic                          hdr_error,

  // register port
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  input  logic [CFG_LANE_DATA_BITS-1:0] cfg_wdata,
  output logic                          cfg_ack,
  output logic [CFG_LANE_DATA_BITS-1:0] cfg_rdata,
  output logic                          cfg_error,

  // scan
  input  logic                          scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out
);

endmodule
