module lpe_proof_channel
  import lpe_pkg::*;
  import lpe_editor_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  hdr_valid,
  output logic                                  hdr_ready,
  input  logic [HDR_BITS-1:0]                   hdr_data,
  input  logic [5:0]                            hdr_len,
  input  logic [15:0]                           hdr_pkt_len,
  input  logic [7:0]                            hdr_tag,
  input  logic                                  hdr_error,
  input  logic                                  pb_valid,
  output logic                                  pb_ready,
  input  logic [BEAT_BITS-1:0]                  pb_data,
  input  logic                                  pb_sop,
  input  logic                                  pb_eop,
  input  logic [4:0]                            pb_empty,
  input  logic [7:0]                            pb_tag,
  output logic                                  mac_valid,
  input  logic                                  mac_ready,
  output logic [BEAT_BITS-1:0]                  mac_data,
  output logic                                  mac_sop,
  output logic                                  mac_eop,
  output logic [4:0]                            mac_empty,
  output logic                                  mac_error,
  output logic [COUNTERS-1:0][COUNTER_BITS-1:0] counters
);

  logic [5:0] length;

  // input assumption: a valid header is at most the base limit long
  assign length = (hdr_valid && hdr_len > 6'(HDR_MAX_BYTES_BASE)) ? 6'(HDR_MAX_BYTES_BASE) : hdr_len;

  lpe_editor_channel u_channel (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .hdr_len     (length),
    .hdr_pkt_len (hdr_pkt_len),
    .hdr_tag     (hdr_tag),
    .hdr_error   (hdr_error),
    .pb_valid    (pb_valid),
    .pb_ready    (pb_ready),
    .pb_data     (pb_data),
    .pb_sop      (pb_sop),
    .pb_eop      (pb_eop),
    .pb_empty    (pb_empty),
    .pb_tag      (pb_tag),
    .mac_valid   (mac_valid),
    .mac_ready   (mac_ready),
    .mac_data    (mac_data),
    .mac_sop     (mac_sop),
    .mac_eop     (mac_eop),
    .mac_empty   (mac_empty),
    .mac_error   (mac_error),
    .counters    (counters)
  );

endmodule
