module lpe_proof_header_check
  import lpe_pkg::*;
  import lpe_lane_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           issue_valid,
  input  desc_fields_t   issue_desc,
  input  nh_fields_t     issue_nh,
  input  tunnel_fields_t issue_level1,
  input  tunnel_fields_t issue_level2,
  input  adj_fields_t    issue_adj,
  input  status_fields_t issue_status,
  input  logic [19:0]    issue_entropy_label,
  input  logic [1:0]     issue_entropy_place,
  input  logic           hdr_ready
);

  logic                issue_ready;
  logic                hdr_valid;
  logic [HDR_BITS-1:0] hdr_data;
  logic [5:0]          hdr_len;
  logic [15:0]         hdr_pkt_len;
  logic [7:0]          hdr_tag;
  logic                hdr_error;
  logic                retire;
  logic [1:0]          edges = '0;
  logic [1:0]          held;

  lpe_proof_header_final u_header (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .issue_valid         (issue_valid),
    .issue_ready         (issue_ready),
    .issue_desc          (issue_desc),
    .issue_nh            (issue_nh),
    .issue_level1        (issue_level1),
    .issue_level2        (issue_level2),
    .issue_adj           (issue_adj),
    .issue_status        (issue_status),
    .issue_entropy_label (issue_entropy_label),
    .issue_entropy_place (issue_entropy_place),
    .hdr_valid           (hdr_valid),
    .hdr_ready           (hdr_ready),
    .hdr_data            (hdr_data),
    .hdr_len             (hdr_len),
    .hdr_pkt_len         (hdr_pkt_len),
    .hdr_tag             (hdr_tag),
    .hdr_error           (hdr_error),
    .retire              (retire)
  );

  // from reset
  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  // packets issued to the stack builder and not yet retired
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + 2'(issue_valid & issue_ready) - 2'(retire);
    end
  end

  // what the editor and the resolver assume of the stack builder
  always_comb begin
    if (edges != 2'd2) begin
      assume (!rst_n);
    end
    if (edges == 2'd2 && hdr_valid) begin
      assert (hdr_len <= 6'(HDR_MAX_BYTES_BASE));
    end
    if (edges == 2'd2 && retire) begin
      assert (held != 2'd0);
    end
    if (edges == 2'd2) begin
      assert (held != 2'd3);
    end
  end

endmodule
