module lpe_lane_header
  import lpe_pkg::*;
  import lpe_lane_pkg::*;
#(
  parameter int HDR_MAX_BYTES = HDR_MAX_BYTES_BASE
) (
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

  output logic                hdr_valid,
  input  logic                hdr_ready,
  output logic [HDR_BITS-1:0] hdr_data,
  output logic [5:0]          hdr_len,
  output logic [15:0]         hdr_pkt_len,
  output logic [7:0]          hdr_tag,
  output logic                hdr_error,
  output logic                retire
);

  // label slots that fit the header bus after Ethernet, VLAN and EtherType
  localparam int MAX_LABELS = (HDR_MAX_BYTES - ETHERNET_BYTES - VLAN_BYTES) / LABEL_BYTES;
  localparam int SOURCES = 5;
  localparam int TAIL_BYTES = 2 + LABEL_BYTES * MAX_LABELS;

  logic        out_ready;
  logic        load_stack;
  logic        load_header;
  logic        stack_valid_q;
  logic        header_valid_q;
  logic        stack_clk;
  logic        header_clk;

  logic [31:0] source_entry [SOURCES];
  logic        source_present [SOURCES];
  logic [2:0]  source_slot [SOURCES];
  logic [1:0]  level1_count;
  logic [1:0]  level2_count;
  logic [31:0] stack [MAX_LABELS];

  logic [31:0] stack_q [MAX_LABELS];
  logic [2:0]  label_count_q;
  adj_fields_t adj_q;
  logic [15:0] pkt_len_q;
  logic [7:0]  tag_q;
  logic        error_q;

  logic [7:0]  tail [TAIL_BYTES];
  logic [7:0]  header_bytes [HDR_BUS_BYTES];
  logic [HDR_BITS-1:0] packed_header;
  logic [5:0]  packed_len;

  // two-entry output pipeline, the context is released when its header leaves
  assign out_ready = ~header_valid_q | hdr_ready;
  assign load_header = stack_valid_q & out_ready;
  assign issue_ready = ~stack_valid_q | out_ready;
  assign load_stack = issue_valid & issue_ready;
  assign hdr_valid = header_valid_q & rst_n;
  assign retire = hdr_valid & hdr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_valid_q <= 1'b0;
      header_valid_q <= 1'b0;
    end else begin
      stack_valid_q <= load_stack | (stack_valid_q & ~out_ready);
      header_valid_q <= load_header | (header_valid_q & ~hdr_ready);
    end
  end

  // label entries, outermost first: level 2, level 1, service
  function automatic logic [31:0] label_entry(
    input logic [19:0] label,
    input logic        tc_pipe,
    input logic [2:0]  tc,
    input logic        ttl_pipe,
    input logic [7:0]  ttl,
    input logic        bottom,
    input logic [2:0]  uniform_tc,
    input logic [7:0]  uniform_ttl
  );
    return {label, tc_pipe ? tc : uniform_tc, bottom, ttl_pipe ? ttl : uniform_ttl};
  endfunction

  assign level1_count = issue_level1.count;
  assign level2_count = issue_status.has_level2 ? issue_level2.count : 2'd0;

  assign source_entry[0] = label_entry(issue_level2.label_a, issue_level2.tc_mode, issue_level2.tc_a, issue_level2.ttl_mode, issue_level2.pipe_ttl, 1'b0, issue_desc.uniform_tc, issue_desc.uniform_ttl);
  assign source_entry[1] = label_entry(issue_level2.label_b, issue_level2.tc_mode, issue_level2.tc_b, issue_level2.ttl_mode, issue_level2.pipe_ttl, 1'b0, issue_desc.uniform_tc, issue_desc.uniform_ttl);
  assign source_entry[2] = label_entry(issue_level1.label_a, issue_level1.tc_mode, issue_level1.tc_a, issue_level1.ttl_mode, issue_level1.pipe_ttl, 1'b0, issue_desc.uniform_tc, issue_desc.uniform_ttl);
  assign source_entry[3] = label_entry(issue_level1.label_b, issue_level1.tc_mode, issue_level1.tc_b, issue_level1.ttl_mode, issue_level1.pipe_ttl, 1'b0, issue_desc.uniform_tc, issue_desc.uniform_ttl);
  assign source_entry[4] = label_entry(issue_nh.label, issue_nh.tc_mode, issue_nh.pipe_tc, issue_nh.ttl_mode, issue_nh.pipe_ttl, 1'b1, issue_desc.uniform_tc, issue_desc.uniform_ttl);

  assign source_present[0] = level2_count != 2'd0;
  assign source_present[1] = level2_count == 2'd2;
  assign source_present[2] = level1_count != 2'd0;
  assign source_present[3] = level1_count == 2'd2;
  assign source_present[4] = 1'b1;

  assign source_slot[0] = 3'd0;
  assign source_slot[1] = 3'd1;
  assign source_slot[2] = {1'b0, level2_count};
  assign source_slot[3] = {1'b0, level2_count} + 3'd1;
  assign source_slot[4] = {1'b0, level2_count} + {1'b0, level1_count};

  // pack the present labels from slot 0
  always_comb begin
    for (int j = 0; j < MAX_LABELS; j++) begin
      stack[j] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        if (source_present[i] && source_slot[i] == 3'(j)) begin
          stack[j] = stack[j] | source_entry[i];
        end
      end
    end
  end

  // stack builder register
  lpe_clock_gate u_stack_gate (
    .clk       (clk),
    .enable    (load_stack),
    .scan_en   (scan_en),
    .gated_clk (stack_clk)
  );

  always_ff @(posedge stack_clk) begin
    stack_q <= stack;
    label_count_q <= source_slot[4] + 3'd1;
    adj_q <= issue_adj;
    pkt_len_q <= issue_desc.pkt_len;
    tag_q <= issue_desc.tag;
    error_q <= issue_status.error;
  end

  // header bytes: MACs, optional VLAN tag, EtherType, labels
  always_comb begin
    tail[0] = ETHERTYPE_MPLS[15:8];
    tail[1] = ETHERTYPE_MPLS[7:0];
    for (int j = 0; j < MAX_LABELS; j++) begin
      for (int k = 0; k < LABEL_BYTES; k++) begin
        tail[2 + LABEL_BYTES * j + k] = stack_q[j][8 * (3 - k) +: 8];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < HDR_BUS_BYTES; b++) begin
      header_bytes[b] = 8'h00;
    end
    for (int b = 0; b < 6; b++) begin
      header_bytes[b] = adj_q.dmac[8 * (5 - b) +: 8];
      header_bytes[6 + b] = adj_q.smac[8 * (5 - b) +: 8];
    end
    if (adj_q.vlan) begin
      header_bytes[12] = ETHERTYPE_VLAN[15:8];
      header_bytes[13] = ETHERTYPE_VLAN[7:0];
      header_bytes[14] = adj_q.tci[15:8];
      header_bytes[15] = adj_q.tci[7:0];
      for (int t = 0; t < TAIL_BYTES; t++) begin
        header_bytes[16 + t] = tail[t];
      end
    end else begin
      for (int t = 0; t < TAIL_BYTES; t++) begin
        header_bytes[12 + t] = tail[t];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < HDR_BUS_BYTES; b++) begin
      packed_header[8 * b +: 8] = error_q ? 8'h00 : header_bytes[b];
    end
  end

  assign packed_len = error_q ? 6'(ERROR_HDR_BYTES) : 6'(ETHERNET_BYTES) + (adj_q.vlan ? 6'(VLAN_BYTES) : 6'd0) + {1'b0, label_count_q, 2'b00};

  // lane output register
  lpe_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (load_header),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    hdr_data <= packed_header;
    hdr_len <= packed_len;
    hdr_pkt_len <= pkt_len_q;
    hdr_tag <= tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_error <= 1'b0;
    end else if (load_header) begin
      hdr_error <= error_q;
    end
  end

  // The check waits for a reset that it has seen: from a random power-up state
  // the header registers hold any value until the first reset reaches the lane.
  // Nothing but the assertion reads reset_seen_q, so synthesis drops it.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen_q && header_valid_q) begin
      assert (hdr_len <= 6'(HDR_MAX_BYTES))
        else $error("lpe_lane_header: header longer than HDR_MAX_BYTES");
    end
  end

endmodule
