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


  // tag, empty, eop, sop, data
  localparam int PB_BITS = 8 + 5 + 1 + 1 + BEAT_BITS;

  // error, tag, packet length, header length, data
  localparam int HDR_REG_BITS = 1 + 8 + 16 + 6 + HDR_BITS;

  // core reset
  logic       core_rst_sync_n;
  logic       core_rst_pipe_n;
  logic [3:0] lane_rst_n;
  logic       editor_rst_n;
  logic [3:0] band_rst_n;
  logic [3:0] lane_port_rst_n;
  logic       editor_port_rst_n;
  logic [2:0] settle_count;
  logic       core_ready;

  lpe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  // the last stage is copied per partition and per port band to keep each
  // reset net short across the die.
  always_ff @(posedge core_clk) begin
    core_rst_pipe_n <= core_rst_sync_n;
    lane_rst_n <= {4{core_rst_pipe_n}};
    editor_rst_n <= core_rst_pipe_n;
    band_rst_n <= {4{core_rst_pipe_n}};
  end

  // partitions register rst_n once more. These copies follow the reset at
  // their flops, so the ring nodes drop a partition access in the same cycle.
  always_ff @(posedge core_clk) begin
    lane_port_rst_n <= lane_rst_n;
    editor_port_rst_n <= editor_rst_n;
  end

  // register accesses to the partitions wait for core_ready. It falls two
  // cycles before the partitions enter reset and rises five cycles after
  // they leave it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      settle_count <= '0;
      core_ready <= 1'b0;
    end else begin
      if (settle_count != '1) begin
        settle_count <= settle_count + 3'd1;
      end
      core_ready <= (settle_count == '1);
    end
  end

  // ring reset
  logic ring_rst_sync_n;
  logic ring_rst_core_n;

  lpe_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_sync_n)
  );

  lpe_reset_sync u_ring_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_core_n)
  );

  // west band
  logic [3:0]           lane_desc_valid;
  logic [3:0]           lane_desc_ready;
  logic [DESC_BITS-1:0] lane_desc_data [4];
  logic [3:0]           editor_pb_valid;
  logic [3:0]           editor_pb_ready;
  logic [PB_BITS-1:0]   editor_pb_beat [4];

  lpe_skid_buffer #(
    .WIDTH (DESC_BITS)
  ) u_desc_skid0 (
    .clk       (core_clk),
    .rst_n     (band_rst_n[0]),
    .scan_en   (scan_en),
    .in_valid  (desc0_valid),
    .in_ready  (desc0_ready),
    .in_data   (desc0_data),
    .out_valid (lane_desc_valid[0]),
    .out_ready (lane_desc_ready[0]),
    .out_data  (lane_desc_data[0])
  );

  lpe_skid_buffer #(
    .WIDTH (PB_BITS)
  ) u_pb_skid0 (
    .clk       (core_clk),
    .rst_n     (band_rst_n[0]),
    .scan_en   (scan_en),
    .in_valid  (pb0_valid),
    .in_ready  (pb0_ready),
    .in_data   ({pb0_tag, pb0_empty, pb0_eop, pb0_sop, pb0_data}),
    .out_valid (editor_pb_valid[0]),
    .out_ready (editor_pb_ready[0]),
    .out_data  (editor_pb_beat[0])
  );

  lpe_skid_buffer #(
    .WIDTH (DESC_BITS)
  ) u_desc_skid1 (
    .clk       (core_clk),
    .rst_n     (band_rst_n[1]),
    .scan_en   (scan_en),
    .in_valid  (desc1_valid),
    .in_ready  (desc1_ready),
    .in_data   (desc1_data),
    .out_valid (lane_desc_valid[1]),
    .out_ready (lane_desc_ready[1]),
    .out_data  (lane_desc_data[1])
  );

  lpe_skid_buffer #(
    .WIDTH (PB_BITS)
  ) u_pb_skid1 (
    .clk       (core_clk),
    .rst_n     (band_rst_n[1]),
    .scan_en   (scan_en),
    .in_valid  (pb1_valid),
    .in_ready  (pb1_ready),
    .in_data   ({pb1_tag, pb1_empty, pb1_eop, pb1_sop, pb1_data}),
    .out_valid (editor_pb_valid[1]),
    .out_ready (editor_pb_ready[1]),
    .out_data  (editor_pb_beat[1])
  );

  lpe_skid_buffer #(
    .WIDTH (DESC_BITS)
  ) u_desc_skid2 (
    .clk       (core_clk),
    .rst_n     (band_rst_n[2]),
    .scan_en   (scan_en),
    .in_valid  (desc2_valid),
    .in_ready  (desc2_ready),
    .in_data   (desc2_data),
    .out_valid (lane_desc_valid[2]),
    .out_ready (lane_desc_ready[2]),
    .out_data  (lane_desc_data[2])
  );

  lpe_skid_buffer #(
    .WIDTH (PB_BITS)
  ) u_pb_skid2 (
    .clk       (core_clk),
    .rst_n     (band_rst_n[2]),
    .scan_en   (scan_en),
    .in_valid  (pb2_valid),
    .in_ready  (pb2_ready),
    .in_data   ({pb2_tag, pb2_empty, pb2_eop, pb2_sop, pb2_data}),
    .out_valid (editor_pb_valid[2]),
    .out_ready (editor_pb_ready[2]),
    .out_data  (editor_pb_beat[2])
  );

  lpe_skid_buffer #(
    .WIDTH (DESC_BITS)
  ) u_desc_skid3 (
    .clk       (core_clk),
    .rst_n     (band_rst_n[3]),
    .scan_en   (scan_en),
    .in_valid  (desc3_valid),
    .in_ready  (desc3_ready),
    .in_data   (desc3_data),
    .out_valid (lane_desc_valid[3]),
    .out_ready (lane_desc_ready[3]),
    .out_data  (lane_desc_data[3])
  );

  lpe_skid_buffer #(
    .WIDTH (PB_BITS)
  ) u_pb_skid3 (
    .clk       (core_clk),
    .rst_n     (band_rst_n[3]),
    .scan_en   (scan_en),
    .in_valid  (pb3_valid),
    .in_ready  (pb3_ready),
    .in_data   ({pb3_tag, pb3_empty, pb3_eop, pb3_sop, pb3_data}),
    .out_valid (editor_pb_valid[3]),
    .out_ready (editor_pb_ready[3]),
    .out_data  (editor_pb_beat[3])
  );

  // lanes
  logic [3:0]                    lane_hdr_valid;
  logic [3:0]                    lane_hdr_ready;
  logic [HDR_BITS-1:0]           lane_hdr_data [4];
  logic [5:0]                    lane_hdr_len [4];
  logic [15:0]                   lane_hdr_pkt_len [4];
  logic [7:0]                    lane_hdr_tag [4];
  logic [3:0]                    lane_hdr_error;
  logic [3:0]                    lane_cfg_req;
  logic [3:0]                    lane_cfg_write;
  logic [CFG_ADDR_BITS-1:0]      lane_cfg_addr [4];
  logic [CFG_LANE_DATA_BITS-1:0] lane_cfg_wdata [4];
  logic [3:0]                    lane_cfg_ack;
  logic [CFG_LANE_DATA_BITS-1:0] lane_cfg_rdata [4];
  logic [3:0]                    lane_cfg_error;

  lpe_lane u_lane0 (
    .core_clk    (core_clk),
    .rst_n       (lane_rst_n[0]),
    .desc_valid  (lane_desc_valid[0]),
    .desc_ready  (lane_desc_ready[0]),
    .desc_data   (lane_desc_data[0]),
    .hdr_valid   (lane_hdr_valid[0]),
    .hdr_ready   (lane_hdr_ready[0]),
    .hdr_data    (lane_hdr_data[0]),
    .hdr_len     (lane_hdr_len[0]),
    .hdr_pkt_len (lane_hdr_pkt_len[0]),
    .hdr_tag     (lane_hdr_tag[0]),
    .hdr_error   (lane_hdr_error[0]),
    .cfg_req     (lane_cfg_req[0]),
    .cfg_write   (lane_cfg_write[0]),
    .cfg_addr    (lane_cfg_addr[0]),
    .cfg_wdata   (lane_cfg_wdata[0]),
    .cfg_ack     (lane_cfg_ack[0]),
    .cfg_rdata   (lane_cfg_rdata[0]),
    .cfg_error   (lane_cfg_error[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  lpe_lane u_lane1 (
    .core_clk    (core_clk),
    .rst_n       (lane_rst_n[1]),
    .desc_valid  (lane_desc_valid[1]),
    .desc_ready  (lane_desc_ready[1]),
    .desc_data   (lane_desc_data[1]),
    .hdr_valid   (lane_hdr_valid[1]),
    .hdr_ready   (lane_hdr_ready[1]),
    .hdr_data    (lane_hdr_data[1]),
    .hdr_len     (lane_hdr_len[1]),
    .hdr_pkt_len (lane_hdr_pkt_len[1]),
    .hdr_tag     (lane_hdr_tag[1]),
    .hdr_error   (lane_hdr_error[1]),
    .cfg_req     (lane_cfg_req[1]),
    .cfg_write   (lane_cfg_write[1]),
    .cfg_addr    (lane_cfg_addr[1]),
    .cfg_wdata   (lane_cfg_wdata[1]),
    .cfg_ack     (lane_cfg_ack[1]),
    .cfg_rdata   (lane_cfg_rdata[1]),
    .cfg_error   (lane_cfg_error[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  lpe_lane u_lane2 (
    .core_clk    (core_clk),
    .rst_n       (lane_rst_n[2]),
    .desc_valid  (lane_desc_valid[2]),
    .desc_ready  (lane_desc_ready[2]),
    .desc_data   (lane_desc_data[2]),
    .hdr_valid   (lane_hdr_valid[2]),
    .hdr_ready   (lane_hdr_ready[2]),
    .hdr_data    (lane_hdr_data[2]),
    .hdr_len     (lane_hdr_len[2]),
    .hdr_pkt_len (lane_hdr_pkt_len[2]),
    .hdr_tag     (lane_hdr_tag[2]),
    .hdr_error   (lane_hdr_error[2]),
    .cfg_req     (lane_cfg_req[2]),
    .cfg_write   (lane_cfg_write[2]),
    .cfg_addr    (lane_cfg_addr[2]),
    .cfg_wdata   (lane_cfg_wdata[2]),
    .cfg_ack     (lane_cfg_ack[2]),
    .cfg_rdata   (lane_cfg_rdata[2]),
    .cfg_error   (lane_cfg_error[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  lpe_lane u_lane3 (
    .core_clk    (core_clk),
    .rst_n       (lane_rst_n[3]),
    .desc_valid  (lane_desc_valid[3]),
    .desc_ready  (lane_desc_ready[3]),
    .desc_data   (lane_desc_data[3]),
    .hdr_valid   (lane_hdr_valid[3]),
    .hdr_ready   (lane_hdr_ready[3]),
    .hdr_data    (lane_hdr_data[3]),
    .hdr_len     (lane_hdr_len[3]),
    .hdr_pkt_len (lane_hdr_pkt_len[3]),
    .hdr_tag     (lane_hdr_tag[3]),
    .hdr_error   (lane_hdr_error[3]),
    .cfg_req     (lane_cfg_req[3]),
    .cfg_write   (lane_cfg_write[3]),
    .cfg_addr    (lane_cfg_addr[3]),
    .cfg_wdata   (lane_cfg_wdata[3]),
    .cfg_ack     (lane_cfg_ack[3]),
    .cfg_rdata   (lane_cfg_rdata[3]),
    .cfg_error   (lane_cfg_error[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // header retiming
  logic [3:0]              editor_hdr_valid;
  logic [3:0]              editor_hdr_ready;
  logic [HDR_REG_BITS-1:0] editor_hdr [4];

  lpe_hdr_reg #(
    .WIDTH (HDR_REG_BITS)
  ) u_hdr_reg0 (
    .clk       (core_clk),
    .rst_n     (band_rst_n[0]),
    .scan_en   (scan_en),
    .in_valid  (lane_hdr_valid[0]),
    .in_ready  (lane_hdr_ready[0]),
    .in_data   ({lane_hdr_error[0], lane_hdr_tag[0], lane_hdr_pkt_len[0], lane_hdr_len[0], lane_hdr_data[0]}),
    .out_valid (editor_hdr_valid[0]),
    .out_ready (editor_hdr_ready[0]),
    .out_data  (editor_hdr[0])
  );

  lpe_hdr_reg #(
    .WIDTH (HDR_REG_BITS)
  ) u_hdr_reg1 (
    .clk       (core_clk),
    .rst_n     (band_rst_n[1]),
    .scan_en   (scan_en),
    .in_valid  (lane_hdr_valid[1]),
    .in_ready  (lane_hdr_ready[1]),
    .in_data   ({lane_hdr_error[1], lane_hdr_tag[1], lane_hdr_pkt_len[1], lane_hdr_len[1], lane_hdr_data[1]}),
    .out_valid (editor_hdr_valid[1]),
    .out_ready (editor_hdr_ready[1]),
    .out_data  (editor_hdr[1])
  );

  lpe_hdr_reg #(
    .WIDTH (HDR_REG_BITS)
  ) u_hdr_reg2 (
    .clk       (core_clk),
    .rst_n     (band_rst_n[2]),
    .scan_en   (scan_en),
    .in_valid  (lane_hdr_valid[2]),
    .in_ready  (lane_hdr_ready[2]),
    .in_data   ({lane_hdr_error[2], lane_hdr_tag[2], lane_hdr_pkt_len[2], lane_hdr_len[2], lane_hdr_data[2]}),
    .out_valid (editor_hdr_valid[2]),
    .out_ready (editor_hdr_ready[2]),
    .out_data  (editor_hdr[2])
  );

  lpe_hdr_reg #(
    .WIDTH (HDR_REG_BITS)
  ) u_hdr_reg3 (
    .clk       (core_clk),
    .rst_n     (band_rst_n[3]),
    .scan_en   (scan_en),
    .in_valid  (lane_hdr_valid[3]),
    .in_ready  (lane_hdr_ready[3]),
    .in_data   ({lane_hdr_error[3], lane_hdr_tag[3], lane_hdr_pkt_len[3], lane_hdr_len[3], lane_hdr_data[3]}),
    .out_valid (editor_hdr_valid[3]),
    .out_ready (editor_hdr_ready[3]),
    .out_data  (editor_hdr[3])
  );

  // editor
  logic                          editor_cfg_req;
  logic                          editor_cfg_write;
  logic [CFG_ADDR_BITS-1:0]      editor_cfg_addr;
  logic [CFG_NODE_DATA_BITS-1:0] editor_cfg_wdata;
  logic                          editor_cfg_ack;
  logic [CFG_NODE_DATA_BITS-1:0] editor_cfg_rdata;
  logic                          editor_cfg_error;

  lpe_editor u_editor (
    .core_clk     (core_clk),
    .rst_n        (editor_rst_n),
    .hdr0_valid   (editor_hdr_valid[0]),
    .hdr0_ready   (editor_hdr_ready[0]),
    .hdr0_data    (editor_hdr[0][HDR_BITS-1:0]),
    .hdr0_len     (editor_hdr[0][HDR_BITS +: 6]),
    .hdr0_pkt_len (editor_hdr[0][HDR_BITS + 6 +: 16]),
    .hdr0_tag     (editor_hdr[0][HDR_BITS + 22 +: 8]),
    .hdr0_error   (editor_hdr[0][HDR_BITS + 30]),
    .pb0_valid    (editor_pb_valid[0]),
    .pb0_ready    (editor_pb_ready[0]),
    .pb0_data     (editor_pb_beat[0][BEAT_BITS-1:0]),
    .pb0_sop      (editor_pb_beat[0][BEAT_BITS]),
    .pb0_eop      (editor_pb_beat[0][BEAT_BITS + 1]),
    .pb0_empty    (editor_pb_beat[0][BEAT_BITS + 2 +: 5]),
    .pb0_tag      (editor_pb_beat[0][BEAT_BITS + 7 +: 8]),
    .mac0_valid   (mac0_valid),
    .mac0_ready   (mac0_ready),
    .mac0_data    (mac0_data),
    .mac0_sop     (mac0_sop),
    .mac0_eop     (mac0_eop),
    .mac0_empty   (mac0_empty),
    .mac0_error   (mac0_error),
    .hdr1_valid   (editor_hdr_valid[1]),
    .hdr1_ready   (editor_hdr_ready[1]),
    .hdr1_data    (editor_hdr[1][HDR_BITS-1:0]),
    .hdr1_len     (editor_hdr[1][HDR_BITS +: 6]),
    .hdr1_pkt_len (editor_hdr[1][HDR_BITS + 6 +: 16]),
    .hdr1_tag     (editor_hdr[1][HDR_BITS + 22 +: 8]),
    .hdr1_error   (editor_hdr[1][HDR_BITS + 30]),
    .pb1_valid    (editor_pb_valid[1]),
    .pb1_ready    (editor_pb_ready[1]),
    .pb1_data     (editor_pb_beat[1][BEAT_BITS-1:0]),
    .pb1_sop      (editor_pb_beat[1][BEAT_BITS]),
    .pb1_eop      (editor_pb_beat[1][BEAT_BITS + 1]),
    .pb1_empty    (editor_pb_beat[1][BEAT_BITS + 2 +: 5]),
    .pb1_tag      (editor_pb_beat[1][BEAT_BITS + 7 +: 8]),
    .mac1_valid   (mac1_valid),
    .mac1_ready   (mac1_ready),
    .mac1_data    (mac1_data),
    .mac1_sop     (mac1_sop),
    .mac1_eop     (mac1_eop),
    .mac1_empty   (mac1_empty),
    .mac1_error   (mac1_error),
    .hdr2_valid   (editor_hdr_valid[2]),
    .hdr2_ready   (editor_hdr_ready[2]),
    .hdr2_data    (editor_hdr[2][HDR_BITS-1:0]),
    .hdr2_len     (editor_hdr[2][HDR_BITS +: 6]),
    .hdr2_pkt_len (editor_hdr[2][HDR_BITS + 6 +: 16]),
    .hdr2_tag     (editor_hdr[2][HDR_BITS + 22 +: 8]),
    .hdr2_error   (editor_hdr[2][HDR_BITS + 30]),
    .pb2_valid    (editor_pb_valid[2]),
    .pb2_ready    (editor_pb_ready[2]),
    .pb2_data     (editor_pb_beat[2][BEAT_BITS-1:0]),
    .pb2_sop      (editor_pb_beat[2][BEAT_BITS]),
    .pb2_eop      (editor_pb_beat[2][BEAT_BITS + 1]),
    .pb2_empty    (editor_pb_beat[2][BEAT_BITS + 2 +: 5]),
    .pb2_tag      (editor_pb_beat[2][BEAT_BITS + 7 +: 8]),
    .mac2_valid   (mac2_valid),
    .mac2_ready   (mac2_ready),
    .mac2_data    (mac2_data),
    .mac2_sop     (mac2_sop),
    .mac2_eop     (mac2_eop),
    .mac2_empty   (mac2_empty),
    .mac2_error   (mac2_error),
    .hdr3_valid   (editor_hdr_valid[3]),
    .hdr3_ready   (editor_hdr_ready[3]),
    .hdr3_data    (editor_hdr[3][HDR_BITS-1:0]),
    .hdr3_len     (editor_hdr[3][HDR_BITS +: 6]),
    .hdr3_pkt_len (editor_hdr[3][HDR_BITS + 6 +: 16]),
    .hdr3_tag     (editor_hdr[3][HDR_BITS + 22 +: 8]),
    .hdr3_error   (editor_hdr[3][HDR_BITS + 30]),
    .pb3_valid    (editor_pb_valid[3]),
    .pb3_ready    (editor_pb_ready[3]),
    .pb3_data     (editor_pb_beat[3][BEAT_BITS-1:0]),
    .pb3_sop      (editor_pb_beat[3][BEAT_BITS]),
    .pb3_eop      (editor_pb_beat[3][BEAT_BITS + 1]),
    .pb3_empty    (editor_pb_beat[3][BEAT_BITS + 2 +: 5]),
    .pb3_tag      (editor_pb_beat[3][BEAT_BITS + 7 +: 8]),
    .mac3_valid   (mac3_valid),
    .mac3_ready   (mac3_ready),
    .mac3_data    (mac3_data),
    .mac3_sop     (mac3_sop),
    .mac3_eop     (mac3_eop),
    .mac3_empty   (mac3_empty),
    .mac3_error   (mac3_error),
    .cfg_req      (editor_cfg_req),
    .cfg_write    (editor_cfg_write),
    .cfg_addr     (editor_cfg_addr),
    .cfg_wdata    (editor_cfg_wdata),
    .cfg_ack      (editor_cfg_ack),
    .cfg_rdata    (editor_cfg_rdata),
    .cfg_error    (editor_cfg_error),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  // top registers
  logic                          top_cfg_req;
  logic                          top_cfg_write;
  logic [CFG_ADDR_BITS-1:0]      top_cfg_addr;
  logic [CFG_NODE_DATA_BITS-1:0] top_cfg_wdata;
  logic                          top_cfg_ack;
  logic [CFG_NODE_DATA_BITS-1:0] top_cfg_rdata;
  logic                          top_cfg_error;

  // the ring reset clears these registers and a core reset does not, so
  // STATUS can be read while the core side is in reset.
  lpe_top_regs u_top_regs (
    .core_clk      (core_clk),
    .rst_n         (ring_rst_core_n),
    .core_in_reset (~core_ready),
    .cfg_req       (top_cfg_req),
    .cfg_write     (top_cfg_write),
    .cfg_addr      (top_cfg_addr),
    .cfg_wdata     (top_cfg_wdata),
    .cfg_ack       (top_cfg_ack),
    .cfg_rdata     (top_cfg_rdata),
    .cfg_error     (top_cfg_error)
  );

  // register ring
  logic        ring_valid [7];
  logic        ring_start [7];
  logic [31:0] ring_data [7];

  assign ring_valid[0] = ring_in_valid;
  assign ring_start[0] = ring_in_start;
  assign ring_data[0] = ring_in_data;

  lpe_ring_node #(
    .NODE      (0),
    .DATA_BITS (CFG_LANE_DATA_BITS)
  ) u_ring_lane0 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .in_valid        (ring_valid[0]),
    .in_start        (ring_start[0]),
    .in_data         (ring_data[0]),
    .out_valid       (ring_valid[1]),
    .out_start       (ring_start[1]),
    .out_data        (ring_data[1]),
    .core_clk        (core_clk),
    .handshake_rst_n (ring_rst_core_n),
    .port_rst_n      (lane_port_rst_n[0]),
    .core_ready      (core_ready),
    .scan_en         (scan_en),
    .cfg_req         (lane_cfg_req[0]),
    .cfg_write       (lane_cfg_write[0]),
    .cfg_addr        (lane_cfg_addr[0]),
    .cfg_wdata       (lane_cfg_wdata[0]),
    .cfg_ack         (lane_cfg_ack[0]),
    .cfg_rdata       (lane_cfg_rdata[0]),
    .cfg_error       (lane_cfg_error[0])
  );

  lpe_ring_node #(
    .NODE      (1),
    .DATA_BITS (CFG_LANE_DATA_BITS)
  ) u_ring_lane1 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .in_valid        (ring_valid[1]),
    .in_start        (ring_start[1]),
    .in_data         (ring_data[1]),
    .out_valid       (ring_valid[2]),
    .out_start       (ring_start[2]),
    .out_data        (ring_data[2]),
    .core_clk        (core_clk),
    .handshake_rst_n (ring_rst_core_n),
    .port_rst_n      (lane_port_rst_n[1]),
    .core_ready      (core_ready),
    .scan_en         (scan_en),
    .cfg_req         (lane_cfg_req[1]),
    .cfg_write       (lane_cfg_write[1]),
    .cfg_addr        (lane_cfg_addr[1]),
    .cfg_wdata       (lane_cfg_wdata[1]),
    .cfg_ack         (lane_cfg_ack[1]),
    .cfg_rdata       (lane_cfg_rdata[1]),
    .cfg_error       (lane_cfg_error[1])
  );

  lpe_ring_node #(
    .NODE      (2),
    .DATA_BITS (CFG_LANE_DATA_BITS)
  ) u_ring_lane2 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .in_valid        (ring_valid[2]),
    .in_start        (ring_start[2]),
    .in_data         (ring_data[2]),
    .out_valid       (ring_valid[3]),
    .out_start       (ring_start[3]),
    .out_data        (ring_data[3]),
    .core_clk        (core_clk),
    .handshake_rst_n (ring_rst_core_n),
    .port_rst_n      (lane_port_rst_n[2]),
    .core_ready      (core_ready),
    .scan_en         (scan_en),
    .cfg_req         (lane_cfg_req[2]),
    .cfg_write       (lane_cfg_write[2]),
    .cfg_addr        (lane_cfg_addr[2]),
    .cfg_wdata       (lane_cfg_wdata[2]),
    .cfg_ack         (lane_cfg_ack[2]),
    .cfg_rdata       (lane_cfg_rdata[2]),
    .cfg_error       (lane_cfg_error[2])
  );

  lpe_ring_node #(
    .NODE      (3),
    .DATA_BITS (CFG_LANE_DATA_BITS)
  ) u_ring_lane3 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .in_valid        (ring_valid[3]),
    .in_start        (ring_start[3]),
    .in_data         (ring_data[3]),
    .out_valid       (ring_valid[4]),
    .out_start       (ring_start[4]),
    .out_data        (ring_data[4]),
    .core_clk        (core_clk),
    .handshake_rst_n (ring_rst_core_n),
    .port_rst_n      (lane_port_rst_n[3]),
    .core_ready      (core_ready),
    .scan_en         (scan_en),
    .cfg_req         (lane_cfg_req[3]),
    .cfg_write       (lane_cfg_write[3]),
    .cfg_addr        (lane_cfg_addr[3]),
    .cfg_wdata       (lane_cfg_wdata[3]),
    .cfg_ack         (lane_cfg_ack[3]),
    .cfg_rdata       (lane_cfg_rdata[3]),
    .cfg_error       (lane_cfg_error[3])
  );

  lpe_ring_node #(
    .NODE      (4),
    .DATA_BITS (CFG_NODE_DATA_BITS)
  ) u_ring_editor (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .in_valid        (ring_valid[4]),
    .in_start        (ring_start[4]),
    .in_data         (ring_data[4]),
    .out_valid       (ring_valid[5]),
    .out_start       (ring_start[5]),
    .out_data        (ring_data[5]),
    .core_clk        (core_clk),
    .handshake_rst_n (ring_rst_core_n),
    .port_rst_n      (editor_port_rst_n),
    .core_ready      (core_ready),
    .scan_en         (scan_en),
    .cfg_req         (editor_cfg_req),
    .cfg_write       (editor_cfg_write),
    .cfg_addr        (editor_cfg_addr),
    .cfg_wdata       (editor_cfg_wdata),
    .cfg_ack         (editor_cfg_ack),
    .cfg_rdata       (editor_cfg_rdata),
    .cfg_error       (editor_cfg_error)
  );

  // the top node always answers, since its registers stay out of the core reset.
  lpe_ring_node #(
    .NODE      (5),
    .DATA_BITS (CFG_NODE_DATA_BITS)
  ) u_ring_top (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .in_valid        (ring_valid[5]),
    .in_start        (ring_start[5]),
    .in_data         (ring_data[5]),
    .out_valid       (ring_valid[6]),
    .out_start       (ring_start[6]),
    .out_data        (ring_data[6]),
    .core_clk        (core_clk),
    .handshake_rst_n (ring_rst_core_n),
    .port_rst_n      (ring_rst_core_n),
    .core_ready      (1'b1),
    .scan_en         (scan_en),
    .cfg_req         (top_cfg_req),
    .cfg_write       (top_cfg_write),
    .cfg_addr        (top_cfg_addr),
    .cfg_wdata       (top_cfg_wdata),
    .cfg_ack         (top_cfg_ack),
    .cfg_rdata       (top_cfg_rdata),
    .cfg_error       (top_cfg_error)
  );

  assign ring_out_valid = ring_valid[6];
  assign ring_out_start = ring_start[6];
  assign ring_out_data = ring_data[6];

  // chains 10 and 11 hold the top's own flops and are stitched in layout.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[11:10];
  assign scan_out[11:10] = 2'b00;

endmodule
