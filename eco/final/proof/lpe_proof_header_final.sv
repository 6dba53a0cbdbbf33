module lpe_proof_header_final
  import lpe_pkg::*;
  import lpe_lane_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                issue_valid,
  output logic                issue_ready,
  input  desc_fields_t        issue_desc,
  input  nh_fields_t          issue_nh,
  input  tunnel_fields_t      issue_level1,
  input  tunnel_fields_t      issue_level2,
  input  adj_fields_t         issue_adj,
  input  status_fields_t      issue_status,
  input  logic [19:0]         issue_entropy_label,
  input  logic [1:0]          issue_entropy_place,
  output logic                hdr_valid,
  input  logic                hdr_ready,
  output logic [HDR_BITS-1:0] hdr_data,
  output logic [5:0]          hdr_len,
  output logic [15:0]         hdr_pkt_len,
  output logic [7:0]          hdr_tag,
  output logic                hdr_error,
  output logic                retire
);

  tunnel_fields_t level1;
  tunnel_fields_t level2;

  // input assumption: a context that issues without error has label counts of at most 2
  always_comb begin
    level1 = issue_level1;
    level2 = issue_level2;
    if (issue_valid && !issue_status.error && issue_level1.count == 2'd3) begin
      level1.count = 2'd2;
    end
    if (issue_valid && !issue_status.error && issue_status.has_level2 && issue_level2.count == 2'd3) begin
      level2.count = 2'd2;
    end
  end

  logic [1:0] place;

  // input assumption: a context that issues has no entropy pair
  assign place = issue_valid ? 2'b00 : issue_entropy_place;

  lpe_lane_header u_header (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_desc   (issue_desc),
    .issue_nh     (issue_nh),
    .issue_level1 (level1),
    .issue_level2 (level2),
    .issue_adj    (issue_adj),
    .issue_status (issue_status),
    .issue_entropy_label (issue_entropy_label),
    .issue_entropy_place (place),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_data     (hdr_data),
    .hdr_len      (hdr_len),
    .hdr_pkt_len  (hdr_pkt_len),
    .hdr_tag      (hdr_tag),
    .hdr_error    (hdr_error),
    .retire       (retire)
  );

endmodule
