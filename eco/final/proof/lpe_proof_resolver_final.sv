module lpe_proof_resolver_final
  import lpe_pkg::*;
  import lpe_lane_pkg::*;
#(
  parameter int NUM_CONTEXTS = 12,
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
  output logic [2:0]                count_corrected,
  input  logic [19:0]               entropy_seed
);

  logic [19:0] issue_entropy_label;
  logic [1:0]  issue_entropy_place;

  lpe_lane_resolver #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_resolver (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .desc_valid             (desc_valid),
    .desc_ready             (desc_ready),
    .desc_data              (desc_data),
    .dscp_tc_map            (dscp_tc_map),
    .entropy_enable         (1'b0),
    .entropy_seed           (entropy_seed),
    .nh_lookup_en           (nh_lookup_en),
    .nh_lookup_index        (nh_lookup_index),
    .nh_data                (nh_data),
    .nh_correctable         (nh_correctable),
    .nh_uncorrectable       (nh_uncorrectable),
    .tunnel_first_en        (tunnel_first_en),
    .tunnel_second_en       (tunnel_second_en),
    .tunnel_fast_adjacency  (tunnel_fast_adjacency),
    .tunnel_data            (tunnel_data),
    .tunnel_correctable     (tunnel_correctable),
    .tunnel_uncorrectable   (tunnel_uncorrectable),
    .adj_lookup_en          (adj_lookup_en),
    .adj_lookup_index       (adj_lookup_index),
    .adj_data               (adj_data),
    .adj_correctable        (adj_correctable),
    .adj_uncorrectable      (adj_uncorrectable),
    .nh_free                (nh_free),
    .tunnel_free            (tunnel_free),
    .adj_free               (adj_free),
    .issue_valid            (issue_valid),
    .issue_ready            (issue_ready),
    .issue_desc             (issue_desc),
    .issue_nh               (issue_nh),
    .issue_level1           (issue_level1),
    .issue_level2           (issue_level2),
    .issue_adj              (issue_adj),
    .issue_status           (issue_status),
    .issue_entropy_label    (issue_entropy_label),
    .issue_entropy_place    (issue_entropy_place),
    .retire                 (retire),
    .count_cause_en         (count_cause_en),
    .count_cause            (count_cause),
    .count_corrected        (count_corrected)
  );

  // with the enable at 0 the entropy flags stay clear
  always_comb begin
    assert (u_resolver.entropy_on_q == '0);
    assert (u_resolver.entropy_level1_q == '0);
    assert (!u_resolver.entropy_level2_q);
  end

endmodule
