module scan_pair (core_clk, rst_n, count_en, count, scan_en, scan_in, scan_out);
  input core_clk;
  input rst_n;
  input count_en;
  output [2:0] count;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire count0_n;
  wire count1_n;
  wire count2_n;
  wire count0_d;
  wire count1_d;
  wire count2_d;
  wire carry;
  wire count1_next;
  wire count2_next;
  wire gated_clk;
  wire enable0_n;
  wire enable1_n;
  wire enable0_d;
  wire enable1_d;
  wire enable0;
  wire link0;
  wire link1;

  // counter
  AND2x2_ASAP7_75t_L count0_reset (.A(rst_n), .B(count0_n), .Y(count0_d));
  XNOR2x2_ASAP7_75t_L count1_toggle (.A(count0_n), .B(count1_n), .Y(count1_next));
  AND2x2_ASAP7_75t_L count1_reset (.A(rst_n), .B(count1_next), .Y(count1_d));
  NOR2x1_ASAP7_75t_L count_carry (.A(count0_n), .B(count1_n), .Y(carry));
  XOR2x2_ASAP7_75t_L count2_toggle (.A(carry), .B(count2_n), .Y(count2_next));
  AND2x2_ASAP7_75t_L count2_reset (.A(rst_n), .B(count2_next), .Y(count2_d));
  INVx1_ASAP7_75t_L count0_out (.A(count0_n), .Y(count[0]));
  INVx1_ASAP7_75t_L count1_out (.A(count1_n), .Y(count[1]));
  INVx1_ASAP7_75t_L count2_out (.A(count2_n), .Y(count[2]));

  // enable pipeline, second stage behind a clock gate
  AND2x2_ASAP7_75t_L enable0_reset (.A(rst_n), .B(count_en), .Y(enable0_d));
  INVx1_ASAP7_75t_L enable0_value (.A(enable0_n), .Y(enable0));
  AND2x2_ASAP7_75t_L enable1_reset (.A(rst_n), .B(enable0), .Y(enable1_d));
  ICGx1_ASAP7_75t_L enable_gate (.GCLK(gated_clk), .ENA(enable0), .SE(scan_en), .CLK(core_clk));

  // chain 0: three flops with a buffer between the first two
  SDFHx1_ASAP7_75t_L \count_q[0]  (.QN(count0_n), .D(count0_d), .SE(scan_en), .SI(scan_in[0]), .CLK(core_clk));
  BUFx2_ASAP7_75t_L link_buffer (.A(count0_n), .Y(link0));
  SDFHx1_ASAP7_75t_L \count_q[1]  (.QN(count1_n), .D(count1_d), .SE(scan_en), .SI(link0), .CLK(core_clk));
  SDFHx1_ASAP7_75t_L \count_q[2]  (.QN(count2_n), .D(count2_d), .SE(scan_en), .SI(count1_n), .CLK(core_clk));
  BUFx2_ASAP7_75t_L scan_out_buffer0 (.A(count2_n), .Y(scan_out[0]));

  // chain 1: two flops with an inverter between them
  SDFHx1_ASAP7_75t_L \enable_q[0]  (.QN(enable0_n), .D(enable0_d), .SE(scan_en), .SI(scan_in[1]), .CLK(core_clk));
  INVx1_ASAP7_75t_L link_inverter (.A(enable0_n), .Y(link1));
  SDFHx1_ASAP7_75t_L \enable_q[1]  (.QN(enable1_n), .D(enable1_d), .SE(scan_en), .SI(link1), .CLK(gated_clk));
  BUFx2_ASAP7_75t_L scan_out_buffer1 (.A(enable1_n), .Y(scan_out[1]));
endmodule
