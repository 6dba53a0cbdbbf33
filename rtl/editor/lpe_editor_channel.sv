module lpe_editor_channel
  import lpe_pkg::*;
  import lpe_editor_pkg::*;
#(
  parameter int HDR_MAX_BYTES = HDR_MAX_BYTES_BASE
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    hdr_valid,
  output logic                                    hdr_ready,
  input  logic [HDR_BITS-1:0]                     hdr_data,
  input  logic [5:0]                              hdr_len,
  input  logic [15:0]                             hdr_pkt_len,
  input  logic [7:0]                              hdr_tag,
  input  logic                                    hdr_error,

  input  logic                                    pb_valid,
  output logic                                    pb_ready,
  input  logic [BEAT_BITS-1:0]                    pb_data,
  input  logic                                    pb_sop,
  input  logic                                    pb_eop,
  input  logic [4:0]                              pb_empty,
  input  logic [7:0]                              pb_tag,

  output logic                                    mac_valid,
  input  logic                                    mac_ready,
  output logic [BEAT_BITS-1:0]                    mac_data,
  output logic                                    mac_sop,
  output logic                                    mac_eop,
  output logic [4:0]                              mac_empty,
  output logic                                    mac_error,

  output logic [COUNTERS-1:0][COUNTER_BITS-1:0]   counters
);

  localparam int STORE_BITS = HDR_MAX_BYTES * 8;
  localparam int HIGH_BYTES = HDR_MAX_BYTES - BEAT_BYTES;

  typedef struct packed {
    logic [5:0]            length;
    logic                  too_long;
    logic [15:0]           pkt_len;
    logic [7:0]            tag;
    logic                  error;
  } header_t;

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic                 sop;
    logic                 eop;
    logic [4:0]           empty;
    logic [7:0]           tag;
  } input_beat_t;

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic                 sop;
    logic                 eop;
    logic [4:0]           empty;
    logic                 error;
  } output_beat_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_BODY,
    PHASE_FLUSH
  } phase_t;

  header_t               header_in;
  header_t               entry [2];
  logic [STORE_BITS-1:0] entry_bytes [2];
  header_t               head;
  logic [1:0]            entry_valid;
  logic [1:0]            entry_valid_next;
  logic                  write_ptr;
  logic                  read_ptr;
  logic                  push;
  logic                  head_valid;

  input_beat_t           pb_beat;
  input_beat_t           beat;
  logic                  beat_valid;
  logic                  beat_ready;

  phase_t                phase;
  logic                  advance;
  logic                  output_moves;
  logic                  starting;
  logic                  discard;
  logic                  issue_head;
  logic                  issue_first;
  logic                  issue_body;
  logic                  issue_flush;
  logic                  take_beat;
  logic                  early_release;
  logic                  late_release;

  logic [4:0]            split;
  logic [4:0]            split_next;
  logic                  waiting_next;
  logic                  next_head_ptr;
  logic [4:0]            next_head_length;
  logic [5:0]            beat_bytes;
  logic [15:0]           remaining_now;
  logic                  needs_flush;
  logic [4:0]            beat_empty_out;
  logic                  length_bad_now;
  logic                  tag_bad_now;
  logic                  too_long_now;
  logic                  upstream_error_now;
  logic                  frame_end_beat;
  logic                  frame_end;
  logic                  final_length_bad;
  logic                  final_tag_bad;
  logic                  final_too_long;
  logic                  final_error;

  logic [15:0]           remaining;
  logic [4:0]            pending_empty;
  logic                  frame_length_bad;
  logic                  frame_tag_bad;
  logic                  frame_too_long;
  logic                  frame_upstream_error;

  logic [BEAT_BITS-1:0]  coarse_beat;
  logic                  beat_clk;
  logic                  carry_clk;
  logic [BEAT_BITS-1:0]  merge_beat;
  logic                  merge_valid;
  logic                  merge_all_header;
  logic                  merge_low_header;
  logic                  merge_low_carry;
  logic                  merge_high_beat;
  logic [4:0]            merge_split;
  logic                  merge_entry;
  logic                  merge_entry_high;
  logic                  merge_release;
  logic                  merge_sop;
  logic                  merge_eop;
  logic [4:0]            merge_empty;
  logic                  merge_error;

  logic [BEAT_BITS-1:0]  rotated;
  logic [BEAT_BITS-1:0]  carry;
  logic [STORE_BITS-1:0] merge_header_bytes;
  logic [BEAT_BITS-1:0]  merged;
  output_beat_t          out_beat;
  output_beat_t          mac_beat;

  logic [COUNTERS-1:0]   increment;

  // header store
  assign push = hdr_valid && hdr_ready;
  assign header_in.too_long = hdr_len > 6'(HDR_MAX_BYTES);
  assign header_in.length = header_in.too_long ? 6'(HDR_MAX_BYTES) : hdr_len;
  assign header_in.pkt_len = hdr_pkt_len;
  assign header_in.tag = hdr_tag;
  assign header_in.error = hdr_error;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                  entry_clk;
    header_t               stored;
    logic [STORE_BITS-1:0] stored_bytes;

    lpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_ptr == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= header_in;
      stored_bytes <= hdr_data[STORE_BITS-1:0];
    end

    assign entry[i] = stored;
    assign entry_bytes[i] = stored_bytes;
  end

  // An entry is freed when the beat that reads its last bytes is sure to leave the merge in the
  // next cycle. If the output stalls then, it is freed only when that beat moves on, because a
  // new header could otherwise overwrite the bytes still to be merged.
  assign output_moves = !(merge_valid && mac_valid && !mac_ready);
  assign early_release = issue_first && output_moves;
  assign late_release = merge_valid && advance && merge_release;

  always_comb begin
    entry_valid_next = entry_valid;
    if (early_release) begin
      entry_valid_next[read_ptr] = 1'b0;
    end
    if (late_release) begin
      entry_valid_next[merge_entry] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_ptr] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      hdr_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ issue_first;
      hdr_ready <= !entry_valid_next[write_ptr ^ push];
    end
  end

  assign head = entry[read_ptr];
  assign head_valid = entry_valid[read_ptr];

  // a warning only, because a header longer than HDR_MAX_BYTES is still handled as an error
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (hdr_len <= 6'(HDR_MAX_BYTES))
        else $warning("lpe_editor_channel: header of %0d bytes, longer than %0d", hdr_len, HDR_MAX_BYTES);
    end
  end

  // input skid buffer
  assign pb_beat.data = pb_data;
  assign pb_beat.sop = pb_sop;
  assign pb_beat.eop = pb_eop;
  assign pb_beat.empty = pb_empty;
  assign pb_beat.tag = pb_tag;

  lpe_skid_buffer #(
    .WIDTH ($bits(input_beat_t))
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pb_valid),
    .in_ready  (pb_ready),
    .in_data   (pb_beat),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  // beat selection
  assign starting = (phase == PHASE_IDLE) || (phase == PHASE_HEADER);
  assign discard = starting && beat_valid && !beat.sop;
  assign issue_head = advance && (phase == PHASE_IDLE) && head_valid && head.length[5];
  assign issue_first = advance && head_valid && beat_valid && beat.sop && ((phase == PHASE_HEADER) || ((phase == PHASE_IDLE) && !head.length[5]));
  assign issue_body = advance && (phase == PHASE_BODY) && beat_valid;
  assign issue_flush = advance && (phase == PHASE_FLUSH);
  assign take_beat = issue_first || issue_body;
  assign beat_ready = discard || take_beat;

  // The rotation of the next beat is kept in a register, so that the rotator selects start at a
  // flop. Between frames it follows the length of the header at the head of the store.
  assign waiting_next = frame_end || (starting && !take_beat);
  assign next_head_ptr = read_ptr ^ issue_first;
  assign next_head_length = (push && (write_ptr == next_head_ptr)) ? header_in.length[4:0] : entry[next_head_ptr].length[4:0];
  assign split_next = waiting_next ? next_head_length : split;

  always_ff @(posedge clk) begin
    split <= split_next;
  end

  always_ff @(posedge clk) begin
    if (rst_n && issue_first) begin
      assert (split == head.length[4:0])
        else $error("lpe_editor_channel: rotation does not follow the header length");
    end
  end

  // length, tag and end of frame
  assign beat_bytes = 6'd32 - {1'b0, beat.empty};
  assign remaining_now = starting ? head.pkt_len : remaining;
  assign needs_flush = beat.eop && (split > beat.empty);
  assign beat_empty_out = beat.empty - split;
  assign length_bad_now = (!starting && frame_length_bad) || (beat.eop ? (remaining_now != {10'd0, beat_bytes}) : (remaining_now < 16'd32));
  assign tag_bad_now = starting ? (beat.tag != head.tag) : frame_tag_bad;
  assign too_long_now = starting ? head.too_long : frame_too_long;
  assign upstream_error_now = starting ? head.error : frame_upstream_error;

  assign frame_end_beat = take_beat && beat.eop && !needs_flush;
  assign frame_end = frame_end_beat || issue_flush;
  assign final_length_bad = issue_flush ? frame_length_bad : length_bad_now;
  assign final_tag_bad = issue_flush ? frame_tag_bad : tag_bad_now;
  assign final_too_long = issue_flush ? frame_too_long : too_long_now;
  assign final_error = final_length_bad || final_tag_bad || final_too_long || (issue_flush ? frame_upstream_error : upstream_error_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else if (issue_head) begin
      phase <= PHASE_HEADER;
    end else if (take_beat) begin
      if (!beat.eop) begin
        phase <= PHASE_BODY;
      end else if (needs_flush) begin
        phase <= PHASE_FLUSH;
      end else begin
        phase <= PHASE_IDLE;
      end
    end else if (issue_flush) begin
      phase <= PHASE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_length_bad <= 1'b0;
      frame_tag_bad <= 1'b0;
      frame_too_long <= 1'b0;
      frame_upstream_error <= 1'b0;
    end else if (take_beat) begin
      frame_length_bad <= length_bad_now;
      frame_tag_bad <= tag_bad_now;
      frame_too_long <= too_long_now;
      frame_upstream_error <= upstream_error_now;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      remaining <= remaining_now - 16'd32;
      pending_empty <= beat_empty_out;
    end
  end

  // coarse rotation by multiples of four bytes
  lpe_editor_rotator #(
    .LOW_LEVEL (2),
    .LEVELS    (3)
  ) u_coarse (
    .beat_in  (beat.data),
    .amount   (split[4:2]),
    .beat_out (coarse_beat)
  );

  lpe_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (take_beat),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    merge_beat <= coarse_beat;
  end

  // merge stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (advance) begin
      merge_valid <= issue_head || take_beat || issue_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      merge_all_header <= issue_head;
      merge_low_header <= issue_first;
      merge_low_carry <= issue_body || issue_flush;
      merge_high_beat <= take_beat;
      merge_split <= split;
      merge_entry <= read_ptr;
      merge_entry_high <= (phase == PHASE_HEADER);
      merge_release <= issue_first && !output_moves;
      merge_sop <= issue_head || (issue_first && (phase == PHASE_IDLE));
      merge_eop <= frame_end;
      merge_empty <= issue_flush ? pending_empty : (frame_end_beat ? beat_empty_out : 5'd0);
      merge_error <= frame_end && final_error;
    end
  end

  // fine rotation and carry of the previous beat
  lpe_editor_rotator #(
    .LOW_LEVEL (0),
    .LEVELS    (2)
  ) u_fine (
    .beat_in  (merge_beat),
    .amount   (merge_split[1:0]),
    .beat_out (rotated)
  );

  lpe_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (merge_valid && merge_high_beat && advance),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= rotated;
  end

  // byte merge
  assign merge_header_bytes = entry_bytes[merge_entry];

  for (genvar q = 0; q < BEAT_BYTES; q++) begin : g_byte
    logic       below_split;
    logic       kept;
    logic [7:0] header_byte;
    logic       take_header;
    logic       take_carry;
    logic       take_current;

    assign below_split = 5'(q) < merge_split;
    assign kept = 6'(q) < (6'd32 - {1'b0, merge_empty});

    if (q < HIGH_BYTES) begin : g_high
      assign header_byte = merge_entry_high ? merge_header_bytes[(BEAT_BYTES+q)*8 +: 8] : merge_header_bytes[q*8 +: 8];
    end else begin : g_low
      assign header_byte = merge_header_bytes[q*8 +: 8];
    end

    assign take_header = merge_all_header || (merge_low_header && below_split);
    assign take_carry = merge_low_carry && below_split && kept;
    assign take_current = merge_high_beat && !below_split && kept;
    assign merged[q*8 +: 8] = ({8{take_header}} & header_byte) | ({8{take_carry}} & carry[q*8 +: 8]) | ({8{take_current}} & rotated[q*8 +: 8]);
  end

  // output register and skid buffer
  assign out_beat.data = merged;
  assign out_beat.sop = merge_sop;
  assign out_beat.eop = merge_eop;
  assign out_beat.empty = merge_empty;
  assign out_beat.error = merge_error;

  lpe_skid_buffer #(
    .WIDTH ($bits(output_beat_t))
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (merge_valid),
    .in_ready  (advance),
    .in_data   (out_beat),
    .out_valid (mac_valid),
    .out_ready (mac_ready),
    .out_data  (mac_beat)
  );

  // the beat fields have no reset, so the flags are qualified to be known after reset
  assign mac_data = mac_beat.data;
  assign mac_sop = mac_valid && mac_beat.sop;
  assign mac_eop = mac_valid && mac_beat.eop;
  assign mac_empty = mac_beat.empty;
  assign mac_error = mac_valid && mac_beat.error;

  // frame counters, one cycle behind the frame end to keep the selection logic off the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[ED_CNT_FRAMES] <= frame_end;
      increment[ED_CNT_LENGTH] <= frame_end && final_length_bad;
      increment[ED_CNT_TAG] <= frame_end && final_tag_bad;
      increment[ED_CNT_HDR_LONG] <= frame_end && final_too_long;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (!rst_n) begin
        counters[k] <= '0;
      end else if (increment[k] && (counters[k] != '1)) begin
        counters[k] <= counters[k] + 1'b1;
      end
    end
  end

endmodule
