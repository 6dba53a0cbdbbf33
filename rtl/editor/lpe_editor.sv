module lpe_editor
  import lpe_pkg::*;
#(
  parameter int HDR_MAX_BYTES = HDR_MAX_BYTES_BASE
) (
  input  logic                          core_clk,
  input  logic                          rst_n,

  // channel 0: header, packet-buffer stream, MAC stream
  input  logic                          hdr0_valid,
  output logic                          hdr0_ready,
  input  logic [HDR_BITS-1:0]           hdr0_data,
  input  logic [5:0]                    hdr0_len,
  input  logic [15:0]                   hdr0_pkt_len,
  input  logic [7:0]                    hdr0_tag,
  input  logic                          hdr0_error,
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

  // channel 1: header, packet-buffer stream, MAC stream
  input  logic                          hdr1_valid,
  output logic                          hdr1_ready,
  input  logic [HDR_BITS-1:0]           hdr1_data,
  input  logic [5:0]                    hdr1_len,
  input  logic [15:0]                   hdr1_pkt_len,
  input  logic [7:0]                    hdr1_tag,
  input  logic                          hdr1_error,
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

  // channel 2: header, packet-buffer stream, MAC stream
  input  logic                          hdr2_valid,
  output logic                          hdr2_ready,
  input  logic [HDR_BITS-1:0]           hdr2_data,
  input  logic [5:0]                    hdr2_len,
  input  logic [15:0]                   hdr2_pkt_len,
  input  logic [7:0]                    hdr2_tag,
  input  logic                          hdr2_error,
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

  // channel 3: header, packet-buffer stream, MAC stream
  input  logic                          hdr3_valid,
  output logic                          hdr3_ready,
  input  logic [HDR_BITS-1:0]           hdr3_data,
  input  logic [5:0]                    hdr3_len,
  input  logic [15:0]                   hdr3_pkt_len,
  input  logic [7:0]                    hdr3_tag,
  input  logic                          hdr3_error,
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

  // register port
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  input  logic [CFG_NODE_DATA_BITS-1:0] cfg_wdata,
  output logic                          cfg_ack,
  output logic [CFG_NODE_DATA_BITS-1:0] cfg_rdata,
  output logic                          cfg_error,

  // scan
  input  logic                          scan_en,
  input  logic [EDITOR_SCAN_CHAINS-1:0] scan_in,
  output logic [EDITOR_SCAN_CHAINS-1:0] scan_out
);

  import lpe_editor_pkg::*;

  logic                                                reset_n;
  logic [CHANNELS-1:0][COUNTERS-1:0][COUNTER_BITS-1:0] counters;

  // reset retiming
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // channels
  lpe_editor_channel #(
    .HDR_MAX_BYTES (HDR_MAX_BYTES)
  ) u_channel0 (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .hdr_valid   (hdr0_valid),
    .hdr_ready   (hdr0_ready),
    .hdr_data    (hdr0_data),
    .hdr_len     (hdr0_len),
    .hdr_pkt_len (hdr0_pkt_len),
    .hdr_tag     (hdr0_tag),
    .hdr_error   (hdr0_error),
    .pb_valid    (pb0_valid),
    .pb_ready    (pb0_ready),
    .pb_data     (pb0_data),
    .pb_sop      (pb0_sop),
    .pb_eop      (pb0_eop),
    .pb_empty    (pb0_empty),
    .pb_tag      (pb0_tag),
    .mac_valid   (mac0_valid),
    .mac_ready   (mac0_ready),
    .mac_data    (mac0_data),
    .mac_sop     (mac0_sop),
    .mac_eop     (mac0_eop),
    .mac_empty   (mac0_empty),
    .mac_error   (mac0_error),
    .counters    (counters[0])
  );

  lpe_editor_channel #(
    .HDR_MAX_BYTES (HDR_MAX_BYTES)
  ) u_channel1 (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .hdr_valid   (hdr1_valid),
    .hdr_ready   (hdr1_ready),
    .hdr_data    (hdr1_data),
    .hdr_len     (hdr1_len),
    .hdr_pkt_len (hdr1_pkt_len),
    .hdr_tag     (hdr1_tag),
    .hdr_error   (hdr1_error),
    .pb_valid    (pb1_valid),
    .pb_ready    (pb1_ready),
    .pb_data     (pb1_data),
    .pb_sop      (pb1_sop),
    .pb_eop      (pb1_eop),
    .pb_empty    (pb1_empty),
    .pb_tag      (pb1_tag),
    .mac_valid   (mac1_valid),
    .mac_ready   (mac1_ready),
    .mac_data    (mac1_data),
    .mac_sop     (mac1_sop),
    .mac_eop     (mac1_eop),
    .mac_empty   (mac1_empty),
    .mac_error   (mac1_error),
    .counters    (counters[1])
  );

  lpe_editor_channel #(
    .HDR_MAX_BYTES (HDR_MAX_BYTES)
  ) u_channel2 (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .hdr_valid   (hdr2_valid),
    .hdr_ready   (hdr2_ready),
    .hdr_data    (hdr2_data),
    .hdr_len     (hdr2_len),
    .hdr_pkt_len (hdr2_pkt_len),
    .hdr_tag     (hdr2_tag),
    .hdr_error   (hdr2_error),
    .pb_valid    (pb2_valid),
    .pb_ready    (pb2_ready),
    .pb_data     (pb2_data),
    .pb_sop      (pb2_sop),
    .pb_eop      (pb2_eop),
    .pb_empty    (pb2_empty),
    .pb_tag      (pb2_tag),
    .mac_valid   (mac2_valid),
    .mac_ready   (mac2_ready),
    .mac_data    (mac2_data),
    .mac_sop     (mac2_sop),
    .mac_eop     (mac2_eop),
    .mac_empty   (mac2_empty),
    .mac_error   (mac2_error),
    .counters    (counters[2])
  );

  lpe_editor_channel #(
    .HDR_MAX_BYTES (HDR_MAX_BYTES)
  ) u_channel3 (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .hdr_valid   (hdr3_valid),
    .hdr_ready   (hdr3_ready),
    .hdr_data    (hdr3_data),
    .hdr_len     (hdr3_len),
    .hdr_pkt_len (hdr3_pkt_len),
    .hdr_tag     (hdr3_tag),
    .hdr_error   (hdr3_error),
    .pb_valid    (pb3_valid),
    .pb_ready    (pb3_ready),
    .pb_data     (pb3_data),
    .pb_sop      (pb3_sop),
    .pb_eop      (pb3_eop),
    .pb_empty    (pb3_empty),
    .pb_tag      (pb3_tag),
    .mac_valid   (mac3_valid),
    .mac_ready   (mac3_ready),
    .mac_data    (mac3_data),
    .mac_sop     (mac3_sop),
    .mac_eop     (mac3_eop),
    .mac_empty   (mac3_empty),
    .mac_error   (mac3_error),
    .counters    (counters[3])
  );

  // register port
  lpe_editor_regs u_regs (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_error (cfg_error),
    .counters  (counters)
  );

  assign scan_out = '0;

endmodule
