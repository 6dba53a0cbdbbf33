`timescale 1ns/1ps

`define LPE_TB_PORT(n) \
  .desc``n``_valid (desc_valid[n]), \
  .desc``n``_ready (desc_ready[n]), \
  .desc``n``_data  (desc_data[n]), \
  .pb``n``_valid   (pb_valid[n]), \
  .pb``n``_ready   (pb_ready[n]), \
  .pb``n``_data    (pb_data[n]), \
  .pb``n``_sop     (pb_sop[n]), \
  .pb``n``_eop     (pb_eop[n]), \
  .pb``n``_empty   (pb_empty[n]), \
  .pb``n``_tag     (pb_tag[n]), \
  .mac``n``_valid  (mac_valid[n]), \
  .mac``n``_ready  (mac_ready[n]), \
  .mac``n``_data   (mac_data[n]), \
  .mac``n``_sop    (mac_sop[n]), \
  .mac``n``_eop    (mac_eop[n]), \
  .mac``n``_empty  (mac_empty[n]), \
  .mac``n``_error  (mac_error[n])

module bootes_lpe_tb;

  import lpe_pkg::*;
  import lpe_tb_pkg::*;

  localparam int PORTS = 4;
  localparam int MAX_PACKETS = 2048;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_RING_WORDS = 4096;
  localparam int LEAD_CYCLES = 24;
  localparam int EDITOR_CYCLES = 2;
  localparam int LATENCY_BOUND = 20;
  localparam real RATE_BOUND = 0.84;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int LONG_RESET_CYCLES = 2000;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.31;
  localparam real RESET_SKEW_NS = 0.07;
  localparam int QUIET_AFTER_CYCLES = 8;
  localparam int READY_AFTER_CYCLES = 8;
  localparam int MAX_REPORTS = 12;

  // core cycles from the ring edge before a read (0) or a write (1) to the core reset, where the
  // reset meets the access from offset 8 to 33 and 29 to 52
  localparam int SWEEP_FIRST [2] = '{3, 24};
  localparam int SWEEP_LAST [2] = '{38, 57};

  typedef logic [31:0] words_t[$];

  // clocks
  real core_period_ns;
  logic core_clk;
  logic ring_clk;

  initial begin
    core_period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // dut ports
  logic core_rst_n;
  logic ring_rst_n;
  logic desc_valid [PORTS];
  logic desc_valid_next [PORTS];
  logic desc_ready [PORTS];
  logic [DESC_BITS-1:0] desc_data [PORTS];
  logic [DESC_BITS-1:0] desc_data_next [PORTS];
  logic pb_valid [PORTS];
  logic pb_valid_next [PORTS];
  logic pb_ready [PORTS];
  logic [BEAT_BITS-1:0] pb_data [PORTS];
  logic [BEAT_BITS-1:0] pb_data_next [PORTS];
  logic pb_sop [PORTS];
  logic pb_sop_next [PORTS];
  logic pb_eop [PORTS];
  logic pb_eop_next [PORTS];
  logic [4:0] pb_empty [PORTS];
  logic [4:0] pb_empty_next [PORTS];
  logic [7:0] pb_tag [PORTS];
  logic [7:0] pb_tag_next [PORTS];
  logic mac_valid [PORTS];
  logic mac_ready [PORTS];
  logic mac_ready_next [PORTS];
  logic [BEAT_BITS-1:0] mac_data [PORTS];
  logic mac_sop [PORTS];
  logic mac_eop [PORTS];
  logic [4:0] mac_empty [PORTS];
  logic mac_error [PORTS];
  logic ring_in_valid;
  logic ring_in_start;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_start;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  bootes_lpe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    `LPE_TB_PORT(0),
    `LPE_TB_PORT(1),
    `LPE_TB_PORT(2),
    `LPE_TB_PORT(3),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  string case_root;
  string case_dir;
  int seed;
  int port_count;
  int beat_bytes;
  int errors;
  int max_reports;
  string first_error;
  longint cycle;
  longint watchdog_cycles;
  int desc_gap_pct;
  int pb_gap_pct;
  int mac_stall_pct;
  bit ring_tolerant;
  bit ring_debug;

  // case contents
  logic [DESC_BITS-1:0] desc_drive [PORTS][MAX_PACKETS];
  logic [271:0] pb_mem [PORTS][MAX_BEATS];
  logic [271:0] mac_mem [PORTS][MAX_BEATS];
  int packets [PORTS];
  int pb_beats [PORTS];
  int mac_beats [PORTS];
  int packet_first [PORTS][MAX_PACKETS];
  int packet_bytes [PORTS][MAX_PACKETS];
  logic [7:0] packet_tag [PORTS][MAX_PACKETS];
  int frame_first [PORTS][MAX_PACKETS];
  int frame_bytes [PORTS][MAX_PACKETS];
  bit frame_error [PORTS][MAX_PACKETS];
  logic [32:0] ring_words [MAX_RING_WORDS];
  logic [32:0] expect_words [MAX_RING_WORDS];
  int ring_word_count;
  int expect_word_count;
  logic [32:0] after_words [MAX_RING_WORDS];
  logic [32:0] after_expect_words [MAX_RING_WORDS];
  int after_word_count;
  int after_expect_word_count;

  // expected frames built by the bench
  bit exp_own [PORTS][MAX_PACKETS];
  int exp_hdr_len [PORTS][MAX_PACKETS];
  logic [HDR_BITS-1:0] exp_hdr [PORTS][MAX_PACKETS];
  bit exp_error [PORTS][MAX_PACKETS];

  // register images
  lane_image image [PORTS];
  logic [31:0] top_scratch;
  bit top_scratch_known;

  // upstream state
  bit upstream_reset;
  int desc_next [PORTS];
  int desc_limit [PORTS];
  bit desc_offer [PORTS];
  longint accept_cycle [PORTS][MAX_PACKETS];
  int stream_packet [PORTS];
  int stream_beat [PORTS];
  int stream_early [PORTS];
  bit pb_offer [PORTS];
  int first_counted [PORTS];

  // mac side state
  int sb_frame [PORTS];
  int sb_beat [PORTS];
  bit sb_in_frame [PORTS];
  bit sb_frame_bad [PORTS];
  string sb_first_miss [PORTS];
  bit sb_valid_seen [PORTS];
  longint frame_valid_cycle [PORTS][MAX_PACKETS];
  longint frame_sop_cycle [PORTS][MAX_PACKETS];
  logic [7:0] seen_head [PORTS][64];
  bit last_valid [PORTS];
  bit last_ready [PORTS];
  logic [BEAT_BITS+7:0] last_beat [PORTS];
  int core_low_cycles;
  int core_high_cycles;
  bit desc_ready_rose [PORTS];
  bit pb_ready_rose [PORTS];

  // ring side state
  localparam int RING_PREDICT = 0;
  localparam int RING_EXPECT = 1;
  localparam int RING_STATUS = 2;
  string ring_item_name [$];
  words_t ring_item_request [$];
  words_t ring_item_wanted [$];
  int ring_item_kind [$];
  bit ring_item_error [$];
  int ring_posted;
  int ring_served;
  words_t no_words;
  logic [32:0] ring_rx [$];
  int ring_frames_done;

  logic [31:0] random_state [16];

  // reporting
  function automatic void report(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= max_reports) begin
      $display("ERROR %0t ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  task automatic fail_now(string message);
    report(message);
    finish_run();
  endtask

  // xorshift streams, one per use, so runs repeat whatever order processes take
  function automatic int unsigned next_random(int slot);
    logic [31:0] x;
    x = random_state[slot];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[slot] = x;
    return x;
  endfunction

  function automatic bit chance(int slot, int percent);
    return percent > 0 && (next_random(slot) % 100) < percent;
  endfunction

  // case loading
  function automatic string case_file(string name);
    return {case_dir, "/", name};
  endfunction

  function automatic bit case_has(string name);
    int fd;
    fd = $fopen(case_file(name), "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  logic [95:0] load_desc [MAX_PACKETS];
  logic [271:0] load_beats [MAX_BEATS];
  logic [31:0] load_counts [16];

  task automatic load_case();
    int k;
    int bytes;
    for (int i = 0; i < 16; i++) begin
      load_counts[i] = '0;
    end
    if (!case_has("counts.hex")) begin
      fail_now($sformatf("case %s not found", case_dir));
    end
    $readmemh(case_file("counts.hex"), load_counts);
    for (int p = 0; p < port_count; p++) begin
      packets[p] = int'(load_counts[p]);
      pb_beats[p] = int'(load_counts[4 + p]);
      mac_beats[p] = int'(load_counts[8 + p]);
      if (packets[p] > MAX_PACKETS || pb_beats[p] > MAX_BEATS || mac_beats[p] > MAX_BEATS) begin
        fail_now($sformatf("case %s port %0d is larger than the bench holds", case_name, p));
      end
    end
    ring_word_count = int'(load_counts[12]);
    expect_word_count = int'(load_counts[13]);

    for (int p = 0; p < port_count; p++) begin
      if (packets[p] > 0) begin
        $readmemh(case_file($sformatf("desc%0d.hex", p)), load_desc, 0, packets[p] - 1);
      end
      for (int i = 0; i < packets[p]; i++) begin
        desc_drive[p][i] = load_desc[i];
      end
      if (pb_beats[p] > 0) begin
        $readmemh(case_file($sformatf("pb%0d.hex", p)), load_beats, 0, pb_beats[p] - 1);
      end
      for (int i = 0; i < pb_beats[p]; i++) begin
        pb_mem[p][i] = load_beats[i];
      end
      if (mac_beats[p] > 0) begin
        $readmemh(case_file($sformatf("mac%0d.hex", p)), load_beats, 0, mac_beats[p] - 1);
      end
      for (int i = 0; i < mac_beats[p]; i++) begin
        mac_mem[p][i] = load_beats[i];
      end

      // packet runs
      k = 0;
      bytes = 0;
      for (int i = 0; i < pb_beats[p]; i++) begin
        if (pb_mem[p][i][262]) begin
          if (k >= MAX_PACKETS) begin
            fail_now($sformatf("case %s pb%0d has too many packets", case_name, p));
          end
          packet_first[p][k] = i;
          packet_tag[p][k] = pb_mem[p][i][271:264];
          bytes = 0;
        end
        bytes += pb_mem[p][i][261] ? BEAT_BYTES - int'(pb_mem[p][i][260:256]) : BEAT_BYTES;
        if (pb_mem[p][i][261]) begin
          packet_bytes[p][k] = bytes;
          k++;
        end
      end
      if (k != packets[p]) begin
        fail_now($sformatf("case %s: desc%0d has %0d packets, pb%0d %0d", case_name, p, packets[p], p, k));
      end

      // frame runs
      k = 0;
      for (int i = 0; i < mac_beats[p]; i++) begin
        if (mac_mem[p][i][262]) begin
          frame_first[p][k] = i;
          bytes = 0;
        end
        bytes += mac_mem[p][i][261] ? BEAT_BYTES - int'(mac_mem[p][i][260:256]) : BEAT_BYTES;
        if (mac_mem[p][i][261]) begin
          frame_bytes[p][k] = bytes;
          frame_error[p][k] = mac_mem[p][i][263];
          k++;
        end
      end
      if (k != packets[p]) begin
        fail_now($sformatf("case %s: desc%0d has %0d packets, mac%0d %0d frames", case_name, p, packets[p], p, k));
      end
    end

    // ring frames
    if (ring_word_count > MAX_RING_WORDS || expect_word_count > MAX_RING_WORDS) begin
      fail_now("ring files are larger than the bench holds");
    end
    if (ring_word_count > 0) begin
      $readmemh(case_file("ring.hex"), ring_words, 0, ring_word_count - 1);
    end
    if (expect_word_count > 0) begin
      $readmemh(case_file("ring_expect.hex"), expect_words, 0, expect_word_count - 1);
    end
    after_word_count = 0;
    after_expect_word_count = 0;
    if (case_has("counts_after.hex")) begin
      $readmemh(case_file("counts_after.hex"), load_counts, 0, 1);
      after_word_count = int'(load_counts[0]);
      after_expect_word_count = int'(load_counts[1]);
      if (after_word_count > 0) begin
        $readmemh(case_file("ring_after.hex"), after_words, 0, after_word_count - 1);
      end
      if (after_expect_word_count > 0) begin
        $readmemh(case_file("ring_after_expect.hex"), after_expect_words, 0, after_expect_word_count - 1);
      end
    end
  endtask

  // ring frame lists
  function automatic int frame_count(ref logic [32:0] words [MAX_RING_WORDS], input int count);
    int frames;
    frames = 0;
    for (int i = 0; i < count; i++) begin
      if (words[i][32]) begin
        frames++;
      end
    end
    return frames;
  endfunction

  function automatic words_t frame_at(ref logic [32:0] words [MAX_RING_WORDS], input int count, input int index);
    words_t frame;
    int frames;
    frames = -1;
    for (int i = 0; i < count; i++) begin
      if (words[i][32]) begin
        frames++;
      end
      if (frames == index) begin
        frame.push_back(words[i][31:0]);
      end
      if (frames > index) begin
        break;
      end
    end
    return frame;
  endfunction

  // bench view of register writes
  function automatic bit count_too_small(logic [15:0] address, int count);
    case (address[15:12])
      LANE_REGION_NH: return count < 2;
      LANE_REGION_TUNNEL, LANE_REGION_ADJ: return count < 4;
      default: return count < 1;
    endcase
  endfunction

  function automatic logic [127:0] frame_data(words_t frame);
    logic [127:0] data;
    data = '0;
    for (int i = 2; i < frame.size() && i < 6; i++) begin
      data[32 * (i - 2) +: 32] = frame[i];
    end
    return data;
  endfunction

  // expected response of a request, with the words that can't be predicted marked
  function automatic void predict(words_t request, output words_t response, output bit care [$], input bit apply);
    logic [31:0] command;
    logic [1:0] op;
    int node;
    int count;
    logic [3:0] mask;
    logic [15:0] address;
    logic [127:0] data;
    bit error;
    bit known;
    bit served;
    command = request[0];
    op = command[RING_OP_LSB +: 2];
    node = int'(command[RING_NODE_LSB +: 3]);
    count = int'(command[RING_COUNT_LSB +: 3]);
    mask = command[RING_MASK_LSB +: 4];
    address = request.size() > 1 ? request[1][15:0] : 16'h0;
    response = {};
    care = {};
    error = 1'b0;
    known = 1'b1;
    served = 1'b0;
    data = '0;

    if (op == RING_OP_READ && !command[RING_RESPONSE] && node <= 5) begin
      served = 1'b1;
      if (count == 0 || count > 4) begin
        error = 1'b1;
      end else if (node < 4) begin
        if (count_too_small(address, count)) begin
          error = 1'b1;
        end else begin
          error = image[node].read(address, data, known);
        end
      end else if (node == 4) begin
        known = 1'b0;
        error = address >= 16'd64 || address[3:0] > 4'd3;
      end else begin
        if (address == TOP_REG_ID) begin
          data[31:0] = TOP_ID_VALUE;
        end else if (address == TOP_REG_SCRATCH) begin
          data[31:0] = top_scratch;
          known = top_scratch_known;
        end else if (address == TOP_REG_STATUS) begin
          known = 1'b0;
        end else begin
          error = 1'b1;
        end
      end
      command[RING_RESPONSE] = 1'b1;
      command[RING_ERROR] = command[RING_ERROR] | error;
      response.push_back(command);
      care.push_back(1'b1);
      response.push_back(request[1]);
      care.push_back(1'b1);
      for (int i = 0; i < count; i++) begin
        response.push_back(error ? 32'h0 : data[32 * i +: 32]);
        care.push_back(known || error);
      end
      return;
    end

    if (op == RING_OP_WRITE && !command[RING_RESPONSE] && node <= 5) begin
      served = 1'b1;
      if (count == 0 || count > 4 || request.size() < 2 + count) begin
        error = 1'b1;
      end else if (node < 4) begin
        if (count_too_small(address, count)) begin
          error = 1'b1;
        end else if (apply) begin
          error = image[node].write(address, frame_data(request));
        end
      end else if (node == 4) begin
        error = 1'b1;
      end else begin
        if (address == TOP_REG_SCRATCH) begin
          if (apply) begin
            top_scratch = request[2];
            top_scratch_known = 1'b1;
          end
        end else begin
          error = 1'b1;
        end
      end
    end

    if (op == RING_OP_BROADCAST) begin
      for (int lane = 0; lane < port_count; lane++) begin
        if (mask[lane]) begin
          served = 1'b1;
          if (count == 0 || count > 4 || request.size() < 2 + count || count_too_small(address, count)) begin
            error = 1'b1;
          end else if (apply) begin
            error = error | image[lane].write(address, frame_data(request));
          end
        end
      end
    end

    // writes and unserved frames come back whole
    for (int i = 0; i < request.size(); i++) begin
      response.push_back(request[i]);
      care.push_back(1'b1);
    end
    if (served) begin
      response[0][RING_RESPONSE] = 1'b1;
      response[0][RING_ERROR] = response[0][RING_ERROR] | error;
    end
  endfunction

  // every ring.hex write, applied to the images in order
  task automatic apply_ring_file();
    words_t frame;
    words_t response;
    bit care [$];
    int frames;
    frames = frame_count(ring_words, ring_word_count);
    for (int f = 0; f < frames; f++) begin
      frame = frame_at(ring_words, ring_word_count, f);
      predict(frame, response, care, 1'b1);
    end
  endtask

  // expected frames
  function automatic int expected_length(int p, int k);
    return exp_own[p][k] ? exp_hdr_len[p][k] + packet_bytes[p][k] : frame_bytes[p][k];
  endfunction

  function automatic bit expected_error(int p, int k);
    return exp_own[p][k] ? exp_error[p][k] : frame_error[p][k];
  endfunction

  function automatic logic [7:0] payload_byte(int p, int k, int i);
    return pb_mem[p][packet_first[p][k] + i / BEAT_BYTES][8 * (i % BEAT_BYTES) +: 8];
  endfunction

  function automatic logic [7:0] expected_byte(int p, int k, int i);
    if (!exp_own[p][k]) begin
      return mac_mem[p][frame_first[p][k] + i / BEAT_BYTES][8 * (i % BEAT_BYTES) +: 8];
    end
    if (i < exp_hdr_len[p][k]) begin
      return exp_hdr[p][k][8 * i +: 8];
    end
    return payload_byte(p, k, i - exp_hdr_len[p][k]);
  endfunction

  function automatic string packet_name(int p, int k);
    logic [31:0] id;
    id = pb_mem[p][packet_first[p][k]][31:0];
    return $sformatf("packet %0d (port %0d seq %0d)", k, id[7:0], {id[15:8], id[23:16], id[31:24]});
  endfunction

  // the bench's own expectation of one packet, from the images
  function automatic bit build_expectation(int p, int k);
    lookup_t result;
    bit length_mismatch;
    bit tag_mismatch;
    result = image[p].lookup(desc_drive[p][k]);
    if (result.unknown) begin
      return 1'b0;
    end
    length_mismatch = int'(desc_drive[p][k][DESC_LEN_LSB +: 16]) != packet_bytes[p][k];
    tag_mismatch = desc_drive[p][k][DESC_TAG_LSB +: 8] != packet_tag[p][k];
    exp_hdr_len[p][k] = result.cause != CAUSE_NONE ? ERROR_HDR_LEN : result.hdr_len;
    exp_hdr[p][k] = '0;
    if (result.cause == CAUSE_NONE) begin
      for (int i = 0; i < HDR_BUS_BYTES; i++) begin
        exp_hdr[p][k][8 * i +: 8] = result.hdr[i];
      end
    end
    exp_error[p][k] = result.cause != CAUSE_NONE || length_mismatch || tag_mismatch;
    return 1'b1;
  endfunction

  // the case and the bench's own expectation must agree before the dut is judged
  task automatic cross_check_case();
    int disagree;
    bit own;
    disagree = 0;
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < packets[p]; k++) begin
        exp_own[p][k] = 1'b0;
        if (!build_expectation(p, k)) begin
          continue;
        end
        own = 1'b1;
        exp_own[p][k] = 1'b1;
        if (expected_length(p, k) != frame_bytes[p][k] || exp_error[p][k] != frame_error[p][k]) begin
          own = 1'b0;
        end
        for (int i = 0; i < frame_bytes[p][k] && own; i++) begin
          if (expected_byte(p, k, i) != mac_mem[p][frame_first[p][k] + i / BEAT_BYTES][8 * (i % BEAT_BYTES) +: 8]) begin
            own = 1'b0;
          end
        end
        exp_own[p][k] = 1'b0;
        if (!own) begin
          disagree++;
          if (disagree <= 4) begin
            report($sformatf("case %s port %0d %s: the bench's expected frame differs from mac%0d.hex", case_name, p, packet_name(p, k), p));
          end
        end
      end
    end
  endtask

  task automatic use_own_expectations();
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < packets[p]; k++) begin
        exp_own[p][k] = build_expectation(p, k);
        if (!exp_own[p][k]) begin
          report($sformatf("port %0d %s reads a table entry that no ring write set", p, packet_name(p, k)));
        end
      end
    end
  endtask

  // upstream: descriptors
  task automatic drive_descriptor(int p);
    if (upstream_reset) begin
      desc_offer[p] = 1'b0;
      desc_valid_next[p] = 1'b0;
      return;
    end
    if (desc_offer[p] && desc_ready[p]) begin
      accept_cycle[p][desc_next[p]] = cycle;
      desc_next[p]++;
      desc_offer[p] = 1'b0;
    end
    if (!desc_offer[p] && desc_next[p] < desc_limit[p] && !chance(p, desc_gap_pct)) begin
      desc_offer[p] = 1'b1;
      desc_data_next[p] = desc_drive[p][desc_next[p]];
    end
    desc_valid_next[p] = desc_offer[p];
  endtask

  // upstream: streams, each packet's first beat no earlier than its lead after the descriptor
  task automatic drive_stream(int p);
    bit allowed;
    logic [271:0] beat;
    if (upstream_reset) begin
      pb_offer[p] = 1'b0;
      pb_valid_next[p] = 1'b0;
      stream_packet[p] = desc_next[p];
      stream_beat[p] = 0;
      return;
    end
    if (pb_offer[p] && pb_ready[p]) begin
      beat = pb_mem[p][packet_first[p][stream_packet[p]] + stream_beat[p]];
      pb_offer[p] = 1'b0;
      if (beat[261]) begin
        stream_packet[p]++;
        stream_beat[p] = 0;
      end else begin
        stream_beat[p]++;
      end
    end
    if (!pb_offer[p] && stream_packet[p] < packets[p]) begin
      allowed = stream_beat[p] > 0 || stream_packet[p] < stream_early[p];
      if (stream_packet[p] < desc_next[p] && cycle + 1 >= accept_cycle[p][stream_packet[p]] + LEAD_CYCLES) begin
        allowed = 1'b1;
      end
      if (allowed && !chance(4 + p, pb_gap_pct)) begin
        beat = pb_mem[p][packet_first[p][stream_packet[p]] + stream_beat[p]];
        pb_offer[p] = 1'b1;
        pb_data_next[p] = beat[255:0];
        pb_empty_next[p] = beat[260:256];
        pb_eop_next[p] = beat[261];
        pb_sop_next[p] = beat[262];
        pb_tag_next[p] = beat[271:264];
      end
    end
    pb_valid_next[p] = pb_offer[p];
  endtask

  // mac side: one beat against the expected frame
  task automatic miss(int p, string what);
    if (!sb_frame_bad[p]) begin
      sb_frame_bad[p] = 1'b1;
      sb_first_miss[p] = what;
    end
  endtask

  task automatic end_frame(int p);
    int k;
    int length;
    logic [31:0] id;
    k = sb_frame[p];
    if (sb_frame_bad[p]) begin
      length = exp_hdr_len_of(p, k);
      for (int b = 0; b < 4; b++) begin
        id[8 * b +: 8] = length + b < 64 ? seen_head[p][length + b] : 8'h00;
      end
      report($sformatf("mac%0d frame %0d, expected %s: %s; payload id seen port %0d seq %0d",
                       p, k, packet_name(p, k), sb_first_miss[p], id[7:0], {id[15:8], id[23:16], id[31:24]}));
    end
    sb_in_frame[p] = 1'b0;
    sb_frame_bad[p] = 1'b0;
    sb_valid_seen[p] = 1'b0;
    sb_frame[p]++;
  endtask

  function automatic int exp_hdr_len_of(int p, int k);
    return exp_own[p][k] ? exp_hdr_len[p][k] : frame_bytes[p][k] - packet_bytes[p][k];
  endfunction

  task automatic watch_mac(int p);
    int k;
    int j;
    int length;
    int index;
    bit last;
    logic [7:0] seen;
    logic [7:0] wanted;
    logic [BEAT_BITS+7:0] beat;

    beat = {mac_data[p], mac_sop[p], mac_eop[p], mac_empty[p], mac_error[p]};
    if (upstream_reset) begin
      sb_in_frame[p] = 1'b0;
      sb_frame_bad[p] = 1'b0;
      sb_valid_seen[p] = 1'b0;
      sb_frame[p] = desc_next[p];
      last_valid[p] = 1'b0;
      return;
    end

    // valid and data hold while the mac stalls
    if (last_valid[p] && !last_ready[p]) begin
      if (mac_valid[p] !== 1'b1) begin
        report($sformatf("mac%0d: valid fell while ready was low", p));
      end else if (beat !== last_beat[p]) begin
        report($sformatf("mac%0d: beat changed while ready was low", p));
      end
    end
    last_valid[p] = mac_valid[p];
    last_ready[p] = mac_ready[p];
    last_beat[p] = beat;

    if (mac_valid[p] && !sb_in_frame[p] && !sb_valid_seen[p]) begin
      sb_valid_seen[p] = 1'b1;
      if (sb_frame[p] < MAX_PACKETS) begin
        frame_valid_cycle[p][sb_frame[p]] = cycle;
      end
    end
    if (!(mac_valid[p] && mac_ready[p])) begin
      return;
    end

    k = sb_frame[p];
    if (!sb_in_frame[p]) begin
      if (!mac_sop[p]) begin
        report($sformatf("mac%0d: beat without sop between frames, after frame %0d", p, k - 1));
        return;
      end
      if (k >= packets[p]) begin
        report($sformatf("mac%0d: frame %0d beyond the %0d expected", p, k, packets[p]));
        sb_frame[p]++;
        return;
      end
      sb_in_frame[p] = 1'b1;
      sb_beat[p] = 0;
      frame_sop_cycle[p][k] = cycle;
    end
    if (k >= packets[p]) begin
      if (mac_eop[p]) begin
        sb_in_frame[p] = 1'b0;
      end
      return;
    end

    j = sb_beat[p];
    length = expected_length(p, k);
    last = BEAT_BYTES * (j + 1) >= length;
    if (j > 0 && mac_sop[p]) begin
      miss(p, $sformatf("sop on beat %0d", j));
    end
    for (int b = 0; b < beat_bytes; b++) begin
      index = BEAT_BYTES * j + b;
      seen = mac_data[p][8 * b +: 8];
      if (index < 64) begin
        seen_head[p][index] = seen;
      end
      if (index < length) begin
        wanted = expected_byte(p, k, index);
        if (seen !== wanted) begin
          miss(p, $sformatf("byte %0d expected %02h seen %02h", index, wanted, seen));
        end
      end
    end
    if (mac_eop[p] !== last) begin
      miss(p, $sformatf("eop %0b on beat %0d of a %0d-byte frame", mac_eop[p], j, length));
    end
    if (last && mac_eop[p]) begin
      if (int'(mac_empty[p]) != BEAT_BYTES * (j + 1) - length) begin
        miss(p, $sformatf("empty expected %0d seen %0d", BEAT_BYTES * (j + 1) - length, mac_empty[p]));
      end
      if (mac_error[p] !== expected_error(p, k)) begin
        miss(p, $sformatf("error expected %0b seen %0b", expected_error(p, k), mac_error[p]));
      end
    end
    sb_beat[p]++;
    if (mac_eop[p]) begin
      end_frame(p);
    end
  endtask

  // nothing is accepted or sent while the core is held in reset
  task automatic watch_core_reset();
    if (core_rst_n === 1'b0) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_low_cycles = 0;
      core_high_cycles++;
    end

    // the readies rise within a few cycles of the release, and traffic may lower them again after that
    if (core_high_cycles >= 1 && core_high_cycles <= READY_AFTER_CYCLES) begin
      for (int p = 0; p < port_count; p++) begin
        if (core_high_cycles == 1) begin
          desc_ready_rose[p] = 1'b0;
          pb_ready_rose[p] = 1'b0;
        end
        desc_ready_rose[p] |= desc_ready[p] === 1'b1;
        pb_ready_rose[p] |= pb_ready[p] === 1'b1;
        if (core_high_cycles == READY_AFTER_CYCLES && !(desc_ready_rose[p] && pb_ready_rose[p])) begin
          report($sformatf("port %0d: desc_ready or pb_ready not 1 within %0d cycles after core reset", p, READY_AFTER_CYCLES));
        end
      end
    end

    if (core_low_cycles > QUIET_AFTER_CYCLES) begin
      for (int p = 0; p < port_count; p++) begin
        if (desc_ready[p] !== 1'b0 || pb_ready[p] !== 1'b0) begin
          report($sformatf("port %0d: ready %0b/%0b in core reset cycle %0d", p, desc_ready[p], pb_ready[p], core_low_cycles));
        end
        if (mac_valid[p] !== 1'b0) begin
          report($sformatf("mac%0d: valid %0b in core reset cycle %0d", p, mac_valid[p], core_low_cycles));
        end
      end
    end
    if (core_rst_n === 1'b1 && cycle > 0) begin
      for (int p = 0; p < port_count; p++) begin
        if ($isunknown({desc_ready[p], pb_ready[p], mac_valid[p]}) ||
            (mac_valid[p] === 1'b1 && $isunknown({mac_sop[p], mac_eop[p], mac_error[p]}))) begin
          report($sformatf("port %0d: unknown control output after reset", p));
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    watch_core_reset();
    for (int p = 0; p < port_count; p++) begin
      watch_mac(p);
      drive_descriptor(p);
      drive_stream(p);
      mac_ready_next[p] = !chance(8 + p, mac_stall_pct);
    end
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail_now($sformatf("watchdog: %0d core cycles without the end of test %s", watchdog_cycles, test_name));
    end
  end

  // inputs change at the falling edge, so that registers on gated clocks never see them move at the rising one
  always @(negedge core_clk) begin
    for (int p = 0; p < port_count; p++) begin
      desc_valid[p] = desc_valid_next[p];
      desc_data[p] = desc_data_next[p];
      pb_valid[p] = pb_valid_next[p];
      pb_data[p] = pb_data_next[p];
      pb_sop[p] = pb_sop_next[p];
      pb_eop[p] = pb_eop_next[p];
      pb_empty[p] = pb_empty_next[p];
      pb_tag[p] = pb_tag_next[p];
      mac_ready[p] = mac_ready_next[p];
    end
  end

  // ring master and receiver
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1 && ring_out_valid === 1'b1) begin
      ring_rx.push_back({ring_out_start, ring_out_data});
    end
    if (ring_debug && (ring_out_valid !== 1'b0 || ring_in_valid !== 1'b0)) begin
      $display("%0t ring in %0b %0b %08h out %0b %0b %08h", $realtime, ring_in_valid, ring_in_start, ring_in_data,
               ring_out_valid, ring_out_start, ring_out_data);
    end
  end

  // words change while ring_clk is low, the first one at once if it already is, so that a
  // start can follow the last word of the previous response without an idle cycle
  task automatic ring_send(words_t request);
    for (int i = 0; i < request.size(); i++) begin
      if (i > 0 || ring_clk !== 1'b0) begin
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_start = i == 0;
      ring_in_data = request[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
  endtask

  // got is 0 when no whole response came back within the limit
  task automatic ring_receive(int length, int limit, output words_t response, output bit got);
    int waited;
    response = {};
    got = 1'b0;
    waited = 0;
    while (response.size() < length && waited < limit) begin
      if (ring_rx.size() > 0) begin
        if (response.size() == 0 && !ring_rx[0][32]) begin
          if (!ring_tolerant) begin
            report($sformatf("ring_out word %08h without start where a response should begin", ring_rx[0][31:0]));
          end
          void'(ring_rx.pop_front());
          continue;
        end
        if (response.size() > 0 && ring_rx[0][32]) begin
          report("ring_out start inside a response");
        end
        response.push_back(ring_rx.pop_front()[31:0]);
        continue;
      end
      @(negedge ring_clk);
      waited++;
    end
    got = response.size() == length;
  endtask

  function automatic int response_length(words_t request);
    logic [31:0] command;
    command = request[0];
    if (command[RING_OP_LSB +: 2] == RING_OP_READ && !command[RING_RESPONSE] && command[RING_NODE_LSB +: 3] <= 3'd5) begin
      return 2 + int'(command[RING_COUNT_LSB +: 3]);
    end
    return request.size();
  endfunction

  task automatic ring_exchange(words_t request, int length, output words_t response, output bit got);
    if (ring_rx.size() > 0 && !ring_tolerant) begin
      report($sformatf("%0d stray ring_out words before a request, first %09h", ring_rx.size(), ring_rx[0]));
    end
    ring_rx = {};
    ring_send(request);
    ring_receive(length, 100, response, got);
    ring_frames_done++;
  endtask

  function automatic string words_text(words_t frame);
    string text;
    text = "";
    foreach (frame[i]) begin
      text = {text, $sformatf(" %08h", frame[i])};
    end
    return text;
  endfunction

  task automatic compare_response(string name, words_t request, words_t response, bit got, words_t wanted, bit care [$]);
    bit same;
    same = got && response.size() == wanted.size();
    for (int i = 0; same && i < wanted.size(); i++) begin
      if (care[i] && response[i] !== wanted[i]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      report($sformatf("ring %s: request%s, expected%s, seen%s%s", name, words_text(request), words_text(wanted),
                       words_text(response), got ? "" : " (incomplete)"));
    end
  endtask

  // requests for the ring master, which serves them in order
  task automatic ring_check(string name, words_t request);
    ring_post(name, request, RING_PREDICT, no_words, 1'b0);
    wait (ring_served == ring_posted);
  endtask

  // a response whose data can't be predicted: only its status
  task automatic ring_check_status(string name, words_t request, bit error);
    ring_post(name, request, RING_STATUS, no_words, error);
    wait (ring_served == ring_posted);
  endtask

  function automatic void ring_post(string name, words_t request, int kind, words_t wanted, bit error);
    ring_item_name.push_back(name);
    ring_item_request.push_back(request);
    ring_item_kind.push_back(kind);
    ring_item_wanted.push_back(wanted);
    ring_item_error.push_back(error);
    ring_posted++;
  endfunction

  // frames of a case file, checked against the case's expected responses
  task automatic ring_play(ref logic [32:0] words [MAX_RING_WORDS], input int count,
                           ref logic [32:0] expected [MAX_RING_WORDS], input int expected_count,
                           input string name, input bit writes_only);
    words_t request;
    int frames;
    frames = frame_count(words, count);
    if (frame_count(expected, expected_count) != frames) begin
      report($sformatf("%s: %0d frames but %0d expected responses", name, frames, frame_count(expected, expected_count)));
      return;
    end
    for (int f = 0; f < frames; f++) begin
      request = frame_at(words, count, f);
      if (writes_only && request[0][RING_OP_LSB +: 2] == RING_OP_READ) begin
        continue;
      end
      ring_post($sformatf("%s frame %0d", name, f), request, RING_EXPECT, frame_at(expected, expected_count, f), 1'b0);
    end
    wait (ring_served == ring_posted);
  endtask

  initial begin
    words_t request;
    words_t wanted;
    words_t response;
    bit care [$];
    bit got;
    int kind;
    string name;
    ring_posted = 0;
    ring_served = 0;
    forever begin
      wait (ring_posted > ring_served);
      name = ring_item_name.pop_front();
      request = ring_item_request.pop_front();
      kind = ring_item_kind.pop_front();
      wanted = ring_item_wanted.pop_front();
      care = {};
      if (kind == RING_EXPECT) begin
        foreach (wanted[i]) begin
          care.push_back(1'b1);
        end
      end else begin
        predict(request, wanted, care, kind == RING_PREDICT);
      end
      if (kind == RING_STATUS) begin
        for (int i = 2; i < wanted.size(); i++) begin
          care[i] = 1'b0;
        end
        wanted[0][RING_ERROR] = ring_item_error[0];
      end
      void'(ring_item_error.pop_front());
      ring_exchange(request, wanted.size(), response, got);
      compare_response(name, request, response, got, wanted, care);
      ring_served++;
    end
  end

  function automatic words_t ring_read(int node, logic [15:0] address, int count);
    words_t frame;
    frame.push_back(ring_command(RING_OP_READ, node, count, 4'h0));
    frame.push_back({16'h0, address});
    return frame;
  endfunction

  function automatic words_t ring_write(logic [1:0] op, int node, logic [3:0] mask, logic [15:0] address, logic [127:0] data, int count);
    words_t frame;
    frame.push_back(ring_command(op, node, count, mask));
    frame.push_back({16'h0, address});
    for (int i = 0; i < count; i++) begin
      frame.push_back(data[32 * i +: 32]);
    end
    return frame;
  endfunction

  // waits
  task automatic core_wait(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_wait(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic bit traffic_done();
    for (int p = 0; p < port_count; p++) begin
      if (sb_frame[p] < desc_limit[p] || sb_in_frame[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_traffic(int limit);
    int waited;
    waited = 0;
    while (!traffic_done()) begin
      core_wait(1);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < port_count; p++) begin
          report($sformatf("port %0d: %0d of %0d descriptors accepted, %0d frames seen, stream at packet %0d",
                           p, desc_next[p], desc_limit[p], sb_frame[p], stream_packet[p]));
        end
        fail_now("traffic did not drain");
      end
    end
  endtask

  // resets
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(RESET_SKEW_NS);
    core_rst_n = 1'b0;
    upstream_reset = 1'b1;
    repeat (cycles - 1) @(posedge core_clk);
    #(RESET_SKEW_NS);
    upstream_reset = 1'b0;
    for (int p = 0; p < port_count; p++) begin
      first_counted[p] = desc_next[p];
      image[p].core_reset();
    end
    @(posedge core_clk);
    #(RESET_SKEW_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(posedge ring_clk);
    #(RESET_SKEW_NS);
    ring_rst_n = 1'b0;
    top_scratch = '0;
    top_scratch_known = 1'b1;
    repeat (cycles) @(posedge ring_clk);
    #(RESET_SKEW_NS);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_traffic();
    for (int p = 0; p < port_count; p++) begin
      desc_limit[p] = packets[p];
    end
  endtask

  // counters from the bench's images, for runs where the case's own read-back no longer applies.
  // With moved_only it reads only the counters that count something, because each ring read takes about 20 ring cycles.
  task automatic check_counters(string name, bit moved_only);
    words_t request;
    words_t wanted;
    lookup_t result;
    int frames;
    int length_mismatches;
    int tag_mismatches;
    int value;
    for (int p = 0; p < port_count; p++) begin
      for (int c = 0; c < LANE_COUNTERS; c++) begin
        image[p].counter[c] = 0;
      end
      frames = 0;
      length_mismatches = 0;
      tag_mismatches = 0;
      for (int k = first_counted[p]; k < desc_limit[p]; k++) begin
        result = image[p].lookup(desc_drive[p][k]);
        image[p].count(result);
        frames++;
        if (int'(desc_drive[p][k][DESC_LEN_LSB +: 16]) != packet_bytes[p][k]) begin
          length_mismatches++;
        end
        if (desc_drive[p][k][DESC_TAG_LSB +: 8] != packet_tag[p][k]) begin
          tag_mismatches++;
        end
      end
      for (int c = 0; c < LANE_COUNTERS; c++) begin
        if (!moved_only || image[p].counter[c] != 0) begin
          ring_post($sformatf("%s lane %0d counter %0d", name, p, c), ring_read(p, LANE_REG_COUNTER_BASE + 16'(c), 1), RING_PREDICT, no_words, 1'b0);
        end
      end
      for (int c = 0; c < 4; c++) begin
        value = c == ED_CNT_FRAMES ? frames : c == ED_CNT_LENGTH ? length_mismatches : c == ED_CNT_TAG ? tag_mismatches : 0;
        if (moved_only && value == 0) begin
          continue;
        end
        request = ring_read(4, 16'(16 * p + c), 1);
        wanted = request;
        wanted[0][RING_RESPONSE] = 1'b1;
        wanted.push_back(value);
        ring_post($sformatf("%s editor channel %0d counter %0d", name, p, c), request, RING_EXPECT, wanted, 1'b0);
      end
      wait (ring_served == ring_posted);
    end
  endtask

  task automatic configure();
    ring_play(ring_words, ring_word_count, expect_words, expect_word_count, "ring.hex", 1'b0);
  endtask

  task automatic read_back_after();
    if (after_word_count > 0) begin
      ring_play(after_words, after_word_count, after_expect_words, after_expect_word_count, "ring_after.hex", 1'b0);
    end
  endtask

  // steady egress rate of one port, frames at either end left out
  function automatic real port_rate(int p, int last_frame, output real start_ns, output real end_ns);
    int margin;
    int first;
    int stop;
    int beats;
    margin = last_frame / 8 > 4 ? last_frame / 8 : 4;
    first = margin;
    stop = last_frame - margin;
    if (stop <= first) begin
      return 0.0;
    end
    beats = 0;
    for (int k = first; k < stop; k++) begin
      beats += (expected_length(p, k) + BEAT_BYTES - 1) / BEAT_BYTES;
    end
    start_ns = real'(frame_sop_cycle[p][first]) * core_period_ns;
    end_ns = real'(frame_sop_cycle[p][stop]) * core_period_ns;
    return real'(beats) / real'(frame_sop_cycle[p][stop] - frame_sop_cycle[p][first]);
  endfunction

  task automatic check_rate(string figure, int held_back);
    real rate;
    real lowest;
    real start_ns;
    real end_ns;
    real window_start_ns;
    real window_end_ns;
    lowest = 2.0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    for (int p = 0; p < port_count; p++) begin
      rate = port_rate(p, packets[p] - held_back, start_ns, end_ns);
      $display("port %0d: %.3f beats per cycle", p, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
      if (start_ns > window_start_ns) begin
        window_start_ns = start_ns;
      end
      if (p == 0 || end_ns < window_end_ns) begin
        window_end_ns = end_ns;
      end
    end
    $display("FIGURE %s %.3f", figure, lowest);
    if (figure == "egress_beats_per_cycle") begin
      $display("FIGURE steady_start_ns %.1f", window_start_ns);
      $display("FIGURE steady_end_ns %.1f", window_end_ns);
    end
    if (lowest < RATE_BOUND) begin
      report($sformatf("%s %.3f below %.2f", figure, lowest, RATE_BOUND));
    end
  endtask

  // header latency with the stream's first beat already waiting, using each port's last packet
  task automatic measure_latency();
    int latency;
    int worst;
    int k;
    worst = 0;
    for (int p = 0; p < port_count; p++) begin
      stream_early[p] = packets[p];
    end
    core_wait(40);
    for (int p = 0; p < port_count; p++) begin
      desc_limit[p] = packets[p];
    end
    wait_traffic(2000);
    for (int p = 0; p < port_count; p++) begin
      k = packets[p] - 1;
      latency = int'(frame_valid_cycle[p][k] - accept_cycle[p][k]) - EDITOR_CYCLES;
      $display("port %0d: header latency %0d cycles", p, latency);
      if (latency > worst) begin
        worst = latency;
      end
    end
    $display("FIGURE header_latency_cycles %0d", worst);
    if (worst > LATENCY_BOUND) begin
      report($sformatf("header latency %0d cycles above %0d", worst, LATENCY_BOUND));
    end
  endtask

  // tests
  task automatic run_case(bit counters_from_bench);
    configure();
    start_traffic();
    wait_traffic(200000);
    core_wait(20);
    if (counters_from_bench) begin
      check_counters("counters", 1'b0);
    end else begin
      read_back_after();
    end
  endtask

  // the case's lane register writes again, after a core reset has cleared the registers
  task automatic restore_registers();
    words_t request;
    words_t response;
    bit care [$];
    int frames;
    frames = frame_count(ring_words, ring_word_count);
    for (int f = 0; f < frames; f++) begin
      request = frame_at(ring_words, ring_word_count, f);
      if (request[0][RING_OP_LSB +: 2] != RING_OP_READ && request.size() > 2 && request[1][15:12] == LANE_REGION_REGS &&
          request[1][15:0] != LANE_REG_ECC_INJECT) begin
        predict(request, response, care, 1'b1);
        ring_post($sformatf("ring.hex frame %0d again", f), request, RING_EXPECT, frame_at(expect_words, expect_word_count, f), 1'b0);
      end
    end
    wait (ring_served == ring_posted);
  endtask

  // the case twice: with gaps and a moderate mac stall, then after a core reset with a heavy stall
  task automatic run_random();
    configure();
    desc_gap_pct = 20;
    pb_gap_pct = 15;
    mac_stall_pct = 35;
    start_traffic();
    wait_traffic(200000);
    core_wait(20);

    for (int p = 0; p < port_count; p++) begin
      desc_limit[p] = 0;
      desc_next[p] = 0;
    end
    core_reset_pulse(CORE_RESET_CYCLES);
    core_wait(20);
    restore_registers();
    desc_gap_pct = 0;
    pb_gap_pct = 0;
    mac_stall_pct = 75;
    start_traffic();
    wait_traffic(200000);
    core_wait(20);
    read_back_after();
  endtask

  task automatic run_workload();
    configure();
    for (int p = 0; p < port_count; p++) begin
      desc_limit[p] = packets[p] - 1;
    end
    wait_traffic(100000);
    check_rate("egress_beats_per_cycle", 1);
    measure_latency();
    core_wait(20);
    read_back_after();
  endtask

  task automatic run_review();
    configure();
    start_traffic();
    wait_traffic(100000);
    check_rate("review_egress_beats_per_cycle", 0);
    core_wait(20);
    read_back_after();
  endtask

  // ring traffic of every kind while all four ports run
  task automatic ring_sequence(int lane);
    logic [127:0] data;
    bit known;
    logic [15:0] address;
    int entries;
    words_t request;

    // tables, raw
    entries = 0;
    for (int i = 0; i < NH_ENTRIES && entries < 2; i++) begin
      if (image[lane].next_hop_set[i]) begin
        ring_check("next-hop read", ring_read(lane, {4'h1, 2'b00, 10'(i)}, 2));
        entries++;
      end
    end
    entries = 0;
    for (int i = 0; i < TUNNEL_ENTRIES && entries < 1; i++) begin
      if (image[lane].tunnel_set[i]) begin
        ring_check("tunnel read", ring_read(lane, {4'h2, 3'b000, 9'(i)}, 4));
        entries++;
      end
    end
    for (int i = 0; i < ADJ_ENTRIES; i++) begin
      if (image[lane].adjacency_set[i]) begin
        ring_check("adjacency read", ring_read(lane, {4'h3, 4'h0, 8'(i)}, 4));
        break;
      end
    end

    // a free entry, written and read back
    for (int i = NH_ENTRIES - 1; i >= 0; i--) begin
      if (!image[lane].next_hop_set[i]) begin
        address = {4'h1, 2'b00, 10'(i)};
        data = {next_random(12), next_random(12), next_random(12), next_random(12)};
        ring_check("next-hop write", ring_write(RING_OP_WRITE, lane, 4'h0, address, data, 2));
        ring_check("next-hop read back", ring_read(lane, address, 4));
        break;
      end
    end
    for (int i = TUNNEL_ENTRIES - 1; i >= 0; i--) begin
      if (!image[lane].tunnel_set[i]) begin
        address = {4'h2, 3'b000, 9'(i)};
        data = {next_random(12), next_random(12), next_random(12), next_random(12)};
        ring_check("tunnel write", ring_write(RING_OP_WRITE, lane, 4'h0, address, data, 4));
        ring_check("tunnel read back", ring_read(lane, address, 4));
        break;
      end
    end

    // registers
    ring_check("dscp map read", ring_read(lane, LANE_REG_DSCP_TC_MAP, 1));
    ring_check("dscp map rewrite", ring_write(RING_OP_WRITE, lane, 4'h0, LANE_REG_DSCP_TC_MAP, 128'(image[lane].dscp_tc_map), 1));
    ring_check("control read", ring_read(lane, LANE_REG_CONTROL, 1));
    ring_check("entropy seed read", ring_read(lane, LANE_REG_ENTROPY_SEED, 1));
    request = ring_read(lane, LANE_REG_COUNTER_BASE, 1);
    ring_check_status("packet counter read", request, 1'b0);

    // refused accesses, half of them on each lane
    if (lane % 2 == 0) begin
      ring_check("undefined register read", ring_read(lane, 16'h0004, 1));
      ring_check("counter write", ring_write(RING_OP_WRITE, lane, 4'h0, LANE_REG_COUNTER_BASE + 16'd2, 128'h1, 1));
      ring_check("next-hop index out of range", ring_read(lane, 16'h1400, 2));
    end else begin
      ring_check("undefined region", ring_read(lane, 16'h4000, 1));
      ring_check("read with count 0", ring_read(lane, LANE_REG_DSCP_TC_MAP, 0));
      ring_check("tunnel read with count 2", ring_read(lane, 16'h2000, 2));
    end
  endtask

  task automatic run_ring();
    int frames_at_start;
    int frames_in_traffic;
    logic [23:0] map_value;
    logic [23:0] saved_map [4];
    configure();
    frames_at_start = ring_frames_done;

    // descriptors spread out, so that the traffic lasts through most of the ring sequence
    desc_gap_pct = 99;
    start_traffic();

    // the case's table writes again, then every kind of access, while the ports run
    fork
      begin
        wait_traffic(200000);
        frames_in_traffic = ring_frames_done - frames_at_start;
      end
      begin
        ring_play(ring_words, ring_word_count, expect_words, expect_word_count, "ring.hex replay", 1'b1);
        for (int lane = 0; lane < port_count; lane++) begin
          ring_sequence(lane);
        end
        ring_check("top id", ring_read(5, TOP_REG_ID, 1));
        ring_check("top scratch write", ring_write(RING_OP_WRITE, 5, 4'h0, TOP_REG_SCRATCH, 128'h5ca1_ab1e, 1));
        ring_check("top scratch read", ring_read(5, TOP_REG_SCRATCH, 1));
        ring_check_status("editor frame counter", ring_read(4, 16'(ED_CNT_FRAMES), 1), 1'b0);
        ring_check("editor undefined read", ring_read(4, 16'h0004, 1));
        ring_check("editor write", ring_write(RING_OP_WRITE, 4, 4'h0, 16'h0000, 128'h0, 1));
        ring_check("frame for no node", ring_read(6, 16'h0001, 1));
        if (image[0].dscp_tc_map == image[1].dscp_tc_map && image[0].dscp_tc_map == image[2].dscp_tc_map &&
            image[0].dscp_tc_map == image[3].dscp_tc_map) begin
          ring_check("broadcast map rewrite", ring_write(RING_OP_BROADCAST, 0, 4'hf, LANE_REG_DSCP_TC_MAP, 128'(image[0].dscp_tc_map), 1));
        end
      end
    join
    $display("ring frames completed during traffic: %0d", frames_in_traffic);
    if (frames_in_traffic < 10) begin
      report($sformatf("only %0d ring frames overlapped the traffic", frames_in_traffic));
    end

    // lane mask, with the ports idle
    for (int lane = 0; lane < port_count; lane++) begin
      saved_map[lane] = image[lane].dscp_tc_map;
    end
    map_value = image[1].dscp_tc_map ^ 24'h5a5a5a;
    ring_check("masked broadcast", ring_write(RING_OP_BROADCAST, 0, 4'b1010, LANE_REG_DSCP_TC_MAP, 128'(map_value), 1));
    for (int lane = 0; lane < port_count; lane++) begin
      ring_check("masked broadcast read", ring_read(lane, LANE_REG_DSCP_TC_MAP, 1));
      ring_check("map restored", ring_write(RING_OP_WRITE, lane, 4'h0, LANE_REG_DSCP_TC_MAP, 128'(saved_map[lane]), 1));
    end
    core_wait(20);
    read_back_after();
  endtask

  // a ring read and a write with the core reset falling at each offset of the handshake
  task automatic reset_in_handshake(int lane);
    logic [15:0] address;
    logic [127:0] current;
    logic [127:0] data;
    words_t request;
    words_t response;
    bit got;
    int entry;
    int errored;
    int frames;
    entry = -1;
    for (int i = NH_ENTRIES - 1; i >= 0; i--) begin
      if (!image[lane].next_hop_set[i]) begin
        entry = i;
        break;
      end
    end
    address = {4'h1, 2'b00, 10'(entry)};
    data = 128'h0123_4567_89ab_cdef;
    ring_check("handshake entry", ring_write(RING_OP_WRITE, lane, 4'h0, address, data, 2));
    current = ecc_encode(data, NH_DATA_BITS);
    errored = 0;
    frames = 0;

    // every core cycle from a few before the reset first meets each kind of access to a few after it last does
    for (int offset = SWEEP_FIRST[0]; offset <= SWEEP_LAST[1]; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (offset < SWEEP_FIRST[kind] || offset > SWEEP_LAST[kind]) begin
          continue;
        end
        frames++;
        if (kind == 0) begin
          request = ring_read(lane, address, 2);
        end else begin
          data = 128'(offset * 1000 + 7);
          request = ring_write(RING_OP_WRITE, lane, 4'h0, address, data, 2);
        end
        ring_rx = {};
        fork
          begin
            ring_send(request);
            ring_receive(kind == 0 ? 4 : request.size(), 100, response, got);
          end
          begin
            @(posedge ring_clk);
            core_wait(offset);
            core_reset_pulse(CORE_RESET_CYCLES);
          end
        join
        if (!got) begin
          report($sformatf("handshake offset %0d kind %0d: no whole response", offset, kind));
          continue;
        end
        if (response[0][RING_RESPONSE] !== 1'b1 || response[1] !== request[1] ||
            response[0][31:30] !== request[0][31:30]) begin
          report($sformatf("handshake offset %0d: malformed response%s", offset, words_text(response)));
          continue;
        end
        if (kind == 0) begin
          if (!response[0][RING_ERROR] && {response[3], response[2]} !== current[63:0]) begin
            report($sformatf("handshake offset %0d: read %08h_%08h with good status, entry holds %016h",
                             offset, response[3], response[2], current[63:0]));
          end
          if (response[0][RING_ERROR] && (response[2] !== 32'h0 || response[3] !== 32'h0)) begin
            report($sformatf("handshake offset %0d: read with error status returned data%s", offset, words_text(response)));
          end
        end else begin
          if (!response[0][RING_ERROR]) begin
            current = ecc_encode(data, NH_DATA_BITS);
          end
          if (response[2] !== request[2] || response[3] !== request[3]) begin
            report($sformatf("handshake offset %0d: write response%s", offset, words_text(response)));
          end
        end
        if (response[0][RING_ERROR]) begin
          errored++;
        end
        core_wait(30);
      end
    end
    $display("handshake: %0d of %0d frames answered with error status", errored, frames);
    if (errored == 0) begin
      report("no frame of the handshake sweep met the core reset");
    end
    image[lane].next_hop[entry] = 64'(current);
    ring_check("handshake entry after the sweep", ring_read(lane, address, 2));
  endtask

  // a response with every word given
  task automatic ring_expect(string name, words_t request, words_t wanted);
    ring_post(name, request, RING_EXPECT, wanted, 1'b0);
    wait (ring_served == ring_posted);
  endtask

  function automatic words_t answered(words_t request, bit error, logic [31:0] data);
    words_t response;
    response = request;
    response[0][RING_RESPONSE] = 1'b1;
    response[0][RING_ERROR] = error;
    if (request[0][RING_OP_LSB +: 2] == RING_OP_READ) begin
      response.push_back(error ? 32'h0 : data);
    end
    return response;
  endfunction

  // STATUS and the partitions' answers while a core reset is held longer than a ring frame
  task automatic reset_status();
    words_t request;
    ring_expect("status before the long reset", ring_read(5, TOP_REG_STATUS, 1), answered(ring_read(5, TOP_REG_STATUS, 1), 1'b0, 32'h0));
    fork
      core_reset_pulse(LONG_RESET_CYCLES);
      begin
        core_wait(4);
        ring_expect("status in a core reset", ring_read(5, TOP_REG_STATUS, 1), answered(ring_read(5, TOP_REG_STATUS, 1), 1'b0, 32'h1));
        ring_check("scratch in a core reset", ring_read(5, TOP_REG_SCRATCH, 1));
        request = ring_read(0, LANE_REG_DSCP_TC_MAP, 1);
        ring_expect("lane read in a core reset", request, answered(request, 1'b1, 32'h0));
        request = ring_write(RING_OP_WRITE, 2, 4'h0, LANE_REG_DSCP_TC_MAP, 128'h00ff_ffff, 1);
        ring_expect("lane write in a core reset", request, answered(request, 1'b1, 32'h0));
        request = ring_read(4, 16'(ED_CNT_FRAMES), 1);
        ring_expect("editor read in a core reset", request, answered(request, 1'b1, 32'h0));
        if (core_rst_n !== 1'b0) begin
          report("the long core reset ended before its ring frames");
        end
      end
    join
    core_wait(20);
    ring_expect("status after the long reset", ring_read(5, TOP_REG_STATUS, 1), answered(ring_read(5, TOP_REG_STATUS, 1), 1'b0, 32'h0));
    ring_check("map unchanged by the write in reset", ring_read(2, LANE_REG_DSCP_TC_MAP, 1));
  endtask

  // maps at their reset value, so that a core reset changes no header
  task automatic clear_maps();
    ring_check("dscp maps cleared", ring_write(RING_OP_BROADCAST, 0, 4'hf, LANE_REG_DSCP_TC_MAP, 128'h0, 1));
    use_own_expectations();
  endtask

  task automatic run_reset_core();
    words_t request;
    words_t response;
    bit got;
    configure();
    clear_maps();
    mac_stall_pct = 10;
    start_traffic();
    while (sb_frame[0] < packets[0] / 3) begin
      core_wait(1);
    end

    // mid-traffic, then a descriptor and a ring read in the first cycle after release
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        request = ring_read(1, LANE_REG_DSCP_TC_MAP, 1);
        ring_rx = {};
        ring_send(request);
        ring_receive(3, 100, response, got);
        if (!got || response[0][RING_RESPONSE] !== 1'b1 || (!response[0][RING_ERROR] && response[2] !== 32'h0)) begin
          report($sformatf("ring read in the first cycle after core reset:%s", words_text(response)));
        end
      end
    join
    for (int p = 0; p < port_count; p++) begin
      $display("port %0d: core reset at packet %0d, traffic resumes there", p, first_counted[p]);
    end
    wait_traffic(200000);
    core_wait(20);
    check_counters("after core reset", 1'b1);

    reset_in_handshake(1);
    reset_status();
    ring_check("dscp map after resets", ring_read(1, LANE_REG_DSCP_TC_MAP, 1));
    ring_check("counters after resets", ring_read(1, LANE_REG_COUNTER_BASE, 1));
  endtask

  // register port of the lane that the write sweep uses
  localparam int SWEEP_LANE = 1;
  logic [15:0] port_address;
  logic [119:0] port_data;
  bit port_watch;
  int port_writes;
  int port_acks;
  int port_others;
  real port_first_ns;
  real port_last_ns;
  bit port_last_req;
  bit port_last_ack;

  // the probe reaches inside the design, which the sign-off bench may not, so it is built only
  // where the file list defines LPE_TB_PORT_PROBE
`ifdef LPE_TB_PORT_PROBE
  localparam bit PORT_PROBE = 1'b1;

  always @(posedge core_clk) begin
    if (port_watch) begin
      if ($isunknown({dut.u_lane1.cfg_req, dut.u_lane1.cfg_ack})) begin
        report("lane 1 register port: cfg_req or cfg_ack unknown");
      end
      if (dut.u_lane1.cfg_req === 1'b1 && !port_last_req) begin
        if (dut.u_lane1.cfg_write === 1'b1 && dut.u_lane1.cfg_addr === port_address &&
            dut.u_lane1.cfg_wdata[119:0] === port_data) begin
          if (port_writes == 0) begin
            port_first_ns = $realtime;
          end
          port_last_ns = $realtime;
          port_writes++;
        end else begin
          port_others++;
        end
      end
      if (dut.u_lane1.cfg_ack === 1'b1 && !port_last_ack) begin
        port_acks++;
      end
    end
    port_last_req = dut.u_lane1.cfg_req === 1'b1;
    port_last_ack = dut.u_lane1.cfg_ack === 1'b1;
  end
`else
  localparam bit PORT_PROBE = 1'b0;
`endif

  task automatic port_expect(logic [15:0] address, logic [127:0] data);
    port_address = address;
    port_data = data[119:0];
    port_writes = 0;
    port_acks = 0;
    port_others = 0;
  endtask

  // ring cycles from the first word of a request to the first word of its response
  task automatic ring_turnaround(words_t request, output int cycles);
    words_t response;
    bit got;
    ring_wait(1);
    ring_rx = {};
    cycles = 0;
    fork
      ring_send(request);
      begin
        @(posedge ring_clk);
        while (ring_rx.size() == 0 && cycles < 100) begin
          @(negedge ring_clk);
          cycles++;
        end
      end
    join
    ring_receive(response_length(request), 100, response, got);
    if (!got || response[0][RING_RESPONSE] !== 1'b1 || response[0][RING_ERROR] !== 1'b0) begin
      report($sformatf("ring turnaround: request%s, response%s", words_text(request), words_text(response)));
    end
  endtask

  // a tunnel write with the ring reset falling at each ring cycle of its path, and at each core
  // cycle of the ring cycles in which it can cross to the lane
  task automatic ring_reset_in_write();
    logic [15:0] address;
    logic [127:0] old_data;
    logic [127:0] new_data;
    logic [127:0] old_code;
    logic [127:0] new_code;
    logic [127:0] stored;
    words_t request;
    words_t response;
    bit got;
    bit answered;
    bit reached;
    string place;
    int entry;
    int turnaround;
    int phases;
    int trials;
    int renewed;
    int late;
    int repeated;
    real fall_ns;
    real latest_ns;

    entry = -1;
    for (int i = TUNNEL_ENTRIES - 1; i >= 0; i--) begin
      if (!image[SWEEP_LANE].tunnel_set[i]) begin
        entry = i;
        break;
      end
    end
    address = {4'h2, 3'b000, 9'(entry)};
    old_data = {next_random(13) & 32'h00ff_ffff, next_random(13), next_random(13), next_random(13)};
    ring_check("sweep entry", ring_write(RING_OP_WRITE, SWEEP_LANE, 4'h0, address, old_data, 4));

    // the write without a reset, seen once at the port
    new_data = ~old_data & {8'h0, {120{1'b1}}};
    request = ring_write(RING_OP_WRITE, SWEEP_LANE, 4'h0, address, new_data, 4);
    port_expect(address, new_data);
    port_watch = 1'b1;
    ring_turnaround(request, turnaround);
    ring_wait(2);
    port_watch = 1'b0;
    void'(image[SWEEP_LANE].write(address, new_data));
    old_data = new_data;
    if (PORT_PROBE && (port_writes != 1 || port_acks != 1 || port_others != 0)) begin
      fail_now($sformatf("probe of lane %0d's register port: %0d writes, %0d acknowledges and %0d other requests for one ring write",
                         SWEEP_LANE, port_writes, port_acks, port_others));
    end
    $display("reset sweep: tunnel entry %0d of lane %0d, response %0d ring cycles after the request", entry, SWEEP_LANE, turnaround);

    trials = 0;
    renewed = 0;
    late = 0;
    repeated = 0;
    latest_ns = 0.0;
    for (int offset = 0; offset <= turnaround + request.size() + 2; offset++) begin
      phases = (offset >= request.size() - 3 && offset <= turnaround) ? int'(RING_PERIOD_NS / core_period_ns) : 1;
      for (int phase = 0; phase < phases; phase++) begin
        place = $sformatf("reset %0d ring cycles and %0d core cycles after the first word", offset, phase);
        trials++;
        new_data = old_data;
        for (int w = 0; w < 4; w++) begin
          new_data[32 * w +: 32] ^= next_random(13) | 32'h1;
        end
        new_data[127:120] = 8'h0;
        old_code = image[SWEEP_LANE].tunnel[entry];
        new_code = ecc_encode(new_data, WIDE_DATA_BITS);
        request = ring_write(RING_OP_WRITE, SWEEP_LANE, 4'h0, address, new_data, 4);

        // the first word is sampled at the next ring edge, and the reset falls offset edges later
        ring_wait(1);
        ring_tolerant = 1'b1;
        ring_rx = {};
        port_expect(address, new_data);
        port_watch = 1'b1;
        fork
          ring_send(request);
          begin
            repeat (offset + 1) @(posedge ring_clk);
            #(RESET_SKEW_NS + phase * core_period_ns);
            ring_rst_n = 1'b0;
            fall_ns = $realtime;
            top_scratch = '0;
            top_scratch_known = 1'b1;
            #(RING_RESET_CYCLES * RING_PERIOD_NS);
            if (PORT_PROBE && (port_last_req || port_last_ack)) begin
              report($sformatf("%s: lane port still busy when ring_rst_n rises", place));
            end
            ring_rst_n = 1'b1;
          end
        join

        // the master's first start is at the 4th edge after the release
        ring_wait(4);
        answered = ring_rx.size() >= request.size() && ring_rx[0][32] && ring_rx[0][RING_RESPONSE] === 1'b1 &&
                   ring_rx[0][RING_ERROR] === 1'b0;
        for (int i = 1; answered && i < request.size(); i++) begin
          answered = !ring_rx[i][32] && ring_rx[i][31:0] === request[i];
        end
        ring_rx = {};
        ring_tolerant = 1'b0;
        port_watch = 1'b0;
        reached = port_writes > 0;
        if (PORT_PROBE && (port_acks != port_writes || port_others != 0)) begin
          report($sformatf("%s: %0d writes, %0d acknowledges and %0d other requests at the lane's port", place, port_writes,
                           port_acks, port_others));
        end
        if (reached && port_first_ns > fall_ns) begin
          late++;
        end

        // the nodes are cleared at the 3rd (4th) ring edge after the fall, and their request takes up to 3 core cycles more
        if (reached && port_last_ns - fall_ns > latest_ns) begin
          latest_ns = port_last_ns - fall_ns;
        end
        if (reached && port_last_ns > fall_ns + 4 * RING_PERIOD_NS + 3 * core_period_ns) begin
          report($sformatf("%s: a write reached the lane's port %.1f ns after ring_rst_n fell", place, port_last_ns - fall_ns));
        end
        // a write reaches the port once at most
        if (port_writes > 1) begin
          repeated++;
          report($sformatf("%s: the write reached the lane's port %0d times", place, port_writes));
        end

        // old or new codeword, whole
        ring_exchange(ring_read(SWEEP_LANE, address, 4), 6, response, got);
        if (!got || response[0][RING_RESPONSE] !== 1'b1 || response[0][RING_ERROR] !== 1'b0) begin
          report($sformatf("%s: entry read%s%s", place, words_text(response), got ? "" : " (incomplete)"));
          continue;
        end
        stored = {response[5], response[4], response[3], response[2]};
        if (stored !== old_code && stored !== new_code) begin
          report($sformatf("%s: entry %032h is neither the old %032h nor the new %032h", place, stored, old_code, new_code));
        end else if (answered && stored !== new_code) begin
          report($sformatf("%s: the write was answered and the entry holds the old value", place));
        end else if (PORT_PROBE && reached != (stored === new_code)) begin
          report($sformatf("%s: the write %s the lane's port and the entry holds the %s value", place,
                           reached ? "reached" : "did not reach", stored === new_code ? "new" : "old"));
        end
        if (stored === new_code) begin
          renewed++;
          void'(image[SWEEP_LANE].write(address, new_data));
          old_data = new_data;
        end

        ring_check(place, ring_read(SWEEP_LANE, LANE_REG_DSCP_TC_MAP, 1));
      end
    end
    if (PORT_PROBE) begin
      $display("reset sweep: %0d resets, %0d left the new value, %0d reached the port only after ring_rst_n fell, %0d more than once",
               trials, renewed, late, repeated);
      $display("reset sweep: last write at the port %.1f ns after ring_rst_n fell", latest_ns);
    end else begin
      $display("reset sweep: %0d resets, %0d left the new value, the port probe is not built", trials, renewed);
    end
    if (renewed == 0 || renewed == trials) begin
      report("the reset sweep did not reach both outcomes");
    end
  endtask

  // frames around a ring reset whose data words decode as commands
  task automatic run_reset_ring();
    logic [127:0] data;
    logic [15:0] address;
    words_t request;
    words_t response;
    bit got;
    int entry;
    configure();
    mac_stall_pct = 30;
    start_traffic();

    // idle ring, then a frame in flight
    ring_reset_pulse(RING_RESET_CYCLES);
    ring_wait(4);
    ring_check("read after ring reset", ring_read(0, LANE_REG_DSCP_TC_MAP, 1));
    ring_tolerant = 1'b1;
    request = ring_read(3, LANE_REG_DSCP_TC_MAP, 1);
    fork
      ring_send(request);
      begin
        ring_wait(2);
        ring_reset_pulse(RING_RESET_CYCLES);
      end
    join
    ring_wait(60);
    ring_rx = {};
    ring_tolerant = 1'b0;
    ring_check("read after reset in a frame", ring_read(3, LANE_REG_DSCP_TC_MAP, 1));

    // the frame writes its entry with the value it holds, and its data words broadcast a new map
    entry = -1;
    for (int i = NH_ENTRIES - 1; i >= 0; i--) begin
      if (!image[2].next_hop_set[i]) begin
        entry = i;
        break;
      end
    end
    address = {4'h1, 2'b00, 10'(entry)};
    data[31:0] = ring_command(RING_OP_BROADCAST, 0, 1, 4'hf);
    data[63:32] = {16'h0, LANE_REG_DSCP_TC_MAP};
    data[95:64] = 32'h00ab_cdef;
    data[127:96] = ring_command(RING_OP_WRITE, 5, 1, 4'h0);
    ring_check("decoy entry", ring_write(RING_OP_WRITE, 2, 4'h0, address, data, 4));
    request = ring_write(RING_OP_WRITE, 2, 4'h0, address, data, 4);
    for (int start = -2; start <= 3; start++) begin
      // the first word reaches the pins at the release edge plus start
      ring_tolerant = 1'b1;
      ring_rx = {};
      fork
        ring_reset_pulse(RING_RESET_CYCLES);
        begin
          @(posedge ring_clk);
          repeat (RING_RESET_CYCLES + start) @(posedge ring_clk);
          #(RESET_SKEW_NS);
          ring_send(request);
        end
      join
      ring_receive(request.size(), 80, response, got);
      if (got && (response[0][RING_RESPONSE] !== 1'b1 || response[2] !== request[2])) begin
        report($sformatf("frame starting %0d ring cycles from release: response%s", start, words_text(response)));
      end
      ring_wait(20);
      ring_rx = {};
      ring_tolerant = 1'b0;
      ring_check($sformatf("next frame after start %0d", start), ring_read(0, LANE_REG_DSCP_TC_MAP, 1));
    end
    ring_reset_in_write();
    for (int lane = 0; lane < port_count; lane++) begin
      ring_check("dscp map unchanged", ring_read(lane, LANE_REG_DSCP_TC_MAP, 1));
    end
    ring_check("decoy entry unchanged", ring_read(2, address, 4));
    ring_check("top scratch unchanged", ring_read(5, TOP_REG_SCRATCH, 1));
    wait_traffic(200000);
    core_wait(20);
    read_back_after();
  endtask

  task automatic run_reset_both();
    configure();
    clear_maps();
    mac_stall_pct = 10;
    for (int p = 0; p < port_count; p++) begin
      desc_limit[p] = packets[p] < 64 ? packets[p] : 64;
    end
    while (sb_frame[0] < 16) begin
      core_wait(1);
    end
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      ring_reset_pulse(RING_RESET_CYCLES);
    join
    ring_wait(4);
    ring_check("read after both resets", ring_read(2, LANE_REG_DSCP_TC_MAP, 1));
    for (int p = 0; p < port_count; p++) begin
      desc_limit[p] = packets[p] < 128 ? packets[p] : 128;
    end
    wait_traffic(200000);
    core_wait(20);
    check_counters("after both resets", 1'b0);
  endtask

  // start
  initial begin
    // variable loop bounds keep the simulator's compiler from unrolling the port and byte loops, which made builds take minutes
    port_count = PORTS;
    beat_bytes = BEAT_BYTES;
    errors = 0;
    max_reports = MAX_REPORTS;
    void'($value$plusargs("max_reports=%d", max_reports));
    first_error = "";
    cycle = 0;
    watchdog_cycles = 200000;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    upstream_reset = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_gap_pct = 0;
    pb_gap_pct = 0;
    mac_stall_pct = 0;
    ring_tolerant = 1'b0;
    ring_debug = $test$plusargs("ring_debug");
    ring_frames_done = 0;
    core_low_cycles = 0;
    core_high_cycles = 0;
    top_scratch = '0;
    top_scratch_known = 1'b1;
    ring_rx = {};
    for (int p = 0; p < port_count; p++) begin
      desc_valid[p] = 1'b0;
      desc_valid_next[p] = 1'b0;
      desc_data[p] = '0;
      desc_data_next[p] = '0;
      pb_valid[p] = 1'b0;
      pb_valid_next[p] = 1'b0;
      pb_data[p] = '0;
      pb_data_next[p] = '0;
      pb_sop[p] = 1'b0;
      pb_sop_next[p] = 1'b0;
      pb_eop[p] = 1'b0;
      pb_eop_next[p] = 1'b0;
      pb_empty[p] = '0;
      pb_empty_next[p] = '0;
      pb_tag[p] = '0;
      pb_tag_next[p] = '0;
      mac_ready[p] = 1'b1;
      mac_ready_next[p] = 1'b1;
      desc_next[p] = 0;
      desc_limit[p] = 0;
      desc_offer[p] = 1'b0;
      stream_packet[p] = 0;
      stream_beat[p] = 0;
      stream_early[p] = 0;
      pb_offer[p] = 1'b0;
      first_counted[p] = 0;
      sb_frame[p] = 0;
      sb_beat[p] = 0;
      sb_in_frame[p] = 1'b0;
      sb_frame_bad[p] = 1'b0;
      sb_valid_seen[p] = 1'b0;
      last_valid[p] = 1'b0;
      last_ready[p] = 1'b0;
      last_beat[p] = '0;
      image[p] = new();
    end

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 16; i++) begin
      random_state[i] = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(i) << 24) ^ 32'(i);
      if (random_state[i] == 0) begin
        random_state[i] = 32'h1;
      end
    end
    case (test_name)
      "workload", "random", "errors", "ecc", "review": case_name = test_name;
      "registers": case_name = "ring";
      default: case_name = "workload";
    endcase
    void'($value$plusargs("case=%s", case_name));
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    case_dir = {case_root, "/", case_name};
    $display("test %s, case %s, seed %0d, core period %.3f ns", test_name, case_name, seed, core_period_ns);

    load_case();
    apply_ring_file();
    cross_check_case();

    // both resets from the start state, at their minimum lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES - 1) @(posedge core_clk);
        #(RESET_SKEW_NS);
        upstream_reset = 1'b0;
        @(posedge core_clk);
        #(RESET_SKEW_NS);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RESET_SKEW_NS);
        ring_rst_n = 1'b1;
      end
    join
    ring_wait(4);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "errors", "ecc", "registers": begin
        desc_gap_pct = 20;
        pb_gap_pct = 15;
        mac_stall_pct = 35;
        run_case(1'b0);
      end
      "review": run_review();
      "ring": begin
        mac_stall_pct = 80;
        run_ring();
      end
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      default: report($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
