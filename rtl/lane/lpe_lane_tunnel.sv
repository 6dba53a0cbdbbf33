module lpe_lane_tunnel
  import lpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      sram_enable,

  input  logic                      first_en,
  input  logic [TN_NEXT_BITS-1:0]   first_index,
  input  logic                      second_en,

  input  logic                      cfg_read,
  input  logic                      cfg_write,
  input  logic [8:0]                cfg_index,
  input  logic [127:0]              cfg_code,
  output logic [127:0]              raw_code,

  output logic [7:0]                fast_adjacency,

  output logic [WIDE_DATA_BITS-1:0] data,
  output logic                      correctable,
  output logic                      uncorrectable
);

  localparam logic [WIDE_DATA_BITS-1:0] FAST_MASK = WIDE_DATA_BITS'({(TN_NEXT_BITS + 1){1'b1}}) << TN_NEXT_KIND;

  logic                         second_read;
  logic [8:0]                   lookup_index;
  logic [8:0]                   read_index;
  logic                         read_any;
  logic [1:0]                   bank_read;
  logic [1:0]                   bank_write;
  logic [127:0]                 bank_data [2];
  logic                         read_q;
  logic                         bank_q;
  logic                         loaded_q;
  logic                         raw_clk;
  logic                         check_clk;
  logic [WIDE_CHECK_BITS-2:0]   syndrome;
  logic                         parity;
  logic [WIDE_DATA_BITS-1:0]    fast_data;
  logic                         fast_kind;
  logic [TN_NEXT_BITS-1:0]      fast_next;
  logic [WIDE_DATA_BITS-1:0]    data_q;
  logic [WIDE_CHECK_BITS-2:0]   syndrome_q;
  logic                         parity_q;

  // loop back to the pins: level 1 from the next hop, level 2 from level 1
  assign second_read = second_en & ~fast_kind;
  assign lookup_index = first_en ? first_index : fast_next;
  assign read_index = cfg_read ? cfg_index : lookup_index;
  assign read_any = sram_enable & (cfg_read | first_en | second_read);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = read_any && read_index[8] == 1'(b);
    assign bank_write[b] = sram_enable && cfg_write && cfg_index[8] == 1'(b);

    lpe_sram_256x128 u_sram (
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
    bank_q <= read_index[8];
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

  // next kind and index corrected on their own, rest of the word a cycle later
  lpe_secded_syndrome #(
    .DATA_BITS (WIDE_DATA_BITS),
    .FAST_MASK (FAST_MASK)
  ) u_syndrome (
    .code      (raw_code),
    .syndrome  (syndrome),
    .parity    (parity),
    .fast_data (fast_data)
  );

  assign fast_kind = fast_data[TN_NEXT_KIND];
  assign fast_next = fast_data[TN_NEXT_LSB +: TN_NEXT_BITS];
  assign fast_adjacency = fast_next[7:0];

  lpe_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (loaded_q),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    data_q <= raw_code[WIDE_DATA_BITS-1:0];
    syndrome_q <= syndrome;
    parity_q <= parity;
  end

  lpe_secded_corrector #(
    .DATA_BITS (WIDE_DATA_BITS)
  ) u_corrector (
    .data          (data_q),
    .syndrome      (syndrome_q),
    .parity        (parity_q),
    .corrected     (data),
    .correctable   (correctable),
    .uncorrectable (uncorrectable)
  );

endmodule
