module lpe_proof_seed_read
  import lpe_pkg::*;
(
  input  logic                          clk,
  input  logic                          idle,
  input  logic                          table_done,
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  input  logic [CFG_LANE_DATA_BITS-1:0] cfg_rdata,
  output logic [CFG_LANE_DATA_BITS-1:0] cfg_rdata_compared
);

  logic seed_read_q;

  // follows the enable of the read data register, so the mark lasts exactly as long as the seed is shown
  always_ff @(posedge clk) begin
    if ((idle && cfg_req) || table_done) begin
      seed_read_q <= idle && cfg_req && !cfg_write && cfg_addr == LANE_REG_ENTROPY_SEED;
    end
  end

  assign cfg_rdata_compared = seed_read_q ? '0 : cfg_rdata;

endmodule
