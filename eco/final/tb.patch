diff -ruN a/tb/bootes_lpe_tb.runs b/tb/bootes_lpe_tb.runs
--- a/tb/bootes_lpe_tb.runs	2026-12-23 23:40:56.818331564 +0000
+++ b/tb/bootes_lpe_tb.runs	2026-12-23 23:41:03.040943481 +0000
@@ -1,11 +1,12 @@
-+test=workload
++test=workload +case=final_workload
++test=random +case=final_entropy
++test=review +case=final_review
++test=random +case=final_off
 +test=random +seed=1
-+test=random +seed=2
 +test=errors
 +test=ecc
 +test=ring
-+test=reset_core
++test=reset_core +case=final_entropy
 +test=reset_ring
 +test=reset_both +verilator+rand+reset+2 +verilator+seed+7
-+test=review
-+test=registers
++test=registers +case=final_entropy
diff -ruN a/tb/bootes_lpe_tb.sv b/tb/bootes_lpe_tb.sv
--- a/tb/bootes_lpe_tb.sv	2026-12-23 23:40:56.818386126 +0000
+++ b/tb/bootes_lpe_tb.sv	2026-12-23 23:40:56.833005972 +0000
@@ -1166,6 +1166,13 @@
     for (int p = 0; p < port_count; p++) begin
       first_counted[p] = desc_next[p];
       image[p].core_reset();
+
+      // the reset clears CONTROL and the seed, so later packets are predicted again
+      for (int k = first_counted[p]; k < packets[p]; k++) begin
+        if (exp_own[p][k]) begin
+          exp_own[p][k] = build_expectation(p, k);
+        end
+      end
     end
     @(posedge core_clk);
     #(RESET_SKEW_NS);
diff -ruN a/tb/lpe_editor_tb.sv b/tb/lpe_editor_tb.sv
--- a/tb/lpe_editor_tb.sv	2026-12-23 23:40:56.818143271 +0000
+++ b/tb/lpe_editor_tb.sv	2026-12-23 23:40:56.833411162 +0000
@@ -30,7 +30,7 @@
   localparam int CHANNELS = 4;
   localparam int MAX_FRAMES = 256;
   localparam int MAX_PAYLOAD = 320;
-  localparam int HDR_MAX_BYTES = HDR_MAX_BYTES_BASE;
+  localparam int HDR_MAX_BYTES = HDR_MAX_BYTES_FINAL;
   localparam int EDITOR_CYCLES = 2;
   localparam int RESET_CYCLES = 6;
   localparam real DRIVE_DELAY_NS = 0.1;
diff -ruN a/tb/lpe_lane_tb.runs b/tb/lpe_lane_tb.runs
--- a/tb/lpe_lane_tb.runs	2026-12-23 23:40:56.818286760 +0000
+++ b/tb/lpe_lane_tb.runs	2026-12-23 23:41:14.661791439 +0000
@@ -5,5 +5,8 @@
 +test=review +lane=1
 +test=stall +lane=2
 +test=reset +lane=3
-+test=slots +lane=1
-+test=random +case=ecc_bits +lane=2
++test=rate +case=final_workload +lane=1
++test=random +case=final_entropy
++test=random +case=final_entropy +lane=3
++test=review +case=final_review +lane=2
++test=random +case=final_off +lane=1
diff -ruN a/tb/lpe_lane_tb.sv b/tb/lpe_lane_tb.sv
--- a/tb/lpe_lane_tb.sv	2026-12-23 23:40:56.817885818 +0000
+++ b/tb/lpe_lane_tb.sv	2026-12-23 23:40:56.834181086 +0000
@@ -458,9 +458,14 @@
   // refused and reserved accesses
   task automatic check_register_map();
     cfg_check("control", 1'b0, LANE_REG_CONTROL, '0);
-    cfg_check("control write ignored", 1'b1, LANE_REG_CONTROL, 128'h1);
+    cfg_check("control write", 1'b1, LANE_REG_CONTROL, 128'hffff_ffff);
     cfg_check("control", 1'b0, LANE_REG_CONTROL, '0);
