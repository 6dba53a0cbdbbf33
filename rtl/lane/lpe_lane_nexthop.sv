module lpe_lane_nexthop
  import lpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    sram_enable,

  input  logic                    lookup_en,
  input  logic [9:0]              lookup_index,

  input  logic                    cfg_read,
  input  logic                    cfg_write,
  input  logic [9:0]              cfg_index,
  input  logic [63:0]             cfg_code,
  output logic [63:0]             raw_code,

  output logic [NH_TUNNEL_BITS-1:0] fast_tunnel,

  output logic [NH_DATA_BITS-1:0] data,
  output logic                    correctable,
  output logic                    uncorrectable
);

  localparam logic [NH_DATA_BITS-1:0] FAST_MASK = NH_DATA_BITS'({NH_TUNNEL_BITS{1'b1}}) << NH_TUNNEL_LSB;

  logic [9:0]                read_index;
  logic                      read_any;
  logic [3:0]                bank_read;
  logic [3:0]                bank_write;
  logic [63:0]               bank_data [4];
  logic                      read_q;
  logic [1:0]                bank_q;
  logic                      loaded_q;
  logic                      raw_clk;
  logic                      check_clk;
  logic [NH_CHECK_BITS-2:0]  syndrome;
  logic                      parity;
  logic [NH_DATA_BITS-1:0]   fast_data;
  logic [NH_DATA_BITS-1:0]   data_q;
  logic [NH_CHECK_BITS-2:0]  syndrome_q;
  logic                      parity_q;

  // pin side
  assign read_index = cfg_read ? cfg_index : lookup_index;
  assign read_any = sram_enable & (cfg_read | lookup_en);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_read[b] = read_any && read_index[9:8] == 2'(b);
    assign bank_write[b] = sram_enable && cfg_write && cfg_index[9:8] == 2'(b);

    lpe_sram_256x64 u_sram (
      .clk     (clk),
      .rd_en   (bank_read[b]),
      .rd_addr (read_index[7:0]),
      .wr_en   (bank_write[b]),
      .wr_addr (cfg_index[7:0]),
      .wr_data (cfg_code),
      .rd_data (bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      read_q <= read_any;
      loaded_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    bank_q <= read_index[9:8];
  end

  // read data register beside the macros
  lpe_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_code <= bank_data[bank_q];
  end

  // tunnel index corrected on its own, rest of the word a cycle later
  lpe_secded_syndrome #(
    .DATA_BITS (NH_DATA_BITS),
    .FAST_MASK (FAST_MASK)
  ) u_syndrome (
    .code      (raw_code),
    .syndrome  (syndrome),
    .parity    (parity),
    .fast_data (fast_data)
  );

  assign fast_tunnel = fast_data[NH_TUNNEL_LSB +: NH_TUNNEL_BITS];

  lpe_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (loaded_q),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    data_q <= raw_code[NH_DATA_BITS-1:0];
    syndrome_q <= syndrome;
    parity_q <= parity;
  end

  lpe_secded_corrector #(
    .DATA_BITS (NH_DATA_BITS)
  ) u_corrector (
    .data          (data_q),
    .syndrome      (syndrome_q),
    .parity        (parity_q),
    .corrected     (data),
    .correctable   (correctable),
    .uncorrectable (uncorrectable)
  );

endmodule
