module lpe_top_regs
  import lpe_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          core_in_reset,

  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  input  logic [CFG_NODE_DATA_BITS-1:0] cfg_wdata,
  output logic                          cfg_ack,
  output logic [CFG_NODE_DATA_BITS-1:0] cfg_rdata,
  output logic                          cfg_error
);

  logic                          access;
  logic [CFG_NODE_DATA_BITS-1:0] scratch;
  logic [CFG_NODE_DATA_BITS-1:0] read_data;
  logic                          access_error;

  assign access = cfg_req & ~cfg_ack;

  // address decode
  always_comb begin
    read_data = '0;
    access_error = 1'b0;
    case (cfg_addr)
      TOP_REG_ID: begin
        read_data = TOP_ID_VALUE;
        access_error = cfg_write;
      end
      TOP_REG_SCRATCH: begin
        read_data = scratch;
      end
      TOP_REG_STATUS: begin
        read_data[0] = core_in_reset;
        access_error = cfg_write;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (access && cfg_write && cfg_addr == TOP_REG_SCRATCH) begin
      scratch <= cfg_wdata;
    end
  end

  // four-phase answer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else if (access) begin
      cfg_ack <= 1'b1;
      cfg_error <= access_error;
      cfg_rdata <= access_error ? '0 : read_data;
    end else if (!cfg_req) begin
      cfg_ack <= 1'b0;
    end
  end

endmodule
