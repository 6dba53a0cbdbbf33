diff -ruN a/rtl/editor/lpe_editor.sv b/rtl/editor/lpe_editor.sv
--- a/rtl/editor/lpe_editor.sv
+++ b/rtl/editor/lpe_editor.sv
@@ -1,7 +1,7 @@
 module lpe_editor
   import lpe_pkg::*;
 #(
-  parameter int HDR_MAX_BYTES = HDR_MAX_BYTES_BASE
+  parameter int HDR_MAX_BYTES = HDR_MAX_BYTES_FINAL
 ) (
   input  logic                          core_clk,
   input  logic                          rst_n,
diff -ruN a/rtl/editor/lpe_editor_channel.sv b/rtl/editor/lpe_editor_channel.sv
--- a/rtl/editor/lpe_editor_channel.sv
+++ b/rtl/editor/lpe_editor_channel.sv
@@ -2,7 +2,7 @@
   import lpe_pkg::*;
   import lpe_editor_pkg::*;
 #(
-  parameter int HDR_MAX_BYTES = HDR_MAX_BYTES_BASE
+  parameter int HDR_MAX_BYTES = HDR_MAX_BYTES_FINAL
 ) (
   input  logic                                    clk,
   input  logic                                    rst_n,
diff -ruN a/rtl/lane/lpe_lane.sv b/rtl/lane/lpe_lane.sv
--- a/rtl/lane/lpe_lane.sv
+++ b/rtl/lane/lpe_lane.sv
@@ -2,7 +2,7 @@
   import lpe_pkg::*;
 #(
   parameter int NUM_CONTEXTS = 12,
-  parameter int HDR_MAX_BYTES = HDR_MAX_BYTES_BASE
+  parameter int HDR_MAX_BYTES = HDR_MAX_BYTES_FINAL
 ) (
   input  logic                          core_clk,
   input  logic                          rst_n,
@@ -42,6 +42,8 @@
   logic                      sram_enable;
 
   logic [23:0]               dscp_tc_map;
+  logic                      entropy_enable;
+  logic [19:0]               entropy_seed;
 
   logic                      nh_lookup_en;
   logic [9:0]                nh_lookup_index;
@@ -86,6 +88,8 @@
   tunnel_fields_t            issue_level2;
   adj_fields_t               issue_adj;
   status_fields_t            issue_status;
+  logic [19:0]               issue_entropy_label;
+  logic [1:0]                issue_entropy_place;
   logic                      retire;
 
   logic                      count_cause_en;
@@ -114,6 +118,8 @@
     .desc_ready            (desc_ready),
     .desc_data             (desc_data),
     .dscp_tc_map           (dscp_tc_map),
+    .entropy_enable        (entropy_enable),
+    .entropy_seed          (entropy_seed),
     .nh_lookup_en          (nh_lookup_en),
     .nh_lookup_index       (nh_lookup_index),
     .nh_data               (nh_data),
@@ -141,6 +147,8 @@
     .issue_level2          (issue_level2),
     .issue_adj             (issue_adj),
     .issue_status          (issue_status),
+    .issue_entropy_label   (issue_entropy_label),
+    .issue_entropy_place   (issue_entropy_place),
     .retire                (retire),
     .count_cause_en        (count_cause_en),
     .count_cause           (count_cause),
@@ -217,6 +225,8 @@
     .issue_level2 (issue_level2),
     .issue_adj    (issue_adj),
     .issue_status (issue_status),
+    .issue_entropy_label (issue_entropy_label),
+    .issue_entropy_place (issue_entropy_place),
     .hdr_valid    (hdr_valid),
     .hdr_ready    (hdr_ready),
     .hdr_data     (hdr_data),
@@ -239,6 +249,8 @@
     .cfg_rdata       (cfg_rdata),
     .cfg_error       (cfg_error),
     .dscp_tc_map     (dscp_tc_map),
+    .entropy_enable  (entropy_enable),
+    .entropy_seed    (entropy_seed),
     .nh_free         (nh_free),
     .tunnel_free     (tunnel_free),
     .adj_free        (adj_free),
diff -ruN a/rtl/lane/lpe_lane_contexts.sv b/rtl/lane/lpe_lane_contexts.sv
--- a/rtl/lane/lpe_lane_contexts.sv
+++ b/rtl/lane/lpe_lane_contexts.sv
@@ -23,6 +23,8 @@
   input  logic [CTX_BITS-1:0] adj_ctx,
   input  adj_fields_t         adj_in,
   input  status_fields_t      status_in,
+  input  logic [19:0]         entropy_label_in,
+  input  logic [1:0]          entropy_place_in,
 
   input  logic [CTX_BITS-1:0] read_ctx,
   output desc_fields_t        desc_out,
@@ -30,7 +32,9 @@
   output tunnel_fields_t      level1_out,
   output tunnel_fields_t      level2_out,
   output adj_fields_t         adj_out,
-  output status_fields_t      status_out
+  output status_fields_t      status_out,
+  output logic [19:0]         entropy_label_out,
+  output logic [1:0]          entropy_place_out
 );
 
   desc_fields_t   desc_entry [NUM_CONTEXTS];
