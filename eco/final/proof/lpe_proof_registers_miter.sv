module lpe_proof_registers_miter
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            cfg_req,
  input  logic                            cfg_write,
  input  logic [15:0]                      cfg_addr,
  input  logic [127:0]                    cfg_wdata,
  input  logic                            nh_free,
  input  logic                            tunnel_free,
  input  logic                            adj_free,
  input  logic [63:0]                     nh_raw,
  input  logic [127:0]                    tunnel_raw,
  input  logic [127:0]                    adj_raw,
  input  logic                            count_packet,
  input  logic                            count_cause_en,
  input  logic [2:0]                      count_cause,
  input  logic [2:0]                      count_corrected
);

  logic                            cfg_ack_base;
  logic                            cfg_ack_final;
  logic [127:0]                    cfg_rdata_compared_base;
  logic [127:0]                    cfg_rdata_compared_final;
  logic                            cfg_error_base;
  logic                            cfg_error_final;
  logic [23:0]                     dscp_tc_map_base;
  logic [23:0]                     dscp_tc_map_final;
  logic                            entropy_enable_base;
  logic                            entropy_enable_final;
  logic                            nh_read_base;
  logic                            nh_read_final;
  logic                            nh_write_base;
  logic                            nh_write_final;
  logic                            tunnel_read_base;
  logic                            tunnel_read_final;
  logic                            tunnel_write_base;
  logic                            tunnel_write_final;
  logic                            adj_read_base;
  logic                            adj_read_final;
  logic                            adj_write_base;
  logic                            adj_write_final;
  logic [9:0]                      table_index_base;
  logic [9:0]                      table_index_final;
  logic [127:0]                    table_code_base;
  logic [127:0]                    table_code_final;
  logic [1:0] edges = 2'd0;

  lpe_proof_registers_base u_base (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .nh_free            (nh_free),
    .tunnel_free        (tunnel_free),
    .adj_free           (adj_free),
    .nh_raw             (nh_raw),
    .tunnel_raw         (tunnel_raw),
    .adj_raw            (adj_raw),
    .count_packet       (count_packet),
    .count_cause_en     (count_cause_en),
    .count_cause        (count_cause),
    .count_corrected    (count_corrected),
    .cfg_ack            (cfg_ack_base),
    .cfg_rdata_compared (cfg_rdata_compared_base),
    .cfg_error          (cfg_error_base),
    .dscp_tc_map        (dscp_tc_map_base),
    .entropy_enable     (entropy_enable_base),
    .nh_read            (nh_read_base),
    .nh_write           (nh_write_base),
    .tunnel_read        (tunnel_read_base),
    .tunnel_write       (tunnel_write_base),
    .adj_read           (adj_read_base),
    .adj_write          (adj_write_base),
    .table_index        (table_index_base),
    .table_code         (table_code_base)
  );

  lpe_proof_registers_final u_final (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .nh_free            (nh_free),
    .tunnel_free        (tunnel_free),
    .adj_free           (adj_free),
    .nh_raw             (nh_raw),
    .tunnel_raw         (tunnel_raw),
    .adj_raw            (adj_raw),
    .count_packet       (count_packet),
    .count_cause_en     (count_cause_en),
    .count_cause        (count_cause),
    .count_corrected    (count_corrected),
    .cfg_ack            (cfg_ack_final),
    .cfg_rdata_compared (cfg_rdata_compared_final),
    .cfg_error          (cfg_error_final),
    .dscp_tc_map        (dscp_tc_map_final),
    .entropy_enable     (entropy_enable_final),
    .nh_read            (nh_read_final),
    .nh_write           (nh_write_final),
    .tunnel_read        (tunnel_read_final),
    .tunnel_write       (tunnel_write_final),
    .adj_read           (adj_read_final),
    .adj_write          (adj_write_final),
    .table_index        (table_index_final),
    .table_code         (table_code_final)
  );

  // from reset
  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  // the base side shows CONTROL[0] as 0, so the enable is compared with 0
  always_comb begin
    if (edges != 2'd2) begin
      assume (!rst_n);
    end
    if (edges == 2'd2) begin
      assert (cfg_ack_base == cfg_ack_final);
      assert (cfg_rdata_compared_base == cfg_rdata_compared_final);
      assert (cfg_error_base == cfg_error_final);
      assert (dscp_tc_map_base == dscp_tc_map_final);
      assert (entropy_enable_base == entropy_enable_final);
      assert (nh_read_base == nh_read_final);
      assert (nh_write_base == nh_write_final);
      assert (tunnel_read_base == tunnel_read_final);
      assert (tunnel_write_base == tunnel_write_final);
      assert (adj_read_base == adj_read_final);
      assert (adj_write_base == adj_write_final);
      assert (table_index_base == table_index_final);
      assert (table_code_base == table_code_final);
    end
  end

endmodule
