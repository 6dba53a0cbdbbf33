module lpe_sram_256x64 (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic       ce;
  logic [7:0] addr;

  assign ce = rd_en | wr_en;
  assign addr = wr_en ? wr_addr : rd_addr;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // one access per cycle; unknown enables before reset are not judged
  always_ff @(posedge clk) begin
    assert (!(rd_en === 1'b1 && wr_en === 1'b1))
      else $error("lpe_sram_256x64: read and write in one cycle");
  end

endmodule
