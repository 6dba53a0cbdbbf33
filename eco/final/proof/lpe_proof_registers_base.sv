module lpe_proof_registers_base
  import lpe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  input  logic [CFG_LANE_DATA_BITS-1:0] cfg_wdata,
  output logic                          cfg_ack,
  output logic [CFG_LANE_DATA_BITS-1:0] cfg_rdata_compared,
  output logic                          cfg_error,
  output logic [23:0]                   dscp_tc_map,
  output logic                          entropy_enable,
  input  logic                          nh_free,
  input  logic                          tunnel_free,
  input  logic                          adj_free,
  output logic                          nh_read,
  output logic                          nh_write,
  output logic                          tunnel_read,
  output logic                          tunnel_write,
  output logic                          adj_read,
  output logic                          adj_write,
  output logic [9:0]                    table_index,
  output logic [127:0]                  table_code,
  input  logic [63:0]                   nh_raw,
  input  logic [127:0]                  tunnel_raw,
  input  logic [127:0]                  adj_raw,
  input  logic                          count_packet,
  input  logic                          count_cause_en,
  input  logic [2:0]                    count_cause,
  input  logic [2:0]                    count_corrected
);

  logic [CFG_LANE_DATA_BITS-1:0] cfg_rdata;
  logic [CFG_LANE_DATA_BITS-1:0] wdata;

  // the port assumption: a write of CONTROL carries bit 0 clear
  assign wdata[CFG_LANE_DATA_BITS-1:1] = cfg_wdata[CFG_LANE_DATA_BITS-1:1];
  assign wdata[0] = cfg_wdata[0] & ~(cfg_req & cfg_write & cfg_addr == LANE_REG_CONTROL);

  lpe_lane_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .dscp_tc_map     (dscp_tc_map),
    .nh_free         (nh_free),
    .tunnel_free     (tunnel_free),
    .adj_free        (adj_free),
    .nh_read         (nh_read),
    .nh_write        (nh_write),
    .tunnel_read     (tunnel_read),
    .tunnel_write    (tunnel_write),
    .adj_read        (adj_read),
    .adj_write       (adj_write),
    .table_index     (table_index),
    .table_code      (table_code),
    .nh_raw          (nh_raw),
    .tunnel_raw      (tunnel_raw),
    .adj_raw         (adj_raw),
    .count_packet    (count_packet),
    .count_cause_en  (count_cause_en),
    .count_cause     (count_cause),
    .count_corrected (count_corrected)
  );

  lpe_proof_seed_read u_seed_read (
    .clk                (clk),
    .idle               (u_registers.state_q == 3'd0),
    .table_done         (u_registers.table_done),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_rdata          (cfg_rdata),
    .cfg_rdata_compared (cfg_rdata_compared)
  );

  assign entropy_enable = 1'b0;

endmodule
