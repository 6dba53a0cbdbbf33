module lpe_ring_node
  import lpe_pkg::*;
#(
  parameter int NODE = 0,
  parameter int DATA_BITS = CFG_NODE_DATA_BITS
) (
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     in_valid,
  input  logic                     in_start,
  input  logic [31:0]              in_data,
  output logic                     out_valid,
  output logic                     out_start,
  output logic [31:0]              out_data,

  input  logic                     core_clk,
  input  logic                     handshake_rst_n,
  input  logic                     port_rst_n,
  input  logic                     core_ready,
  input  logic                     scan_en,

  output logic                     cfg_req,
  output logic                     cfg_write,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [DATA_BITS-1:0]     cfg_wdata,
  input  logic                     cfg_ack,
  input  logic [DATA_BITS-1:0]     cfg_rdata,
  input  logic                     cfg_error
);

  localparam bit IS_LANE = (NODE < 4);
  localparam int MASK_BIT = IS_LANE ? RING_MASK_LSB + NODE : RING_MASK_LSB;
  localparam int DATA_WORDS = DATA_BITS / 32;
  localparam int FRAME_WORDS = 2 + RING_MAX_DATA_WORDS;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_PASS,
    RING_COLLECT,
    RING_CHECK,
    RING_REQUEST,
    RING_RELEASE,
    RING_SEND
  } ring_state_t;

  ring_state_t          state;
  logic [31:0]          words [FRAME_WORDS];
  logic [2:0]           index;
  logic                 status_error;
  logic                 request;
  logic                 request_core;
  logic                 acknowledge;
  logic                 acknowledge_ring;
  logic                 response_error;
  logic [DATA_BITS-1:0] request_data;
  logic [DATA_BITS-1:0] response_data;
  logic [31:0]          response_words [RING_MAX_DATA_WORDS];

  // incoming command
  logic [1:0] in_op;
  logic       serve_frame;
  logic       frame_start;
  logic       accepting;
  logic       forward;

  assign in_op = in_data[RING_OP_LSB +: 2];
  assign frame_start = in_valid & in_start;
  assign accepting = (state == RING_IDLE) || (state == RING_PASS) || (state == RING_COLLECT);

  always_comb begin
    serve_frame = 1'b0;
    if ((in_op == RING_OP_READ || in_op == RING_OP_WRITE)
        && in_data[RING_NODE_LSB +: 3] == 3'(NODE)
        && !in_data[RING_RESPONSE]) begin
      serve_frame = 1'b1;
    end
    if (IS_LANE && in_op == RING_OP_BROADCAST && in_data[MASK_BIT]) begin
      serve_frame = 1'b1;
    end
  end

  // words outside a frame are dropped, so after a reset nothing passes
  // before the next start and a frame cut by the reset has no effect.
  assign forward = in_valid & ((accepting & in_start & ~serve_frame) | ((state == RING_PASS) & ~in_start));

  // buffered command
  logic [1:0] op;
  logic [2:0] count;
  logic [2:0] data_count;
  logic [2:0] collect_last;
  logic [2:0] send_last;
  logic [2:0] needed;
  logic       count_error;
  logic       is_read;

  assign op = words[0][RING_OP_LSB +: 2];
  assign count = words[0][RING_COUNT_LSB +: 3];
  assign is_read = (op == RING_OP_READ);
  assign data_count = (count > 3'(RING_MAX_DATA_WORDS)) ? 3'(RING_MAX_DATA_WORDS) : count;
  assign collect_last = is_read ? 3'd1 : 3'd1 + data_count;
  assign send_last = 3'd1 + data_count;

  // words an access needs, by lane table
  always_comb begin
    needed = 3'd1;
    if (IS_LANE) begin
      case (words[1][15:12])
        LANE_REGION_NH: needed = 3'd2;
        LANE_REGION_TUNNEL: needed = 3'd4;
        LANE_REGION_ADJ: needed = 3'd4;
        default: needed = 3'd1;
      endcase
    end
  end

  assign count_error = (count == 3'd0) || (count > 3'(RING_MAX_DATA_WORDS)) || (count < needed);

  // frame control
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= RING_IDLE;
      index <= '0;
      status_error <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        RING_IDLE, RING_PASS, RING_COLLECT: begin
          if (frame_start) begin
            state <= serve_frame ? RING_COLLECT : RING_PASS;
            index <= 3'd1;
          end else if (state == RING_COLLECT && in_valid) begin
            index <= index + 3'd1;
            if (index == collect_last) begin
              state <= RING_CHECK;
            end
          end
        end
        RING_CHECK: begin
          status_error <= count_error;
          request <= ~count_error;
          index <= '0;
          state <= count_error ? RING_SEND : RING_REQUEST;
        end
        RING_REQUEST: begin
          if (acknowledge_ring) begin
            request <= 1'b0;
            status_error <= response_error;
            state <= RING_RELEASE;
          end
        end
        RING_RELEASE: begin
          if (!acknowledge_ring) begin
            state <= RING_SEND;
          end
        end
        RING_SEND: begin
          index <= index + 3'd1;
          if (index == send_last) begin
            state <= RING_IDLE;
          end
        end
        default: begin
          state <= RING_IDLE;
        end
      endcase
    end
  end

  // frame buffer
  // data words start at zero, so a short write pads with zeros and a read
  // that fails returns zeros.
  always_ff @(posedge ring_clk) begin
    if (accepting && frame_start && serve_frame) begin
      words[0] <= in_data;
      for (int k = 2; k < FRAME_WORDS; k++) begin
        words[k] <= '0;
      end
    end else if (state == RING_COLLECT && in_valid) begin
      words[index] <= in_data;
    end else if (state == RING_REQUEST && acknowledge_ring && is_read) begin
      for (int k = 0; k < RING_MAX_DATA_WORDS; k++) begin
        words[2 + k] <= response_error ? '0 : response_words[k];
      end
    end
  end

  for (genvar k = 0; k < RING_MAX_DATA_WORDS; k++) begin : g_word
    if (k < DATA_WORDS) begin : g_used
      assign request_data[32*k +: 32] = words[2 + k];
      assign response_words[k] = response_data[32*k +: 32];
    end else begin : g_unused
      assign response_words[k] = '0;
    end
  end

  // ring output
  logic [31:0] send_word;

  always_comb begin
    send_word = words[index];
    if (index == 3'd0) begin
      send_word[RING_RESPONSE] = 1'b1;
      send_word[RING_ERROR] = words[0][RING_ERROR] | status_error;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data <= '0;
    end else if (state == RING_SEND) begin
      out_valid <= 1'b1;
      out_start <= (index == 3'd0);
      out_data <= send_word;
    end else begin
      out_valid <= forward;
      out_start <= forward & in_start;
      if (forward) begin
        out_data <= in_data;
      end
    end
  end

  // clock crossing
  lpe_sync2 u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_core)
  );

  lpe_sync2 u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  // core half
  lpe_ring_access #(
    .DATA_BITS (DATA_BITS)
  ) u_access (
    .core_clk       (core_clk),
    .rst_n          (handshake_rst_n),
    .port_rst_n     (port_rst_n),
    .core_ready     (core_ready),
    .scan_en        (scan_en),
    .request        (request_core),
    .request_write  (~is_read),
    .request_addr   (words[1][CFG_ADDR_BITS-1:0]),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_error      (cfg_error)
  );

endmodule