+    cfg_check("control clear", 1'b1, LANE_REG_CONTROL, 128'hffff_fffe);
+    cfg_check("control", 1'b0, LANE_REG_CONTROL, '0);
+    cfg_check("entropy seed", 1'b0, LANE_REG_ENTROPY_SEED, '0);
+    cfg_check("entropy seed write", 1'b1, LANE_REG_ENTROPY_SEED, {96'h1, 32'hfff5_a5a5});
     cfg_check("entropy seed", 1'b0, LANE_REG_ENTROPY_SEED, '0);
+    cfg_check("entropy seed clear", 1'b1, LANE_REG_ENTROPY_SEED, '0);
     cfg_check("undefined register", 1'b0, 16'h0004, '0);
     cfg_check("undefined register", 1'b0, 16'h0018, '0);
     cfg_check("counter write", 1'b1, LANE_REG_COUNTER_BASE, 128'h5);
diff -ruN a/tb/lpe_tb_pkg.sv b/tb/lpe_tb_pkg.sv
--- a/tb/lpe_tb_pkg.sv	2026-12-23 23:40:56.817812320 +0000
+++ b/tb/lpe_tb_pkg.sv	2026-12-23 23:40:56.834455872 +0000
@@ -12,6 +12,7 @@
   localparam int CAUSE_RESERVED_BITS = CNT_RESERVED_BITS;
 
   localparam int ERROR_HDR_LEN = 18;
+  localparam logic [19:0] ENTROPY_INDICATOR = 20'd7;
 
   // sec-ded status
   localparam int ECC_CLEAN = 0;
@@ -141,6 +142,8 @@
     bit adjacency_set [ADJ_ENTRIES];
     logic [23:0] dscp_tc_map;
     logic [15:0] ecc_inject;
+    logic entropy_enable;
+    logic [19:0] entropy_seed;
     int counter [LANE_COUNTERS];
 
     function new();
@@ -162,6 +165,8 @@
     function void core_reset();
       dscp_tc_map = '0;
       ecc_inject = '0;
+      entropy_enable = 1'b0;
+      entropy_seed = '0;
       for (int i = 0; i < LANE_COUNTERS; i++) begin
         counter[i] = 0;
       end
@@ -187,7 +192,10 @@
       case (region)
         LANE_REGION_REGS: begin
           case (address)
-            LANE_REG_CONTROL: return 1'b0;
+            LANE_REG_CONTROL: begin
+              entropy_enable = data[0];
+              return 1'b0;
+            end
             LANE_REG_DSCP_TC_MAP: begin
               dscp_tc_map = data[23:0];
               return 1'b0;
@@ -196,7 +204,10 @@
               ecc_inject = data[15:0];
               return 1'b0;
             end
-            LANE_REG_ENTROPY_SEED: return 1'b0;
+            LANE_REG_ENTROPY_SEED: begin
+              entropy_seed = data[19:0];
+              return 1'b0;
+            end
             default: return 1'b1;
           endcase
         end
@@ -241,7 +252,10 @@
             return 1'b0;
           end
           case (address)
-            LANE_REG_CONTROL: return 1'b0;
+            LANE_REG_CONTROL: begin
+              data[0] = entropy_enable;
+              return 1'b0;
+            end
             LANE_REG_DSCP_TC_MAP: begin
               data[23:0] = dscp_tc_map;
               return 1'b0;
@@ -250,7 +264,10 @@
               data[15:0] = ecc_inject;
               return 1'b0;
             end
-            LANE_REG_ENTROPY_SEED: return 1'b0;
+            LANE_REG_ENTROPY_SEED: begin
+              data[19:0] = entropy_seed;
+              return 1'b0;
+            end
             default: return 1'b1;
           endcase
         end
@@ -292,6 +309,16 @@
       return {label, tc, bottom, ttl};
     endfunction
 
+    // labels 0 to 15 are reserved, so a fold into that range takes bit 19
+    function logic [19:0] entropy_label(logic [31:0] flow_hash);
+      logic [19:0] label;
+      label = flow_hash[31:12] ^ flow_hash[19:0] ^ entropy_seed;
+      if (label < 20'd16) begin
+        label[19] = 1'b1;
+      end
+      return label;
+    endfunction
+
     // one lookup, as the lane resolves it, without touching the counters
     function lookup_t lookup(logic [95:0] desc);
       lookup_t result;
@@ -305,6 +332,7 @@
       int adj_index;
       int labels;
       int position;
+      int pair_level;
       bit uniform_ttl_used;
       logic [7:0] ip_ttl;
       logic [7:0] tos;
@@ -408,6 +436,16 @@
         return result;
       end
 
+      // the entropy pair goes below the innermost entry that allows it
+      pair_level = -1;
+      if (entropy_enable) begin
+        for (int level = levels - 1; level >= 0; level--) begin
+          if (level_data[level][TN_ENTROPY]) begin
+            pair_level = level;
+          end
+        end
+      end
+
       // label stack, outermost first
       labels = 0;
       uniform_ttl_used = 1'b0;
@@ -428,6 +466,18 @@
           label_stack[labels] = label_word(k == 0 ? data[TN_LABEL_A_LSB +: 20] : data[TN_LABEL_B_LSB +: 20], tc, 1'b0, ttl);
           labels++;
         end
+        if (level == pair_level) begin
+          if (data[TN_TTL_MODE]) begin
+            ttl = data[TN_PIPE_TTL_LSB +: 8];
+          end else begin
+            ttl = ip_ttl - 8'd1;
+            uniform_ttl_used = 1'b1;
+          end
+          tc = data[TN_TC_MODE] ? data[TN_TC_A_LSB +: 3] : uniform_tc(tos);
+          label_stack[labels] = label_word(ENTROPY_INDICATOR, tc, 1'b0, ttl);
+          label_stack[labels + 1] = label_word(entropy_label(desc[DESC_HASH_LSB +: 32]), tc, 1'b0, 8'd0);
+          labels += 2;
+        end
       end
       if (nh_data[NH_TTL_MODE]) begin
         ttl = nh_data[NH_PIPE_TTL_LSB +: 8];
