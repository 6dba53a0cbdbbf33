module lpe_editor_regs
  import lpe_pkg::*;
  import lpe_editor_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,

  input  logic                                                cfg_req,
  input  logic                                                cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]                            cfg_addr,
  output logic                                                cfg_ack,
  output logic [CFG_NODE_DATA_BITS-1:0]                       cfg_rdata,
  output logic                                                cfg_error,

  input  logic [CHANNELS-1:0][COUNTERS-1:0][COUNTER_BITS-1:0] counters
);

  logic                    defined;
  logic [1:0]              channel;
  logic [1:0]              counter;
  logic [COUNTER_BITS-1:0] read_data;

  // address decode
  assign channel = cfg_addr[5:4];
  assign counter = cfg_addr[1:0];
  assign defined = !cfg_write && (cfg_addr[CFG_ADDR_BITS-1:6] == '0) && (cfg_addr[3:2] == 2'b00);

  // four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
    end else if (cfg_req && !cfg_ack) begin
      cfg_ack <= 1'b1;
      cfg_error <= !defined;
    end else if (!cfg_req) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req && !cfg_ack) begin
      read_data <= defined ? counters[channel][counter] : '0;
    end
  end

  assign cfg_rdata = CFG_NODE_DATA_BITS'(read_data);

endmodule
