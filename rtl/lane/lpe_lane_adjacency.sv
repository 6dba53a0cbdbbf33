module lpe_lane_adjacency
  import lpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      sram_enable,

  input  logic                      lookup_en,
  input  logic [7:0]                lookup_index,

  input  logic                      cfg_read,
  input  logic                      cfg_write,
  input  logic [7:0]                cfg_index,
  input  logic [127:0]              cfg_code,
  output logic [127:0]              raw_code,

  output logic [WIDE_DATA_BITS-1:0] data,
  output logic                      correctable,
  output logic                      uncorrectable
);

  logic                       read_any;
  logic [127:0]               sram_data;
  logic                       read_q;
  logic                       raw_clk;
  logic [WIDE_CHECK_BITS-2:0] syndrome;
  logic                       parity;

  assign read_any = sram_enable & (cfg_read | lookup_en);

  lpe_sram_256x128 u_sram (
    .clk     (clk),
    .rd_en   (read_any),
    .rd_addr (cfg_read ? cfg_index : lookup_index),
    .wr_en   (sram_enable & cfg_write),
    .wr_addr (cfg_index),
    .wr_data (cfg_code),
    .rd_data (sram_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_any;
    end
  end

  // read data register beside the macro
  lpe_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_code <= sram_data;
  end

  // no address depends on this word, so it is corrected whole in one cycle
  lpe_secded_syndrome #(
    .DATA_BITS (WIDE_DATA_BITS)
  ) u_syndrome (
    .code      (raw_code),
    .syndrome  (syndrome),
    .parity    (parity),
    .fast_data ()
  );

  lpe_secded_corrector #(
    .DATA_BITS (WIDE_DATA_BITS)
  ) u_corrector (
    .data          (raw_code[WIDE_DATA_BITS-1:0]),
    .syndrome      (syndrome),
    .parity        (parity),
    .corrected     (data),
    .correctable   (correctable),
    .uncorrectable (uncorrectable)
  );

endmodule
