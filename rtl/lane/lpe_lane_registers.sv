module lpe_lane_registers
  import lpe_pkg::*;
  import lpe_lane_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  input  logic [CFG_LANE_DATA_BITS-1:0] cfg_wdata,
  output logic                          cfg_ack,
  output logic [CFG_LANE_DATA_BITS-1:0] cfg_rdata,
  output logic                          cfg_error,

  output logic [23:0]                   dscp_tc_map,

  input  logic                          nh_free,
  input  logic                          tunnel_free,
  input  logic                          adj_free,
  output logic                          nh_read,
  output logic                          nh_write,
  output logic                          tunnel_read,
  output logic                          tunnel_write,
  output logic                          adj_read,
  output logic                          adj_write,
  output logic [9:0]                    table_index,
  output logic [127:0]                  table_code,
  input  logic [63:0]                   nh_raw,
  input  logic [127:0]                  tunnel_raw,
  input  logic [127:0]                  adj_raw,

  input  logic                          count_packet,
  input  logic                          count_cause_en,
  input  logic [2:0]                    count_cause,
  input  logic [2:0]                    count_corrected
);

  typedef enum logic [2:0] {
    IDLE,
    SLOT,
    READ_OUT,
    READ_DATA,
    ACK
  } state_t;

  typedef enum logic [1:0] {
    TABLE_NH,
    TABLE_TUNNEL,
    TABLE_ADJ
  } table_t;

  state_t      state_q;
  table_t      table_q;
  logic        write_q;
  logic        ack_q;
  logic        code_clk;
  logic        rdata_clk;

  logic [3:0]  region;
  logic [11:0] offset;
  logic        is_table;
  logic        index_ok;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        slot_free;
  logic        table_done;
  logic [CFG_LANE_DATA_BITS-1:0] table_rdata;

  logic [15:0] ecc_inject_q;
  logic [127:0] flip;
  logic [63:0]  nh_code;
  logic [127:0] wide_code;

  logic [15:0] counter_q [LANE_COUNTERS];
  logic        packet_q;
  logic        cause_en_q;
  logic [2:0]  cause_q;
  logic [1:0]  corrected_q;

  assign cfg_ack = ack_q & rst_n;

  // address decode
  assign region = cfg_addr[15:12];
  assign offset = cfg_addr[11:0];

  always_comb begin
    is_table = 1'b1;
    index_ok = 1'b0;
    case (region)
      LANE_REGION_NH: index_ok = offset < 12'(NH_ENTRIES);
      LANE_REGION_TUNNEL: index_ok = offset < 12'(TUNNEL_ENTRIES);
      LANE_REGION_ADJ: index_ok = offset < 12'(ADJ_ENTRIES);
      default: is_table = 1'b0;
    endcase
  end

  always_comb begin
    reg_error = 1'b0;
    reg_rdata = '0;
    if (cfg_addr == LANE_REG_CONTROL || cfg_addr == LANE_REG_ENTROPY_SEED) begin
      reg_rdata = '0;
    end else if (cfg_addr == LANE_REG_DSCP_TC_MAP) begin
      reg_rdata = {8'd0, dscp_tc_map};
    end else if (cfg_addr == LANE_REG_ECC_INJECT) begin
      reg_rdata = {16'd0, ecc_inject_q};
    end else if (cfg_addr[15:3] == LANE_REG_COUNTER_BASE[15:3]) begin
      reg_rdata = {16'd0, counter_q[cfg_addr[2:0]]};
      reg_error = cfg_write;
    end else begin
      reg_error = 1'b1;
    end
  end

  // codeword of a table write, with the injected bit flips
  lpe_secded_encoder #(
    .DATA_BITS (NH_DATA_BITS)
  ) u_nh_encoder (
    .data (cfg_wdata[NH_DATA_BITS-1:0]),
    .code (nh_code)
  );

  lpe_secded_encoder #(
    .DATA_BITS (WIDE_DATA_BITS)
  ) u_wide_encoder (
    .data (cfg_wdata[WIDE_DATA_BITS-1:0]),
    .code (wide_code)
  );

  assign flip = (128'(ecc_inject_q[7]) << ecc_inject_q[6:0]) ^ (128'(ecc_inject_q[15]) << ecc_inject_q[14:8]);

  lpe_clock_gate u_code_gate (
    .clk       (clk),
    .enable    (state_q == IDLE && cfg_req && is_table),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  always_ff @(posedge code_clk) begin
    table_index <= offset[9:0];
    if (region == LANE_REGION_NH) begin
      table_code <= {64'd0, nh_code ^ flip[63:0]};
    end else begin
      table_code <= wide_code ^ flip;
    end
  end

  // table access in a free slot
  always_comb begin
    case (table_q)
      TABLE_NH: slot_free = nh_free;
      TABLE_TUNNEL: slot_free = tunnel_free;
      default: slot_free = adj_free;
    endcase
  end

  assign nh_read = state_q == SLOT && table_q == TABLE_NH && !write_q && nh_free;
  assign nh_write = state_q == SLOT && table_q == TABLE_NH && write_q && nh_free;
  assign tunnel_read = state_q == SLOT && table_q == TABLE_TUNNEL && !write_q && tunnel_free;
  assign tunnel_write = state_q == SLOT && table_q == TABLE_TUNNEL && write_q && tunnel_free;
  assign adj_read = state_q == SLOT && table_q == TABLE_ADJ && !write_q && adj_free;
  assign adj_write = state_q == SLOT && table_q == TABLE_ADJ && write_q && adj_free;

  always_comb begin
    case (table_q)
      TABLE_NH: table_rdata = {64'd0, nh_raw};
      TABLE_TUNNEL: table_rdata = tunnel_raw;
      default: table_rdata = adj_raw;
    endcase
  end

  assign table_done = state_q == READ_DATA || (state_q == SLOT && write_q && slot_free);

  // request and acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ack_q <= 1'b0;
      cfg_error <= 1'b0;
      dscp_tc_map <= '0;
      ecc_inject_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (cfg_req) begin
            if (is_table && index_ok) begin
              state_q <= SLOT;
              if (cfg_write) begin
                ecc_inject_q <= '0;
              end
            end else begin
              state_q <= ACK;
              ack_q <= 1'b1;
              cfg_error <= is_table | reg_error;
              if (cfg_write && !is_table && cfg_addr == LANE_REG_DSCP_TC_MAP) begin
                dscp_tc_map <= cfg_wdata[23:0];
              end
              if (cfg_write && !is_table && cfg_addr == LANE_REG_ECC_INJECT) begin
                ecc_inject_q <= cfg_wdata[15:0];
              end
            end
          end
        end
        SLOT: begin
          if (slot_free) begin
            state_q <= write_q ? ACK : READ_OUT;
            ack_q <= write_q;
            cfg_error <= 1'b0;
          end
        end
        READ_OUT: begin
          state_q <= READ_DATA;
        end
        READ_DATA: begin
          state_q <= ACK;
          ack_q <= 1'b1;
          cfg_error <= 1'b0;
        end
        default: begin
          if (!cfg_req) begin
            state_q <= IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      write_q <= cfg_write;
      case (region)
        LANE_REGION_NH: table_q <= TABLE_NH;
        LANE_REGION_TUNNEL: table_q <= TABLE_TUNNEL;
        default: table_q <= TABLE_ADJ;
      endcase
    end
  end

  // read data, held with the acknowledge
  lpe_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    ((state_q == IDLE && cfg_req) || table_done),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (state_q == READ_DATA) begin
      cfg_rdata <= table_rdata;
    end else if (state_q == IDLE && !is_table && !reg_error && !cfg_write) begin
      cfg_rdata <= {96'd0, reg_rdata};
    end else begin
      cfg_rdata <= '0;
    end
  end

  // counters, from registered events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_q <= 1'b0;
      cause_en_q <= 1'b0;
      corrected_q <= '0;
    end else begin
      packet_q <= count_packet;
      cause_en_q <= count_cause_en;
      corrected_q <= 2'(count_corrected[0]) + 2'(count_corrected[1]) + 2'(count_corrected[2]);
    end
  end

  always_ff @(posedge clk) begin
    cause_q <= count_cause;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < LANE_COUNTERS; c++) begin
        counter_q[c] <= '0;
      end
    end else begin
      if (packet_q && counter_q[CNT_PACKETS] != 16'hffff) begin
        counter_q[CNT_PACKETS] <= counter_q[CNT_PACKETS] + 16'd1;
      end
      if ({1'b0, counter_q[CNT_CORRECTED]} + 17'(corrected_q) > 17'h0ffff) begin
        counter_q[CNT_CORRECTED] <= 16'hffff;
      end else begin
        counter_q[CNT_CORRECTED] <= counter_q[CNT_CORRECTED] + 16'(corrected_q);
      end
      for (int c = CNT_UNCORRECTABLE; c < LANE_COUNTERS; c++) begin
        if (cause_en_q && cause_q == 3'(c) && counter_q[c] != 16'hffff) begin
          counter_q[c] <= counter_q[c] + 16'd1;
        end
      end
    end
  end

endmodule
