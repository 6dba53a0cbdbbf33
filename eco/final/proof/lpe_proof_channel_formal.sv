module lpe_proof_channel_formal
  import lpe_pkg::*;
  import lpe_editor_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  hdr_valid,
  output logic                                  hdr_ready,
  input  logic [HDR_BITS-1:0]                   hdr_data,
  input  logic [5:0]                            hdr_len,
  input  logic [15:0]                           hdr_pkt_len,
  input  logic [7:0]                            hdr_tag,
  input  logic                                  hdr_error,
  input  logic                                  pb_valid,
  output logic                                  pb_ready,
  input  logic [BEAT_BITS-1:0]                  pb_data,
  input  logic                                  pb_sop,
  input  logic                                  pb_eop,
  input  logic [4:0]                            pb_empty,
  input  logic [7:0]                            pb_tag,
  output logic                                  mac_valid,
  input  logic                                  mac_ready,
  output logic [BEAT_BITS-1:0]                  mac_data,
  output logic                                  mac_sop,
  output logic                                  mac_eop,
  output logic [4:0]                            mac_empty,
  output logic                                  mac_error,
  output logic [COUNTERS-1:0][COUNTER_BITS-1:0] counters,
  output logic [HDR_MAX_BYTES_BASE*8-1:0]       stored_bytes0,
  output logic [HDR_MAX_BYTES_BASE*8-1:0]       stored_bytes1
);

  lpe_proof_channel u_wrap (
    .scan_en (1'b0),
    .*
  );

  // the header bytes that both revisions store, compared as registers
  assign stored_bytes0 = u_wrap.u_channel.g_entry[0].stored_bytes[HDR_MAX_BYTES_BASE*8-1:0];
  assign stored_bytes1 = u_wrap.u_channel.g_entry[1].stored_bytes[HDR_MAX_BYTES_BASE*8-1:0];

  // a stored header is short, and a header phase shows its split
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      assert (u_wrap.u_channel.entry[i].length <= 6'(HDR_MAX_BYTES_BASE));
      assert (!u_wrap.u_channel.entry[i].too_long);
    end
    if (u_wrap.u_channel.hdr_ready) begin
      assert (!u_wrap.u_channel.entry_valid[u_wrap.u_channel.write_ptr]);
    end
    if (u_wrap.u_channel.phase == 2'd1) begin
      assert (u_wrap.u_channel.head_valid);
      assert (u_wrap.u_channel.head.length[5]);
    end
    if (u_wrap.u_channel.starting && u_wrap.u_channel.head_valid) begin
      assert (u_wrap.u_channel.split == u_wrap.u_channel.head.length[4:0]);
    end
    if (u_wrap.u_channel.merge_valid && u_wrap.u_channel.merge_release) begin
      assert (u_wrap.u_channel.merge_entry != u_wrap.u_channel.read_ptr);
    end
    if (u_wrap.u_channel.merge_entry_high) begin
      assert (!u_wrap.u_channel.merge_all_header);
      assert (u_wrap.u_channel.merge_split <= 5'(HDR_MAX_BYTES_BASE - BEAT_BYTES));
    end
  end

endmodule
