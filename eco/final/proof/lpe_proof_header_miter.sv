module lpe_proof_header_miter
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            issue_valid,
  input  logic [34:0]     issue_desc,
  input  logic [32:0]     issue_nh,
  input  logic [57:0]     issue_level1,
  input  logic [57:0]     issue_level2,
  input  logic [112:0]    issue_adj,
  input  logic [1:0]      issue_status,
  input  logic [19:0]     issue_entropy_label,
  input  logic [1:0]      issue_entropy_place,
  input  logic            hdr_ready
);

  logic            issue_ready_base;
  logic            issue_ready_final;
  logic            hdr_valid_base;
  logic            hdr_valid_final;
  logic [367:0]    hdr_data_base;
  logic [367:0]    hdr_data_final;
  logic [5:0]      hdr_len_base;
  logic [5:0]      hdr_len_final;
  logic [15:0]     hdr_pkt_len_base;
  logic [15:0]     hdr_pkt_len_final;
  logic [7:0]      hdr_tag_base;
  logic [7:0]      hdr_tag_final;
  logic            hdr_error_base;
  logic            hdr_error_final;
  logic            retire_base;
  logic            retire_final;
  logic [1:0]      edges = 2'd0;

  lpe_proof_header_base u_base (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .issue_valid          (issue_valid),
    .issue_desc           (issue_desc),
    .issue_nh             (issue_nh),
    .issue_level1         (issue_level1),
    .issue_level2         (issue_level2),
    .issue_adj            (issue_adj),
    .issue_status         (issue_status),
    .issue_entropy_label  (issue_entropy_label),
    .issue_entropy_place  (issue_entropy_place),
    .hdr_ready            (hdr_ready),
    .issue_ready          (issue_ready_base),
    .hdr_valid            (hdr_valid_base),
    .hdr_data             (hdr_data_base),
    .hdr_len              (hdr_len_base),
    .hdr_pkt_len          (hdr_pkt_len_base),
    .hdr_tag              (hdr_tag_base),
    .hdr_error            (hdr_error_base),
    .retire               (retire_base)
  );

  lpe_proof_header_final u_final (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .issue_valid          (issue_valid),
    .issue_desc           (issue_desc),
    .issue_nh             (issue_nh),
    .issue_level1         (issue_level1),
    .issue_level2         (issue_level2),
    .issue_adj            (issue_adj),
    .issue_status         (issue_status),
    .issue_entropy_label  (issue_entropy_label),
    .issue_entropy_place  (issue_entropy_place),
    .hdr_ready            (hdr_ready),
    .issue_ready          (issue_ready_final),
    .hdr_valid            (hdr_valid_final),
    .hdr_data             (hdr_data_final),
    .hdr_len              (hdr_len_final),
    .hdr_pkt_len          (hdr_pkt_len_final),
    .hdr_tag              (hdr_tag_final),
    .hdr_error            (hdr_error_final),
    .retire               (retire_final)
  );

  // from reset
  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges != 2'd2) begin
      assume (!rst_n);
    end
    if (edges == 2'd2) begin
      assert (issue_ready_base == issue_ready_final);
      assert (hdr_valid_base == hdr_valid_final);
      assert (hdr_data_base == hdr_data_final);
      assert (hdr_len_base == hdr_len_final);
      assert (hdr_pkt_len_base == hdr_pkt_len_final);
      assert (hdr_tag_base == hdr_tag_final);
      assert (hdr_error_base == hdr_error_final);
      assert (retire_base == retire_final);
    end
  end

endmodule