@@ -39,6 +43,8 @@
   tunnel_fields_t level2_entry [NUM_CONTEXTS];
   adj_fields_t    adj_entry [NUM_CONTEXTS];
   status_fields_t status_entry [NUM_CONTEXTS];
+  logic [19:0]    entropy_label_entry [NUM_CONTEXTS];
+  logic [1:0]     entropy_place_entry [NUM_CONTEXTS];
 
   // each field group of an entry is written once per packet, at the stage
   // that finds it, so every group has a clock gate of its own and no hold mux.
@@ -54,6 +60,8 @@
     tunnel_fields_t level2_q;
     adj_fields_t    adj_q;
     status_fields_t status_q;
+    logic [19:0]    entropy_label_q;
+    logic [1:0]     entropy_place_q;
 
     lpe_clock_gate u_desc_gate (
       .clk       (clk),
@@ -92,6 +100,7 @@
 
     always_ff @(posedge desc_clk) begin
       desc_q <= desc_in;
+      entropy_label_q <= entropy_label_in;
     end
 
     always_ff @(posedge nh_clk) begin
@@ -109,6 +118,7 @@
     always_ff @(posedge adj_clk) begin
       adj_q <= adj_in;
       status_q <= status_in;
+      entropy_place_q <= entropy_place_in;
     end
 
     assign desc_entry[i] = desc_q;
@@ -117,6 +127,8 @@
     assign level2_entry[i] = level2_q;
     assign adj_entry[i] = adj_q;
     assign status_entry[i] = status_q;
+    assign entropy_label_entry[i] = entropy_label_q;
+    assign entropy_place_entry[i] = entropy_place_q;
   end
 
   // read port for the stack builder
@@ -126,5 +138,7 @@
   assign level2_out = level2_entry[read_ctx];
   assign adj_out = adj_entry[read_ctx];
   assign status_out = status_entry[read_ctx];
+  assign entropy_label_out = entropy_label_entry[read_ctx];
+  assign entropy_place_out = entropy_place_entry[read_ctx];
 
 endmodule
diff -ruN a/rtl/lane/lpe_lane_header.sv b/rtl/lane/lpe_lane_header.sv
--- a/rtl/lane/lpe_lane_header.sv
+++ b/rtl/lane/lpe_lane_header.sv
@@ -2,7 +2,7 @@
   import lpe_pkg::*;
   import lpe_lane_pkg::*;
 #(
-  parameter int HDR_MAX_BYTES = HDR_MAX_BYTES_BASE
+  parameter int HDR_MAX_BYTES = HDR_MAX_BYTES_FINAL
 ) (
   input  logic                clk,
   input  logic                rst_n,
@@ -16,6 +16,8 @@
   input  tunnel_fields_t      issue_level2,
   input  adj_fields_t         issue_adj,
   input  status_fields_t      issue_status,
+  input  logic [19:0]         issue_entropy_label,
+  input  logic [1:0]          issue_entropy_place,
 
   output logic                hdr_valid,
   input  logic                hdr_ready,
@@ -29,7 +31,7 @@
 
   // label slots that fit the header bus after Ethernet, VLAN and EtherType
   localparam int MAX_LABELS = (HDR_MAX_BYTES - ETHERNET_BYTES - VLAN_BYTES) / LABEL_BYTES;
-  localparam int SOURCES = 5;
+  localparam int SOURCES = 7;
   localparam int TAIL_BYTES = 2 + LABEL_BYTES * MAX_LABELS;
 
   logic        out_ready;
@@ -45,6 +47,12 @@
   logic [2:0]  source_slot [SOURCES];
   logic [1:0]  level1_count;
   logic [1:0]  level2_count;
+  logic        pair_level1;
+  logic        pair_level2;
+  tunnel_fields_t pair_entry;
+  logic [31:0] indicator;
+  logic [2:0]  pair_slot;
+  logic [2:0]  level1_slot;
   logic [31:0] stack [MAX_LABELS];
 
   logic [31:0] stack_q [MAX_LABELS];
@@ -94,23 +102,38 @@
   assign level1_count = issue_level1.count;
   assign level2_count = issue_status.has_level2 ? issue_level2.count : 2'd0;
 
+  // the indicator takes label A's TTL and TC, and the entropy label repeats the TC with TTL 0
+  assign pair_level1 = issue_entropy_place[0];
+  assign pair_level2 = issue_entropy_place[1];
+  assign pair_entry = pair_level1 ? issue_level1 : issue_level2;
+  assign indicator = label_entry(ENTROPY_INDICATOR, pair_entry.tc_mode, pair_entry.tc_a, pair_entry.ttl_mode, pair_entry.pipe_ttl, 1'b0, issue_desc.uniform_tc, issue_desc.uniform_ttl);
+
   assign source_entry[0] = label_entry(issue_level2.label_a, issue_level2.tc_mode, issue_level2.tc_a, issue_level2.ttl_mode, issue_level2.pipe_ttl, 1'b0, issue_desc.uniform_tc, issue_desc.uniform_ttl);
   assign source_entry[1] = label_entry(issue_level2.label_b, issue_level2.tc_mode, issue_level2.tc_b, issue_level2.ttl_mode, issue_level2.pipe_ttl, 1'b0, issue_desc.uniform_tc, issue_desc.uniform_ttl);
   assign source_entry[2] = label_entry(issue_level1.label_a, issue_level1.tc_mode, issue_level1.tc_a, issue_level1.ttl_mode, issue_level1.pipe_ttl, 1'b0, issue_desc.uniform_tc, issue_desc.uniform_ttl);
   assign source_entry[3] = label_entry(issue_level1.label_b, issue_level1.tc_mode, issue_level1.tc_b, issue_level1.ttl_mode, issue_level1.pipe_ttl, 1'b0, issue_desc.uniform_tc, issue_desc.uniform_ttl);
   assign source_entry[4] = label_entry(issue_nh.label, issue_nh.tc_mode, issue_nh.pipe_tc, issue_nh.ttl_mode, issue_nh.pipe_ttl, 1'b1, issue_desc.uniform_tc, issue_desc.uniform_ttl);
+  assign source_entry[5] = indicator;
+  assign source_entry[6] = {issue_entropy_label, indicator[11:9], 1'b0, 8'd0};
 
   assign source_present[0] = level2_count != 2'd0;
   assign source_present[1] = level2_count == 2'd2;
   assign source_present[2] = level1_count != 2'd0;
   assign source_present[3] = level1_count == 2'd2;
   assign source_present[4] = 1'b1;
+  assign source_present[5] = pair_level1 | pair_level2;
+  assign source_present[6] = pair_level1 | pair_level2;
+
+  assign level1_slot = {1'b0, level2_count} + (pair_level2 ? 3'd2 : 3'd0);
+  assign pair_slot = {1'b0, level2_count} + (pair_level1 ? {1'b0, level1_count} : 3'd0);
 
   assign source_slot[0] = 3'd0;
   assign source_slot[1] = 3'd1;
-  assign source_slot[2] = {1'b0, level2_count};
-  assign source_slot[3] = {1'b0, level2_count} + 3'd1;
-  assign source_slot[4] = {1'b0, level2_count} + {1'b0, level1_count};
+  assign source_slot[2] = level1_slot;
+  assign source_slot[3] = level1_slot + 3'd1;
+  assign source_slot[4] = level1_slot + {1'b0, level1_count} + (pair_level1 ? 3'd2 : 3'd0);
+  assign source_slot[5] = pair_slot;
+  assign source_slot[6] = pair_slot + 3'd1;
 
   // pack the present labels from slot 0
   always_comb begin
diff -ruN a/rtl/lane/lpe_lane_pkg.sv b/rtl/lane/lpe_lane_pkg.sv
--- a/rtl/lane/lpe_lane_pkg.sv
+++ b/rtl/lane/lpe_lane_pkg.sv
@@ -14,6 +14,10 @@
   localparam int LABEL_BYTES = 4;
   localparam int ERROR_HDR_BYTES = 18;
 
+  // entropy label indicator, and the reserved labels that an entropy label must avoid
+  localparam logic [19:0] ENTROPY_INDICATOR = 20'd7;
+  localparam logic [19:0] RESERVED_LABELS = 20'd16;
+
   typedef struct packed {
     logic [15:0] pkt_len;
     logic [7:0]  tag;
diff -ruN a/rtl/lane/lpe_lane_registers.sv b/rtl/lane/lpe_lane_registers.sv
--- a/rtl/lane/lpe_lane_registers.sv
+++ b/rtl/lane/lpe_lane_registers.sv
@@ -15,6 +15,8 @@
   output logic                          cfg_error,
 
   output logic [23:0]                   dscp_tc_map,
+  output logic                          entropy_enable,
+  output logic [19:0]                   entropy_seed,
 
   input  logic                          nh_free,
   input  logic                          tunnel_free,
@@ -99,8 +101,10 @@
   always_comb begin
     reg_error = 1'b0;
     reg_rdata = '0;
-    if (cfg_addr == LANE_REG_CONTROL || cfg_addr == LANE_REG_ENTROPY_SEED) begin
-      reg_rdata = '0;
+    if (cfg_addr == LANE_REG_CONTROL) begin
+      reg_rdata = {31'd0, entropy_enable};
+    end else if (cfg_addr == LANE_REG_ENTROPY_SEED) begin
+      reg_rdata = {12'd0, entropy_seed};
     end else if (cfg_addr == LANE_REG_DSCP_TC_MAP) begin
       reg_rdata = {8'd0, dscp_tc_map};
     end else if (cfg_addr == LANE_REG_ECC_INJECT) begin
@@ -180,6 +184,8 @@
       cfg_error <= 1'b0;
       dscp_tc_map <= '0;
       ecc_inject_q <= '0;
+      entropy_enable <= 1'b0;
+      entropy_seed <= '0;
     end else begin
       case (state_q)
         IDLE: begin
@@ -199,6 +205,12 @@
               if (cfg_write && !is_table && cfg_addr == LANE_REG_ECC_INJECT) begin
                 ecc_inject_q <= cfg_wdata[15:0];
               end
+              if (cfg_write && !is_table && cfg_addr == LANE_REG_CONTROL) begin
+                entropy_enable <= cfg_wdata[0];
+              end
+              if (cfg_write && !is_table && cfg_addr == LANE_REG_ENTROPY_SEED) begin
+                entropy_seed <= cfg_wdata[19:0];
+              end
             end
           end
         end
diff -ruN a/rtl/lane/lpe_lane_resolver.sv b/rtl/lane/lpe_lane_resolver.sv
--- a/rtl/lane/lpe_lane_resolver.sv
+++ b/rtl/lane/lpe_lane_resolver.sv
@@ -13,6 +13,8 @@
   output logic                      desc_ready,
   input  logic [DESC_BITS-1:0]      desc_data,
   input  logic [23:0]               dscp_tc_map,
+  input  logic                      entropy_enable,
+  input  logic [19:0]               entropy_seed,
 
   output logic                      nh_lookup_en,
   output logic [9:0]                nh_lookup_index,
@@ -45,6 +47,8 @@
   output tunnel_fields_t            issue_level2,
   output adj_fields_t               issue_adj,
   output status_fields_t            issue_status,
+  output logic [19:0]               issue_entropy_label,
+  output logic [1:0]                issue_entropy_place,
   input  logic                      retire,
 
   output logic                      count_cause_en,
@@ -75,6 +79,9 @@
   logic [LAST:5]             uniform_q;
   logic [LAST:7]             level2_q;
   logic [7:0]                adj_index_q;
+  logic [8:2]                entropy_on_q;
+  logic [LAST:7]             entropy_level1_q;
+  logic                      entropy_level2_q;
 
   logic                      desc_reserved;
   logic                      desc_range;
@@ -94,7 +101,8 @@
   logic [TN_NEXT_BITS-1:0]   tunnel_next;
   logic                      tunnel_invalid;
   logic                      tunnel_range;
-  logic                      tunnel_uniform;
+  logic                      level1_uniform;
+  logic                      level2_uniform;
   logic                      level1_error;
   logic [2:0]                level1_cause;
   logic                      level2_error;
@@ -104,6 +112,13 @@
   logic                      final_error;
   logic [2:0]                final_cause;
 
+  logic [19:0]               entropy_fold;
+  logic [19:0]               entropy_label;
+  logic                      tunnel_entropy;
+  logic                      level1_pair;
+  logic                      level2_pair;
+  logic [1:0]                entropy_place;
+
   // descriptor intake
   assign accept = desc_valid & desc_ready;
   assign desc_ready = ready_q & rst_n;
@@ -169,6 +184,10 @@
   assign desc_fields.uniform_ttl = desc_ttl - 8'd1;
   assign desc_fields.uniform_tc = dscp_tc_map[3 * class_index +: 3];
 
+  // entropy label from the flow hash and the seed, sampled with the map
+  assign entropy_fold = desc_q[DESC_HASH_LSB + 12 +: 20] ^ desc_q[DESC_HASH_LSB +: 20] ^ entropy_seed;
+  assign entropy_label = entropy_fold < RESERVED_LABELS ? entropy_fold | 20'h80000 : entropy_fold;
+
   assign nh_lookup_en = valid_q[1] & ~desc_reserved & ~desc_range;
   assign nh_lookup_index = desc_q[DESC_NH_LSB +: 10];
 
@@ -189,7 +208,13 @@
   assign tunnel_next = tunnel_data[TN_NEXT_LSB +: TN_NEXT_BITS];
   assign tunnel_invalid = ~tunnel_data[TN_VALID] | tunnel_count == 2'd3;
   assign tunnel_range = tunnel_kind & tunnel_next[8];
-  assign tunnel_uniform = tunnel_count != 2'd0 && !tunnel_data[TN_TTL_MODE];
+  assign tunnel_entropy = tunnel_data[TN_ENTROPY];
+
+  // one indicator and entropy label per packet, below the innermost entry that allows them
+  assign level1_pair = entropy_on_q[6] & tunnel_entropy;
+  assign level2_pair = entropy_on_q[8] & tunnel_entropy & ~entropy_level1_q[8];
+  assign level1_uniform = (tunnel_count != 2'd0 || level1_pair) && !tunnel_data[TN_TTL_MODE];
+  assign level2_uniform = (tunnel_count != 2'd0 || level2_pair) && !tunnel_data[TN_TTL_MODE];
 
   assign tunnel_fields.count = tunnel_count;
   assign tunnel_fields.label_a = tunnel_data[TN_LABEL_A_LSB +: 20];
@@ -257,6 +282,7 @@
 
   assign status_fields.error = final_error;
   assign status_fields.has_level2 = level2_q[9];
+  assign entropy_place = {entropy_level2_q, entropy_level1_q[9]};
 
   // control pipeline, one register per stage
   always_ff @(posedge clk) begin
@@ -267,6 +293,20 @@
     end
   end
 
+  // the entropy flags are reset, unlike the other stage data, so that they
+  // stay 0 from reset on while CONTROL[0] is 0
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      entropy_on_q <= '0;
+      entropy_level1_q <= '0;
+      entropy_level2_q <= 1'b0;
+    end else begin
+      entropy_on_q <= {entropy_on_q[7:2], entropy_enable};
+      entropy_level1_q <= {entropy_level1_q[LAST-1:7], level1_pair};
+      entropy_level2_q <= level2_q[8] & level2_pair;
+    end
+  end
+
   always_ff @(posedge clk) begin
     ctx_q[1] <= alloc_ptr;
     error_q[1] <= 1'b0;
@@ -299,7 +339,7 @@
     end
 
     // cycle 7
-    uniform_q[7] <= uniform_q[6] | tunnel_uniform;
+    uniform_q[7] <= uniform_q[6] | level1_uniform;
     level2_q[7] <= ~tunnel_kind;
     adj_index_q <= tunnel_next[7:0];
     if (!error_q[6]) begin
@@ -309,7 +349,7 @@
 
     // cycle 9
     if (level2_q[8]) begin
-      uniform_q[9] <= uniform_q[8] | tunnel_uniform;
+      uniform_q[9] <= uniform_q[8] | level2_uniform;
     end
     if (level2_q[8] && !error_q[8]) begin
       error_q[9] <= level2_error;
@@ -349,13 +389,17 @@
     .adj_ctx    (ctx_q[9]),
     .adj_in     (adj_fields),
     .status_in  (status_fields),
+    .entropy_label_in (entropy_label),
+    .entropy_place_in (entropy_place),
     .read_ctx   (issue_ptr),
     .desc_out   (issue_desc),
     .nh_out     (issue_nh),
     .level1_out (issue_level1),
     .level2_out (issue_level2),
     .adj_out    (issue_adj),
-    .status_out (issue_status)
+    .status_out (issue_status),
+    .entropy_label_out (issue_entropy_label),
+    .entropy_place_out (issue_entropy_place)
   );
 
   // counter events
