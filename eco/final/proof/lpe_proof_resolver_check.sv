module lpe_proof_resolver_check
  import lpe_pkg::*;
  import lpe_lane_pkg::*;
#(
  parameter int NUM_CONTEXTS = 12,
  localparam int CTX_BITS = $clog2(NUM_CONTEXTS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      desc_valid,
  input  logic [DESC_BITS-1:0]      desc_data,
  input  logic [23:0]               dscp_tc_map,
  input  logic [19:0]               entropy_seed,
  input  logic [NH_DATA_BITS-1:0]   nh_data,
  input  logic                      nh_correctable,
  input  logic                      nh_uncorrectable,
  input  logic [7:0]                tunnel_fast_adjacency,
  input  logic [WIDE_DATA_BITS-1:0] tunnel_data,
  input  logic                      tunnel_correctable,
  input  logic                      tunnel_uncorrectable,
  input  logic [WIDE_DATA_BITS-1:0] adj_data,
  input  logic                      adj_correctable,
  input  logic                      adj_uncorrectable,
  input  logic                      issue_ready,
  input  logic                      retire
);

  logic                      desc_ready;
  logic                      nh_lookup_en;
  logic [9:0]                nh_lookup_index;
  logic                      tunnel_first_en;
  logic                      tunnel_second_en;
  logic                      adj_lookup_en;
  logic [7:0]                adj_lookup_index;
  logic                      nh_free;
  logic                      tunnel_free;
  logic                      adj_free;
  logic                      issue_valid;
  desc_fields_t              issue_desc;
  nh_fields_t                issue_nh;
  tunnel_fields_t            issue_level1;
  tunnel_fields_t            issue_level2;
  adj_fields_t               issue_adj;
  status_fields_t            issue_status;
  logic [19:0]               issue_entropy_label;
  logic [1:0]                issue_entropy_place;
  logic                      count_cause_en;
  logic [2:0]                count_cause;
  logic [2:0]                count_corrected;
  logic [1:0] edges = '0;
  logic [CTX_BITS:0] held;
  logic [3:0]        in_flight;
  logic [3:0]        done_count;
  logic [5:0]        oldest;
  logic [5:0]        age [NUM_CONTEXTS];
  logic [5:0]        stage_ctx [1:9];

  function automatic logic [5:0] wrap(input logic [5:0] value);
    logic [5:0] result;
    result = value;
    if (result >= 6'(2 * NUM_CONTEXTS)) begin
      result -= 6'(2 * NUM_CONTEXTS);
    end
    if (result >= 6'(NUM_CONTEXTS)) begin
      result -= 6'(NUM_CONTEXTS);
    end
    return result;
  endfunction

  // contexts by age, the newest allocation first: the pipeline, then the
  // contexts waiting to issue, then those the stack builder holds
  always_comb begin
    in_flight = '0;
    done_count = '0;
    for (int k = 1; k <= 9; k++) begin
      in_flight += 4'(u_resolver.valid_q[k]);
    end
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      done_count += 4'(u_resolver.done_q[i]);
      age[i] = wrap(6'(u_resolver.alloc_ptr) + 6'(2 * NUM_CONTEXTS - 1 - i));
    end
    oldest = wrap(6'(u_resolver.alloc_ptr) + 6'(2 * NUM_CONTEXTS) - 6'(in_flight) - 6'(done_count));
    for (int k = 1; k <= 9; k++) begin
      stage_ctx[k] = 6'(u_resolver.alloc_ptr) + 6'(2 * NUM_CONTEXTS - 1);
      for (int j = 1; j < k; j++) begin
        stage_ctx[k] -= 6'(u_resolver.valid_q[j]);
      end
      stage_ctx[k] = wrap(stage_ctx[k]);
    end
  end

  lpe_lane_resolver #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_resolver (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .desc_valid             (desc_valid),
    .desc_data              (desc_data),
    .dscp_tc_map            (dscp_tc_map),
    .entropy_enable         (1'b0),
    .entropy_seed           (entropy_seed),
    .nh_data                (nh_data),
    .nh_correctable         (nh_correctable),
    .nh_uncorrectable       (nh_uncorrectable),
    .tunnel_fast_adjacency  (tunnel_fast_adjacency),
    .tunnel_data            (tunnel_data),
    .tunnel_correctable     (tunnel_correctable),
    .tunnel_uncorrectable   (tunnel_uncorrectable),
    .adj_data               (adj_data),
    .adj_correctable        (adj_correctable),
    .adj_uncorrectable      (adj_uncorrectable),
    .issue_ready            (issue_ready),
    .retire                 (retire),
    .desc_ready             (desc_ready),
    .nh_lookup_en           (nh_lookup_en),
    .nh_lookup_index        (nh_lookup_index),
    .tunnel_first_en        (tunnel_first_en),
    .tunnel_second_en       (tunnel_second_en),
    .adj_lookup_en          (adj_lookup_en),
    .adj_lookup_index       (adj_lookup_index),
    .nh_free                (nh_free),
    .tunnel_free            (tunnel_free),
    .adj_free               (adj_free),
    .issue_valid            (issue_valid),
    .issue_desc             (issue_desc),
    .issue_nh               (issue_nh),
    .issue_level1           (issue_level1),
    .issue_level2           (issue_level2),
    .issue_adj              (issue_adj),
    .issue_status           (issue_status),
    .issue_entropy_label    (issue_entropy_label),
    .issue_entropy_place    (issue_entropy_place),
    .count_cause_en         (count_cause_en),
    .count_cause            (count_cause),
    .count_corrected        (count_corrected)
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
      held <= held + (CTX_BITS+1)'(issue_valid & issue_ready) - (CTX_BITS+1)'(retire);
    end
  end

  // what the stack builder assumes of an issued context
  always_comb begin
    if (edges != 2'd2) begin
      assume (!rst_n);
    end
    if (retire) begin
      assume (held != '0);
    end
    if (edges == 2'd2 && issue_valid) begin
      assert (issue_entropy_place == 2'b00);
    end
    if (edges == 2'd2) begin
      assert (u_resolver.entropy_on_q == '0);
      assert (u_resolver.entropy_level1_q == '0);
      assert (!u_resolver.entropy_level2_q);
      assert (6'(u_resolver.used_q) == 6'(in_flight) + 6'(done_count) + 6'(held));
      assert (6'(u_resolver.issue_ptr) == oldest);
      assert (u_resolver.alloc_ptr < CTX_BITS'(NUM_CONTEXTS));
      assert (u_resolver.issue_ptr < CTX_BITS'(NUM_CONTEXTS));
      assert (u_resolver.used_q <= (CTX_BITS+1)'(NUM_CONTEXTS));
      assert (!u_resolver.ready_q || u_resolver.used_q < (CTX_BITS+1)'(NUM_CONTEXTS));
      for (int i = 0; i < NUM_CONTEXTS; i++) begin
        assert (u_resolver.done_q[i] == (age[i] >= 6'(in_flight) && age[i] < 6'(in_flight) + 6'(done_count)));
        if (u_resolver.done_q[i]) begin
          assert (u_resolver.u_contexts.entropy_place_entry[i] == 2'b00);
        end
        if (u_resolver.done_q[i] && !u_resolver.u_contexts.status_entry[i].error) begin
          assert (u_resolver.u_contexts.level1_entry[i].count != 2'd3);
          assert (!u_resolver.u_contexts.status_entry[i].has_level2 || u_resolver.u_contexts.level2_entry[i].count != 2'd3);
        end
      end
      for (int k = 1; k <= 9; k++) begin
        if (u_resolver.valid_q[k]) begin
          assert (6'(u_resolver.ctx_q[k]) == stage_ctx[k]);
        end
      end
      for (int k = 7; k <= 9; k++) begin
        if (u_resolver.valid_q[k] && !u_resolver.error_q[k]) begin
          assert (u_resolver.u_contexts.level1_entry[u_resolver.ctx_q[k]].count != 2'd3);
        end
      end
      if (u_resolver.valid_q[9] && !u_resolver.error_q[9] && u_resolver.level2_q[9]) begin
        assert (u_resolver.u_contexts.level2_entry[u_resolver.ctx_q[9]].count != 2'd3);
      end
    end
    if (edges == 2'd2 && issue_valid && !issue_status.error) begin
      assert (issue_level1.count != 2'd3);
      assert (!issue_status.has_level2 || issue_level2.count != 2'd3);
    end
  end

endmodule
