module lpe_lane_resolver
  import lpe_pkg::*;
  import lpe_lane_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8,
  localparam int CTX_BITS = $clog2(NUM_CONTEXTS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [DESC_BITS-1:0]      desc_data,
  input  logic [23:0]               dscp_tc_map,

  output logic                      nh_lookup_en,
  output logic [9:0]                nh_lookup_index,
  input  logic [NH_DATA_BITS-1:0]   nh_data,
  input  logic                      nh_correctable,
  input  logic                      nh_uncorrectable,

  output logic                      tunnel_first_en,
  output logic                      tunnel_second_en,
  input  logic [7:0]                tunnel_fast_adjacency,
  input  logic [WIDE_DATA_BITS-1:0] tunnel_data,
  input  logic                      tunnel_correctable,
  input  logic                      tunnel_uncorrectable,

  output logic                      adj_lookup_en,
  output logic [7:0]                adj_lookup_index,
  input  logic [WIDE_DATA_BITS-1:0] adj_data,
  input  logic                      adj_correctable,
  input  logic                      adj_uncorrectable,

  output logic                      nh_free,
  output logic                      tunnel_free,
  output logic                      adj_free,

  output logic                      issue_valid,
  input  logic                      issue_ready,
  output desc_fields_t              issue_desc,
  output nh_fields_t                issue_nh,
  output tunnel_fields_t            issue_level1,
  output tunnel_fields_t            issue_level2,
  output adj_fields_t               issue_adj,
  output status_fields_t            issue_status,
  input  logic                      retire,

  output logic                      count_cause_en,
  output logic [2:0]                count_cause,
  output logic [2:0]                count_corrected
);

  localparam int LAST = 9;

  logic                      accept;
  logic                      desc_clk;
  logic [DESC_BITS-1:0]      desc_q;
  logic                      ready_q;
  logic [1:0]                gap_q;
  logic [1:0]                gap_next;
  logic [CTX_BITS:0]         used_q;
  logic [CTX_BITS:0]         used_next;
  logic [CTX_BITS-1:0]       alloc_ptr;
  logic [CTX_BITS-1:0]       issue_ptr;
  logic [NUM_CONTEXTS-1:0]   done_q;
  logic                      issue;

  logic [LAST:1]             valid_q;
  logic [CTX_BITS-1:0]       ctx_q [1:LAST];
  logic [LAST:1]             error_q;
  logic [2:0]                cause_q [1:LAST];
  logic [LAST:2]             ttl_low_q;
  logic [LAST:5]             uniform_q;
  logic [LAST:7]             level2_q;
  logic [7:0]                adj_index_q;

  logic                      desc_reserved;
  logic                      desc_range;
  logic [7:0]                desc_ttl;
  logic [2:0]                class_index;
  desc_fields_t              desc_fields;
  nh_fields_t                nh_fields;
  tunnel_fields_t            tunnel_fields;
  adj_fields_t               adj_fields;
  status_fields_t            status_fields;

  logic                      nh_invalid;
  logic                      nh_error;
  logic [2:0]                nh_cause;
  logic [1:0]                tunnel_count;
  logic                      tunnel_kind;
  logic [TN_NEXT_BITS-1:0]   tunnel_next;
  logic                      tunnel_invalid;
  logic                      tunnel_range;
  logic                      tunnel_uniform;
  logic                      level1_error;
  logic [2:0]                level1_cause;
  logic                      level2_error;
  logic [2:0]                level2_cause;
  logic                      adj_invalid;
  logic                      ttl_expired;
  logic                      final_error;
  logic [2:0]                final_cause;

  // descriptor intake
  assign accept = desc_valid & desc_ready;
  assign desc_ready = ready_q & rst_n;

  lpe_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_q <= desc_data;
  end

  // one descriptor per 3 cycles, and only while a context is free
  assign gap_next = accept ? 2'd2 : (gap_q != 2'd0 ? gap_q - 2'd1 : 2'd0);
  assign used_next = used_q + (CTX_BITS+1)'(accept) - (CTX_BITS+1)'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      gap_q <= 2'd0;
      used_q <= '0;
    end else begin
      ready_q <= gap_next == 2'd0 && used_next < (CTX_BITS+1)'(NUM_CONTEXTS);
      gap_q <= gap_next;
      used_q <= used_next;
    end
  end

  // contexts are allocated, issued and retired in descriptor order
  assign issue_valid = done_q[issue_ptr];
  assign issue = issue_valid & issue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      issue_ptr <= '0;
      done_q <= '0;
    end else begin
      if (accept) begin
        alloc_ptr <= alloc_ptr == CTX_BITS'(NUM_CONTEXTS - 1) ? '0 : alloc_ptr + 1'b1;
      end
      if (issue) begin
        issue_ptr <= issue_ptr == CTX_BITS'(NUM_CONTEXTS - 1) ? '0 : issue_ptr + 1'b1;
        done_q[issue_ptr] <= 1'b0;
      end
      if (valid_q[9]) begin
        done_q[ctx_q[9]] <= 1'b1;
      end
    end
  end

  // descriptor checks and fields, cycle 2
  assign desc_reserved = desc_q[DESC_RSVD_LSB +: 8] != '0;
  assign desc_range = desc_q[DESC_NH_LSB + 10 +: DESC_NH_BITS - 10] != '0;
  assign desc_ttl = desc_q[DESC_TTL_LSB +: 8];
  assign class_index = desc_q[DESC_TOS_LSB + 5 +: 3];

  assign desc_fields.pkt_len = desc_q[DESC_LEN_LSB +: 16];
  assign desc_fields.tag = desc_q[DESC_TAG_LSB +: 8];
  assign desc_fields.uniform_ttl = desc_ttl - 8'd1;
  assign desc_fields.uniform_tc = dscp_tc_map[3 * class_index +: 3];

  assign nh_lookup_en = valid_q[1] & ~desc_reserved & ~desc_range;
  assign nh_lookup_index = desc_q[DESC_NH_LSB +: 10];

  // next-hop checks, cycle 5
  assign nh_fields.label = nh_data[NH_LABEL_LSB +: 20];
  assign nh_fields.ttl_mode = nh_data[NH_TTL_MODE];
  assign nh_fields.tc_mode = nh_data[NH_TC_MODE];
  assign nh_fields.pipe_ttl = nh_data[NH_PIPE_TTL_LSB +: 8];
  assign nh_fields.pipe_tc = nh_data[NH_PIPE_TC_LSB +: 3];

  assign nh_invalid = ~nh_data[NH_VALID];
  assign nh_error = nh_uncorrectable | nh_invalid;
  assign nh_cause = nh_uncorrectable ? CAUSE_UNCORRECTABLE : CAUSE_INVALID;

  // tunnel checks, cycle 7 for level 1 and cycle 9 for level 2
  assign tunnel_count = tunnel_data[TN_COUNT_LSB +: 2];
  assign tunnel_kind = tunnel_data[TN_NEXT_KIND];
  assign tunnel_next = tunnel_data[TN_NEXT_LSB +: TN_NEXT_BITS];
  assign tunnel_invalid = ~tunnel_data[TN_VALID] | tunnel_count == 2'd3;
  assign tunnel_range = tunnel_kind & tunnel_next[8];
  assign tunnel_uniform = tunnel_count != 2'd0 && !tunnel_data[TN_TTL_MODE];

  assign tunnel_fields.count = tunnel_count;
  assign tunnel_fields.label_a = tunnel_data[TN_LABEL_A_LSB +: 20];
  assign tunnel_fields.tc_a = tunnel_data[TN_TC_A_LSB +: 3];
  assign tunnel_fields.label_b = tunnel_data[TN_LABEL_B_LSB +: 20];
  assign tunnel_fields.tc_b = tunnel_data[TN_TC_B_LSB +: 3];
  assign tunnel_fields.ttl_mode = tunnel_data[TN_TTL_MODE];
  assign tunnel_fields.tc_mode = tunnel_data[TN_TC_MODE];
  assign tunnel_fields.pipe_ttl = tunnel_data[TN_PIPE_TTL_LSB +: 8];

  always_comb begin
    level1_error = 1'b1;
    if (tunnel_uncorrectable) begin
      level1_cause = CAUSE_UNCORRECTABLE;
    end else if (tunnel_invalid) begin
      level1_cause = CAUSE_INVALID;
    end else if (tunnel_range) begin
      level1_cause = CAUSE_INDEX_RANGE;
    end else begin
      level1_cause = CAUSE_INDEX_RANGE;
      level1_error = 1'b0;
    end
  end

  always_comb begin
    level2_error = 1'b1;
    if (tunnel_uncorrectable) begin
      level2_cause = CAUSE_UNCORRECTABLE;
    end else if (tunnel_invalid) begin
      level2_cause = CAUSE_INVALID;
    end else if (!tunnel_kind) begin
      level2_cause = CAUSE_TUNNEL_DEPTH;
    end else if (tunnel_range) begin
      level2_cause = CAUSE_INDEX_RANGE;
    end else begin
      level2_cause = CAUSE_INDEX_RANGE;
      level2_error = 1'b0;
    end
  end

  // adjacency checks and the TTL rule, cycle 10
  assign adj_fields.dmac = adj_data[ADJ_DMAC_LSB +: 48];
  assign adj_fields.smac = adj_data[ADJ_SMAC_LSB +: 48];
  assign adj_fields.vlan = adj_data[ADJ_VLAN];
  assign adj_fields.tci = adj_data[ADJ_TCI_LSB +: 16];

  assign adj_invalid = ~adj_data[ADJ_VALID];
  assign ttl_expired = uniform_q[9] & ttl_low_q[9];

  always_comb begin
    final_error = 1'b1;
    if (error_q[9]) begin
      final_cause = cause_q[9];
    end else if (adj_uncorrectable) begin
      final_cause = CAUSE_UNCORRECTABLE;
    end else if (adj_invalid) begin
      final_cause = CAUSE_INVALID;
    end else if (ttl_expired) begin
      final_cause = CAUSE_TTL_EXPIRED;
    end else begin
      final_cause = CAUSE_TTL_EXPIRED;
      final_error = 1'b0;
    end
  end

  assign status_fields.error = final_error;
  assign status_fields.has_level2 = level2_q[9];

  // control pipeline, one register per stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST-1:1], accept};
    end
  end

  always_ff @(posedge clk) begin
    ctx_q[1] <= alloc_ptr;
    error_q[1] <= 1'b0;
    cause_q[1] <= CAUSE_RESERVED_BITS;
    for (int k = 2; k <= LAST; k++) begin
      ctx_q[k] <= ctx_q[k-1];
      error_q[k] <= error_q[k-1];
      cause_q[k] <= cause_q[k-1];
    end
    ttl_low_q[2] <= desc_ttl <= 8'd1;
    for (int k = 3; k <= LAST; k++) begin
      ttl_low_q[k] <= ttl_low_q[k-1];
    end
    for (int k = 6; k <= LAST; k++) begin
      uniform_q[k] <= uniform_q[k-1];
    end
    for (int k = 8; k <= LAST; k++) begin
      level2_q[k] <= level2_q[k-1];
    end

    // cycle 2
    error_q[2] <= desc_reserved | desc_range;
    cause_q[2] <= desc_reserved ? CAUSE_RESERVED_BITS : CAUSE_INDEX_RANGE;

    // cycle 5
    uniform_q[5] <= ~nh_fields.ttl_mode;
    if (!error_q[4]) begin
      error_q[5] <= nh_error;
      cause_q[5] <= nh_cause;
    end

    // cycle 7
    uniform_q[7] <= uniform_q[6] | tunnel_uniform;
    level2_q[7] <= ~tunnel_kind;
    adj_index_q <= tunnel_next[7:0];
    if (!error_q[6]) begin
      error_q[7] <= level1_error;
      cause_q[7] <= level1_cause;
    end

    // cycle 9
    if (level2_q[8]) begin
      uniform_q[9] <= uniform_q[8] | tunnel_uniform;
    end
    if (level2_q[8] && !error_q[8]) begin
      error_q[9] <= level2_error;
      cause_q[9] <= level2_cause;
    end
  end

  // lookups and free table slots
  assign tunnel_first_en = valid_q[3] & ~error_q[3];
  assign tunnel_second_en = valid_q[5] & ~error_q[5];
  assign adj_lookup_en = valid_q[7] & ~error_q[7];
  assign adj_lookup_index = level2_q[7] ? tunnel_fast_adjacency : adj_index_q;

  assign nh_free = ~valid_q[1];
  assign tunnel_free = ~valid_q[3] & ~valid_q[5];
  assign adj_free = ~valid_q[7];

  // context storage
  lpe_lane_contexts #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_contexts (
    .clk        (clk),
    .scan_en    (scan_en),
    .desc_en    (valid_q[1]),
    .desc_ctx   (ctx_q[1]),
    .desc_in    (desc_fields),
    .nh_en      (valid_q[4]),
    .nh_ctx     (ctx_q[4]),
    .nh_in      (nh_fields),
    .level1_en  (valid_q[6]),
    .level1_ctx (ctx_q[6]),
    .level1_in  (tunnel_fields),
    .level2_en  (valid_q[8] & level2_q[8]),
    .level2_ctx (ctx_q[8]),
    .level2_in  (tunnel_fields),
    .adj_en     (valid_q[9]),
    .adj_ctx    (ctx_q[9]),
    .adj_in     (adj_fields),
    .status_in  (status_fields),
    .read_ctx   (issue_ptr),
    .desc_out   (issue_desc),
    .nh_out     (issue_nh),
    .level1_out (issue_level1),
    .level2_out (issue_level2),
    .adj_out    (issue_adj),
    .status_out (issue_status)
  );

  // counter events
  assign count_cause_en = valid_q[9] & final_error;
  assign count_cause = final_cause;
  assign count_corrected[0] = valid_q[4] & ~error_q[4] & nh_correctable;
  assign count_corrected[1] = (valid_q[6] & ~error_q[6] | valid_q[8] & ~error_q[8] & level2_q[8]) & tunnel_correctable;
  assign count_corrected[2] = valid_q[9] & ~error_q[9] & adj_correctable;

endmodule
