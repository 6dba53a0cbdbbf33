module lpe_proof_hdr_reg_check
  import lpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [HDR_BITS+30:0]    in_data,
  input  logic                    out_ready
);

  logic                 in_ready;
  logic                 out_valid;
  logic [HDR_BITS+30:0] out_data;
  logic [1:0]           edges = '0;

  lpe_hdr_reg #(
    .WIDTH (HDR_BITS + 31)
  ) u_hdr_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // from reset
  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges != 2'd2) begin
      assume (!rst_n);
    end
    if (in_valid) begin
      assume (in_data[HDR_BITS +: 6] <= 6'(HDR_MAX_BYTES_BASE));
    end
    if (edges == 2'd2 && out_valid) begin
      assert (out_data[HDR_BITS +: 6] <= 6'(HDR_MAX_BYTES_BASE));
    end
  end

endmodule
