module lpe_lane_contexts
  import lpe_lane_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8,
  localparam int CTX_BITS = $clog2(NUM_CONTEXTS)
) (
  input  logic                clk,
  input  logic                scan_en,

  input  logic                desc_en,
  input  logic [CTX_BITS-1:0] desc_ctx,
  input  desc_fields_t        desc_in,
  input  logic                nh_en,
  input  logic [CTX_BITS-1:0] nh_ctx,
  input  nh_fields_t          nh_in,
  input  logic                level1_en,
  input  logic [CTX_BITS-1:0] level1_ctx,
  input  tunnel_fields_t      level1_in,
  input  logic                level2_en,
  input  logic [CTX_BITS-1:0] level2_ctx,
  input  tunnel_fields_t      level2_in,
  input  logic                adj_en,
  input  logic [CTX_BITS-1:0] adj_ctx,
  input  adj_fields_t         adj_in,
  input  status_fields_t      status_in,

  input  logic [CTX_BITS-1:0] read_ctx,
  output desc_fields_t        desc_out,
  output nh_fields_t          nh_out,
  output tunnel_fields_t      level1_out,
  output tunnel_fields_t      level2_out,
  output adj_fields_t         adj_out,
  output status_fields_t      status_out
);

  desc_fields_t   desc_entry [NUM_CONTEXTS];
  nh_fields_t     nh_entry [NUM_CONTEXTS];
  tunnel_fields_t level1_entry [NUM_CONTEXTS];
  tunnel_fields_t level2_entry [NUM_CONTEXTS];
  adj_fields_t    adj_entry [NUM_CONTEXTS];
  status_fields_t status_entry [NUM_CONTEXTS];

  // each field group of an entry is written once per packet, at the stage
  // that finds it, so every group has a clock gate of its own and no hold mux.
  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_entry
    logic           desc_clk;
    logic           nh_clk;
    logic           level1_clk;
    logic           level2_clk;
    logic           adj_clk;
    desc_fields_t   desc_q;
    nh_fields_t     nh_q;
    tunnel_fields_t level1_q;
    tunnel_fields_t level2_q;
    adj_fields_t    adj_q;
    status_fields_t status_q;

    lpe_clock_gate u_desc_gate (
      .clk       (clk),
      .enable    (desc_en && desc_ctx == CTX_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (desc_clk)
    );

    lpe_clock_gate u_nh_gate (
      .clk       (clk),
      .enable    (nh_en && nh_ctx == CTX_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (nh_clk)
    );

    lpe_clock_gate u_level1_gate (
      .clk       (clk),
      .enable    (level1_en && level1_ctx == CTX_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (level1_clk)
    );

    lpe_clock_gate u_level2_gate (
      .clk       (clk),
      .enable    (level2_en && level2_ctx == CTX_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (level2_clk)
    );

    lpe_clock_gate u_adj_gate (
      .clk       (clk),
      .enable    (adj_en && adj_ctx == CTX_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (adj_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc_q <= desc_in;
    end

    always_ff @(posedge nh_clk) begin
      nh_q <= nh_in;
    end

    always_ff @(posedge level1_clk) begin
      level1_q <= level1_in;
    end

    always_ff @(posedge level2_clk) begin
      level2_q <= level2_in;
    end

    always_ff @(posedge adj_clk) begin
      adj_q <= adj_in;
      status_q <= status_in;
    end

    assign desc_entry[i] = desc_q;
    assign nh_entry[i] = nh_q;
    assign level1_entry[i] = level1_q;
    assign level2_entry[i] = level2_q;
    assign adj_entry[i] = adj_q;
    assign status_entry[i] = status_q;
  end

  // read port for the stack builder
  assign desc_out = desc_entry[read_ctx];
  assign nh_out = nh_entry[read_ctx];
  assign level1_out = level1_entry[read_ctx];
  assign level2_out = level2_entry[read_ctx];
  assign adj_out = adj_entry[read_ctx];
  assign status_out = status_entry[read_ctx];

endmodule
