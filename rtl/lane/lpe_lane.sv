module lpe_lane
  import lpe_pkg::*;
#(
  parameter int NUM_CONTEXTS = 12,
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

  import lpe_lane_pkg::*;

  logic                      lane_rst_n;
  logic                      sram_enable;

  logic [23:0]               dscp_tc_map;

  logic                      nh_lookup_en;
  logic [9:0]                nh_lookup_index;
  logic [NH_TUNNEL_BITS-1:0] nh_fast_tunnel;
  logic [NH_DATA_BITS-1:0]   nh_data;
  logic                      nh_correctable;
  logic                      nh_uncorrectable;
  logic [63:0]               nh_raw;

  logic                      tunnel_first_en;
  logic                      tunnel_second_en;
  logic [7:0]                tunnel_fast_adjacency;
  logic [WIDE_DATA_BITS-1:0] tunnel_data;
  logic                      tunnel_correctable;
  logic                      tunnel_uncorrectable;
  logic [127:0]              tunnel_raw;

  logic                      adj_lookup_en;
  logic [7:0]                adj_lookup_index;
  logic [WIDE_DATA_BITS-1:0] adj_data;
  logic                      adj_correctable;
  logic                      adj_uncorrectable;
  logic [127:0]              adj_raw;

  logic                      nh_free;
  logic                      tunnel_free;
  logic                      adj_free;
  logic                      nh_cfg_read;
  logic                      nh_cfg_write;
  logic                      tunnel_cfg_read;
  logic                      tunnel_cfg_write;
  logic                      adj_cfg_read;
  logic                      adj_cfg_write;
  logic [9:0]                table_index;
  logic [127:0]              table_code;

  logic                      issue_valid;
  logic                      issue_ready;
  desc_fields_t              issue_desc;
  nh_fields_t                issue_nh;
  tunnel_fields_t            issue_level1;
  tunnel_fields_t            issue_level2;
  adj_fields_t               issue_adj;
  status_fields_t            issue_status;
  logic                      retire;

  logic                      count_cause_en;
  logic [2:0]                count_cause;
  logic [2:0]                count_corrected;

  // lane reset register
  always_ff @(posedge core_clk) begin
    lane_rst_n <= rst_n;
  end

  // table access is held off for the whole reset, and also in the first cycle
  // before the reset register has loaded, so that a reset leaves the tables as
  // they were and no macro enable is unknown at the first clock edge.
  assign sram_enable = rst_n & lane_rst_n;

  assign scan_out = '0;

  lpe_lane_resolver #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_resolver (
    .clk                   (core_clk),
    .rst_n                 (lane_rst_n),
    .scan_en               (scan_en),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_data             (desc_data),
    .dscp_tc_map           (dscp_tc_map),
    .nh_lookup_en          (nh_lookup_en),
    .nh_lookup_index       (nh_lookup_index),
    .nh_data               (nh_data),
    .nh_correctable        (nh_correctable),
    .nh_uncorrectable      (nh_uncorrectable),
    .tunnel_first_en       (tunnel_first_en),
    .tunnel_second_en      (tunnel_second_en),
    .tunnel_fast_adjacency (tunnel_fast_adjacency),
    .tunnel_data           (tunnel_data),
    .tunnel_correctable    (tunnel_correctable),
    .tunnel_uncorrectable  (tunnel_uncorrectable),
    .adj_lookup_en         (adj_lookup_en),
    .adj_lookup_index      (adj_lookup_index),
    .adj_data              (adj_data),
    .adj_correctable       (adj_correctable),
    .adj_uncorrectable     (adj_uncorrectable),
    .nh_free               (nh_free),
    .tunnel_free           (tunnel_free),
    .adj_free              (adj_free),
    .issue_valid           (issue_valid),
    .issue_ready           (issue_ready),
    .issue_desc            (issue_desc),
    .issue_nh              (issue_nh),
    .issue_level1          (issue_level1),
    .issue_level2          (issue_level2),
    .issue_adj             (issue_adj),
    .issue_status          (issue_status),
    .retire                (retire),
    .count_cause_en        (count_cause_en),
    .count_cause           (count_cause),
    .count_corrected       (count_corrected)
  );

  // table slices
  lpe_lane_nexthop u_nexthop (
    .clk           (core_clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .sram_enable   (sram_enable),
    .lookup_en     (nh_lookup_en),
    .lookup_index  (nh_lookup_index),
    .cfg_read      (nh_cfg_read),
    .cfg_write     (nh_cfg_write),
    .cfg_index     (table_index),
    .cfg_code      (table_code[63:0]),
    .raw_code      (nh_raw),
    .fast_tunnel   (nh_fast_tunnel),
    .data          (nh_data),
    .correctable   (nh_correctable),
    .uncorrectable (nh_uncorrectable)
  );

  lpe_lane_tunnel u_tunnel (
    .clk            (core_clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .sram_enable    (sram_enable),
    .first_en       (tunnel_first_en),
    .first_index    (nh_fast_tunnel),
    .second_en      (tunnel_second_en),
    .cfg_read       (tunnel_cfg_read),
    .cfg_write      (tunnel_cfg_write),
    .cfg_index      (table_index[8:0]),
    .cfg_code       (table_code),
    .raw_code       (tunnel_raw),
    .fast_adjacency (tunnel_fast_adjacency),
    .data           (tunnel_data),
    .correctable    (tunnel_correctable),
    .uncorrectable  (tunnel_uncorrectable)
  );

  lpe_lane_adjacency u_adjacency (
    .clk           (core_clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .sram_enable   (sram_enable),
    .lookup_en     (adj_lookup_en),
    .lookup_index  (adj_lookup_index),
    .cfg_read      (adj_cfg_read),
    .cfg_write     (adj_cfg_write),
    .cfg_index     (table_index[7:0]),
    .cfg_code      (table_code),
    .raw_code      (adj_raw),
    .data          (adj_data),
    .correctable   (adj_correctable),
    .uncorrectable (adj_uncorrectable)
  );

  // stack builder and lane output register
  lpe_lane_header #(
    .HDR_MAX_BYTES (HDR_MAX_BYTES)
  ) u_header (
    .clk          (core_clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_desc   (issue_desc),
    .issue_nh     (issue_nh),
    .issue_level1 (issue_level1),
    .issue_level2 (issue_level2),
    .issue_adj    (issue_adj),
    .issue_status (issue_status),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_data     (hdr_data),
    .hdr_len      (hdr_len),
    .hdr_pkt_len  (hdr_pkt_len),
    .hdr_tag      (hdr_tag),
    .hdr_error    (hdr_error),
    .retire       (retire)
  );

  lpe_lane_registers u_registers (
    .clk             (core_clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .dscp_tc_map     (dscp_tc_map),
    .nh_free         (nh_free),
    .tunnel_free     (tunnel_free),
    .adj_free        (adj_free),
    .nh_read         (nh_cfg_read),
    .nh_write        (nh_cfg_write),
    .tunnel_read     (tunnel_cfg_read),
    .tunnel_write    (tunnel_cfg_write),
    .adj_read        (adj_cfg_read),
    .adj_write       (adj_cfg_write),
    .table_index     (table_index),
    .table_code      (table_code),
    .nh_raw          (nh_raw),
    .tunnel_raw      (tunnel_raw),
    .adj_raw         (adj_raw),
    .count_packet    (retire),
    .count_cause_en  (count_cause_en),
    .count_cause     (count_cause),
    .count_corrected (count_corrected)
  );

endmodule
