module lpe_ring_access
  import lpe_pkg::*;
#(
  parameter int DATA_BITS = CFG_NODE_DATA_BITS
) (
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     core_ready,
  input  logic                     scan_en,

  // ring half, synchronized request
  input  logic                     request,
  input  logic                     request_write,
  input  logic [CFG_ADDR_BITS-1:0] request_addr,
  input  logic [DATA_BITS-1:0]     request_data,
  output logic                     acknowledge,
  output logic                     response_error,
  output logic [DATA_BITS-1:0]     response_data,

  // partition register port
  output logic                     cfg_req,
  output logic                     cfg_write,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [DATA_BITS-1:0]     cfg_wdata,
  input  logic                     cfg_ack,
  input  logic [DATA_BITS-1:0]     cfg_rdata,
  input  logic                     cfg_error
);

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_WAIT,
    HS_DONE
  } handshake_state_t;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_CLOSE
  } port_state_t;

  handshake_state_t     hs_state;
  port_state_t          port_state;
  logic                 start;
  logic                 launch;
  logic                 port_done;
  logic                 data_load;
  logic                 data_clk;
  logic                 write_q;
  logic [CFG_ADDR_BITS-1:0] addr_q;
  logic [DATA_BITS-1:0] data_q;

  // no access starts while this side is held in ring reset, where the request
  // can stay high for a few cycles and the port would repeat the write
  assign start = rst_n && (hs_state == HS_IDLE) && request && !acknowledge && (port_state == PORT_IDLE);
  assign launch = start && core_ready;
  assign port_done = (port_state == PORT_REQUEST) && cfg_ack && port_rst_n;

  // ring handshake
  // only the ring reset clears this side, so an access caught by a core reset
  // still ends with an acknowledge, and then with error status.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hs_state <= HS_IDLE;
      response_error <= 1'b0;
    end else begin
      case (hs_state)
        HS_IDLE: begin
          if (start) begin
            hs_state <= core_ready ? HS_WAIT : HS_DONE;
            response_error <= ~core_ready;
          end
        end
        HS_WAIT: begin
          if (port_done) begin
            hs_state <= HS_DONE;
            response_error <= cfg_error;
          end else if (port_state == PORT_IDLE) begin
            hs_state <= HS_DONE;
            response_error <= 1'b1;
          end
        end
        HS_DONE: begin
          if (!request) begin
            hs_state <= HS_IDLE;
          end
        end
        default: begin
          hs_state <= HS_IDLE;
        end
      endcase
    end
  end

  // raise the acknowledge a cycle after the response registers load
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= (hs_state == HS_DONE);
    end
  end

  // partition port
  // this side restarts with the partition behind it. After a ring reset it
  // finishes an access already started and drops the answer, because the
  // partition expects cfg_req to stay high until cfg_ack.
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (launch) begin
            port_state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (cfg_ack) begin
            port_state <= PORT_CLOSE;
          end
        end
        PORT_CLOSE: begin
          if (!cfg_ack) begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  assign cfg_req = (port_state == PORT_REQUEST);

  // request copy
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      write_q <= 1'b0;
      addr_q <= '0;
    end else if (launch) begin
      write_q <= request_write;
      addr_q <= request_addr;
    end
  end

  // a read returns its data in the write data register, which a read leaves unused
  assign data_load = launch | (port_done & ~write_q);

  lpe_clock_gate u_data_gate (
    .clk       (core_clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= launch ? request_data : cfg_rdata;
  end

  assign cfg_write = write_q;
  assign cfg_addr = addr_q;
  assign cfg_wdata = data_q;
  assign response_data = data_q;

endmodule
