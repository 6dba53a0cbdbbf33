`timescale 1ns/1ps

module lpe_lane_tb;

  import lpe_pkg::*;
  import lpe_tb_pkg::*;

  localparam int MAX_PACKETS = 2048;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_RING_WORDS = 8192;
  localparam int LANE_STAGES = 12;
  localparam int DESC_INTERVAL = 3;
  localparam int RESET_CYCLES = 6;
  localparam real DRIVE_DELAY_NS = 0.1;

  real period_ns;
  logic core_clk;
  logic rst_n;

  initial begin
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  logic desc_valid;
  logic desc_ready;
  logic [DESC_BITS-1:0] desc_data;
  logic hdr_valid;
  logic hdr_ready;
  logic [HDR_BITS-1:0] hdr_data;
  logic [5:0] hdr_len;
  logic [15:0] hdr_pkt_len;
  logic [7:0] hdr_tag;
  logic hdr_error;
  logic desc_valid_next;
  logic [DESC_BITS-1:0] desc_data_next;
  logic hdr_ready_next;
  logic cfg_req;
  logic cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [CFG_LANE_DATA_BITS-1:0] cfg_wdata;
  logic cfg_ack;
  logic [CFG_LANE_DATA_BITS-1:0] cfg_rdata;
  logic cfg_error;
  logic scan_en;
  logic [LANE_SCAN_CHAINS-1:0] scan_in;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  lpe_lane dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .hdr_len     (hdr_len),
    .hdr_pkt_len (hdr_pkt_len),
    .hdr_tag     (hdr_tag),
    .hdr_error   (hdr_error),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .cfg_error   (cfg_error),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string test_name;
  string case_name;
  string case_dir;
  int lane;
  int seed;
  int errors;
  string first_error;
  longint cycle;
  longint watchdog_cycles;
  int desc_gap_pct;
  int hdr_stall_pct;
  logic [31:0] random_state [4];
  lane_image image;

  // case contents
  logic [DESC_BITS-1:0] desc_mem [MAX_PACKETS];
  logic [271:0] pb_mem [MAX_BEATS];
  logic [271:0] mac_mem [MAX_BEATS];
  logic [32:0] ring_words [MAX_RING_WORDS];
  logic [32:0] expect_words [MAX_RING_WORDS];
  logic [31:0] counts [16];
  int packets;
  int packet_bytes [MAX_PACKETS];
  logic [7:0] packet_tag [MAX_PACKETS];
  int frame_first [MAX_PACKETS];
  int frame_bytes [MAX_PACKETS];
  bit frame_error [MAX_PACKETS];
  lookup_t expected [MAX_PACKETS];
  bit expected_known [MAX_PACKETS];

  // traffic state
  bit driver_reset;
  int desc_next;
  int desc_limit;
  bit desc_offer;
  longint accept_cycle [MAX_PACKETS];
  int hdr_next;
  int first_counted;
  bit hdr_seen_valid;
  longint hdr_valid_cycle [MAX_PACKETS];
  bit last_valid;
  bit last_ready;
  logic [HDR_BITS+31:0] last_header;
  int reset_low_cycles;
  int headers_checked;

  function automatic void report(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 12) begin
      $display("ERROR %0t ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    $display("%0d headers checked", headers_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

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

  function automatic string case_file(string name);
    return {case_dir, "/", name};
  endfunction

  // the case, reduced to this lane
  task automatic load_case();
    int k;
    int bytes;
    int pb_beats;
    int mac_beats;
    for (int i = 0; i < 16; i++) begin
      counts[i] = '0;
    end
    $readmemh(case_file("counts.hex"), counts);
    packets = int'(counts[lane]);
    pb_beats = int'(counts[4 + lane]);
    mac_beats = int'(counts[8 + lane]);
    if (packets == 0 || packets > MAX_PACKETS || pb_beats > MAX_BEATS || mac_beats > MAX_BEATS) begin
      report($sformatf("case %s lane %0d: %0d packets, beyond what the bench holds", case_name, lane, packets));
      finish_run();
    end
    $readmemh(case_file($sformatf("desc%0d.hex", lane)), desc_mem, 0, packets - 1);
    $readmemh(case_file($sformatf("pb%0d.hex", lane)), pb_mem, 0, pb_beats - 1);
    $readmemh(case_file($sformatf("mac%0d.hex", lane)), mac_mem, 0, mac_beats - 1);
    if (counts[12] > 0) begin
      $readmemh(case_file("ring.hex"), ring_words, 0, int'(counts[12]) - 1);
    end
    if (counts[13] > 0) begin
      $readmemh(case_file("ring_expect.hex"), expect_words, 0, int'(counts[13]) - 1);
    end
    k = 0;
    bytes = 0;
    for (int i = 0; i < pb_beats; i++) begin
      if (pb_mem[i][262]) begin
        packet_tag[k] = pb_mem[i][271:264];
        bytes = 0;
      end
      bytes += pb_mem[i][261] ? BEAT_BYTES - int'(pb_mem[i][260:256]) : BEAT_BYTES;
      if (pb_mem[i][261]) begin
        packet_bytes[k] = bytes;
        k++;
      end
    end
    k = 0;
    for (int i = 0; i < mac_beats; i++) begin
      if (mac_mem[i][262]) begin
        frame_first[k] = i;
        bytes = 0;
      end
      bytes += mac_mem[i][261] ? BEAT_BYTES - int'(mac_mem[i][260:256]) : BEAT_BYTES;
      if (mac_mem[i][261]) begin
        frame_bytes[k] = bytes;
        frame_error[k] = mac_mem[i][263];
        k++;
      end
    end
  endtask

  // register port
  task automatic cfg_access(bit write, logic [15:0] address, logic [127:0] data, output logic [127:0] read_data, output bit error);
    int waited;
    @(negedge core_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 200) begin
        report($sformatf("cfg access to %04h not acknowledged", address));
        cfg_req = 1'b0;
        read_data = '0;
        error = 1'b1;
        return;
      end
    end
    read_data = cfg_rdata;
    error = cfg_error;

    // the answer holds for as long as the request stays up
    repeat (next_random(2) % 4) begin
      @(negedge core_clk);
      if (cfg_ack !== 1'b1 || cfg_rdata !== read_data || cfg_error !== error) begin
        report($sformatf("cfg access to %04h: answer changed while cfg_req was held", address));
      end
    end
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(negedge core_clk);
    end
  endtask

  // an access checked against the image, which follows every write
  task automatic cfg_check(string name, bit write, logic [15:0] address, logic [127:0] data);
    logic [127:0] seen;
    logic [127:0] wanted;
    bit error;
    bit wanted_error;
    bit known;
    if (write) begin
      wanted_error = image.write(address, data);
      known = 1'b1;
      wanted = '0;
    end else begin
      wanted_error = image.read(address, wanted, known);
    end
    cfg_access(write, address, data, seen, error);
    if (error !== wanted_error || (!write && known && !error && seen !== wanted)) begin
      report($sformatf("cfg %s %s %04h: expected error %0b data %032h, seen error %0b data %032h", name,
                       write ? "write" : "read", address, wanted_error, wanted, error, seen));
    end
  endtask

  // this lane's share of ring.hex, as register accesses
  task automatic configure();
    logic [31:0] command;
    logic [15:0] address;
    logic [127:0] data;
    int index;
    int length;
    int count;
    int node;
    bit mine;
    index = 0;
    while (index < int'(counts[12])) begin
      length = 1;
      while (index + length < int'(counts[12]) && !ring_words[index + length][32]) begin
        length++;
      end
      command = ring_words[index][31:0];
      address = length > 1 ? ring_words[index + 1][15:0] : 16'h0;
      count = int'(command[RING_COUNT_LSB +: 3]);
      node = int'(command[RING_NODE_LSB +: 3]);
      data = '0;
      for (int i = 2; i < length && i < 6; i++) begin
        data[32 * (i - 2) +: 32] = ring_words[index + i][31:0];
      end
      mine = command[RING_OP_LSB +: 2] == RING_OP_BROADCAST ? command[RING_MASK_LSB + lane] :
             command[RING_OP_LSB +: 2] != 2'd3 && node == lane && !command[RING_RESPONSE];
      if (mine && count >= 1 && count <= 4 && length >= 2) begin
        if (command[RING_OP_LSB +: 2] == RING_OP_READ) begin
          cfg_check($sformatf("ring.hex word %0d", index), 1'b0, address, data);
        end else if (length == 2 + count) begin
          cfg_check($sformatf("ring.hex word %0d", index), 1'b1, address, data);
        end
      end
      index += length;
    end
  endtask

  // expected headers, checked against the case's frames
  task automatic build_expectations();
    int hdr_bytes;
    bit disagree;
    logic [7:0] frame_byte;
    for (int k = 0; k < packets; k++) begin
      expected[k] = image.lookup(desc_mem[k]);
      expected_known[k] = !expected[k].unknown;
      if (!expected_known[k]) begin
        continue;
      end
      hdr_bytes = frame_bytes[k] - packet_bytes[k];
      disagree = hdr_bytes != expected[k].hdr_len;
      for (int i = 0; i < hdr_bytes && i < HDR_BUS_BYTES && !disagree; i++) begin
        frame_byte = mac_mem[frame_first[k] + i / BEAT_BYTES][8 * (i % BEAT_BYTES) +: 8];
        disagree = frame_byte != expected[k].hdr[i];
      end
      if (expected[k].cause != CAUSE_NONE && !frame_error[k]) begin
        disagree = 1'b1;
      end
      if (disagree) begin
        report($sformatf("case %s lane %0d packet %0d: the bench's header differs from the frame in mac%0d.hex", case_name, lane, k, lane));
      end
    end
  endtask

  task automatic drive_descriptor();
    if (driver_reset) begin
      desc_offer = 1'b0;
      desc_valid_next = 1'b0;
      return;
    end
    if (desc_offer && desc_ready) begin
      accept_cycle[desc_next] = cycle;
      desc_next++;
      desc_offer = 1'b0;
    end
    if (!desc_offer && desc_next < desc_limit && !chance(0, desc_gap_pct)) begin
      desc_offer = 1'b1;
      desc_data_next = desc_mem[desc_next];
    end
    desc_valid_next = desc_offer;
  endtask

  task automatic watch_header();
    logic [HDR_BITS+31:0] header;
    lookup_t wanted;
    logic [HDR_BITS-1:0] wanted_data;
    header = {hdr_data, hdr_len, hdr_pkt_len, hdr_tag, hdr_error, 1'b0};
    if (driver_reset) begin
      last_valid = 1'b0;
      hdr_seen_valid = 1'b0;
      hdr_next = desc_next;
      return;
    end
    if (last_valid && !last_ready && (hdr_valid !== 1'b1 || header !== last_header)) begin
      report("hdr changed or hdr_valid fell while hdr_ready was low");
    end
    last_valid = hdr_valid;
    last_ready = hdr_ready;
    last_header = header;
    if (hdr_valid && !hdr_seen_valid) begin
      hdr_seen_valid = 1'b1;
      hdr_valid_cycle[hdr_next] = cycle;
    end
    if (!(hdr_valid && hdr_ready)) begin
      return;
    end
    hdr_seen_valid = 1'b0;
    if (hdr_next >= desc_next) begin
      report($sformatf("header %0d before its descriptor was accepted", hdr_next));
      return;
    end
    if (expected_known[hdr_next]) begin
      wanted = expected[hdr_next];
      wanted_data = '0;
      for (int i = 0; i < HDR_BUS_BYTES; i++) begin
        wanted_data[8 * i +: 8] = wanted.hdr[i];
      end
      if (hdr_error !== (wanted.cause != CAUSE_NONE) || int'(hdr_len) != wanted.hdr_len || hdr_data !== wanted_data ||
          hdr_pkt_len !== desc_mem[hdr_next][DESC_LEN_LSB +: 16] || hdr_tag !== desc_mem[hdr_next][DESC_TAG_LSB +: 8]) begin
        report($sformatf("header %0d: expected error %0b len %0d data %h; seen error %0b len %0d data %h, pkt_len %0d tag %02h",
                         hdr_next, wanted.cause != CAUSE_NONE, wanted.hdr_len, wanted_data, hdr_error, hdr_len, hdr_data,
                         hdr_pkt_len, hdr_tag));
      end
    end
    hdr_next++;
    headers_checked++;
  endtask

  task automatic watch_reset();
    if (rst_n === 1'b0) begin
      reset_low_cycles++;
    end else begin
      reset_low_cycles = 0;
    end
    if (reset_low_cycles > 2 && (desc_ready !== 1'b0 || hdr_valid !== 1'b0 || cfg_ack !== 1'b0)) begin
      report($sformatf("desc_ready %0b hdr_valid %0b cfg_ack %0b in reset", desc_ready, hdr_valid, cfg_ack));
    end
  endtask

  always @(posedge core_clk) begin
    watch_reset();
    watch_header();
    drive_descriptor();
    hdr_ready_next = !chance(1, hdr_stall_pct);
    cycle++;
    if (cycle > watchdog_cycles) begin
      report($sformatf("watchdog after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // inputs change a little after the edge, so that registers on gated clocks never see them move at it
  always @(posedge core_clk) begin
    #(DRIVE_DELAY_NS);
    desc_valid = desc_valid_next;
    desc_data = desc_data_next;
    hdr_ready = hdr_ready_next;
  end

  task automatic wait_headers(int limit);
    int waited;
    waited = 0;
    while (hdr_next < desc_limit) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        report($sformatf("%0d of %0d descriptors accepted, %0d headers seen", desc_next, desc_limit, hdr_next));
        finish_run();
      end
    end
  endtask

  task automatic check_counters();
    for (int c = 0; c < LANE_COUNTERS; c++) begin
      image.counter[c] = 0;
    end
    for (int k = first_counted; k < desc_limit; k++) begin
      image.count(expected[k]);
    end
    for (int c = 0; c < LANE_COUNTERS; c++) begin
      cfg_check($sformatf("counter %0d", c), 1'b0, LANE_REG_COUNTER_BASE + 16'(c), '0);
    end
  endtask

  // refused and reserved accesses
  task automatic check_register_map();
    cfg_check("control", 1'b0, LANE_REG_CONTROL, '0);
    cfg_check("control write ignored", 1'b1, LANE_REG_CONTROL, 128'h1);
    cfg_check("control", 1'b0, LANE_REG_CONTROL, '0);
    cfg_check("entropy seed", 1'b0, LANE_REG_ENTROPY_SEED, '0);
    cfg_check("undefined register", 1'b0, 16'h0004, '0);
    cfg_check("undefined register", 1'b0, 16'h0018, '0);
    cfg_check("counter write", 1'b1, LANE_REG_COUNTER_BASE, 128'h5);
    cfg_check("next hop out of range", 1'b0, 16'h1400, '0);
    cfg_check("tunnel out of range", 1'b1, 16'h2200, 128'h1);
    cfg_check("adjacency out of range", 1'b0, 16'h3100, '0);
    cfg_check("undefined region", 1'b0, 16'h4000, '0);
    cfg_check("map", 1'b0, LANE_REG_DSCP_TC_MAP, '0);
    cfg_check("inject", 1'b0, LANE_REG_ECC_INJECT, '0);
  endtask

  // full rate: one descriptor every 3 cycles and the pipeline's latency
  task automatic run_rate();
    int latency;
    int worst;
    longint span;
    desc_limit = packets - 1;
    wait_headers(20000);
    span = accept_cycle[desc_limit - 1] - accept_cycle[0];
    $display("FIGURE lane_cycles_per_descriptor %.2f", real'(span) / real'(desc_limit - 1));
    if (span > longint'(DESC_INTERVAL) * (desc_limit - 1)) begin
      report($sformatf("%0d descriptors took %0d cycles, more than one per %0d", desc_limit, span, DESC_INTERVAL));
    end
    repeat (20) @(negedge core_clk);
    desc_limit = packets;
    wait_headers(200);
    latency = int'(hdr_valid_cycle[packets - 1] - accept_cycle[packets - 1]);
    $display("FIGURE lane_latency_cycles %0d", latency);
    if (latency > LANE_STAGES) begin
      report($sformatf("header %0d cycles after its descriptor, more than %0d", latency, LANE_STAGES));
    end
  endtask

  // with hdr_ready held low, the contexts fill and desc_ready falls
  task automatic run_stall();
    int accepted;
    hdr_stall_pct = 100;
    desc_limit = packets;
    repeat (200) @(negedge core_clk);
    accepted = desc_next;
    $display("FIGURE lane_contexts %0d", accepted);
    if (accepted < 6 || accepted > 12) begin
      report($sformatf("%0d descriptors accepted with hdr_ready low, outside 6 to 12 contexts", accepted));
    end
    if (desc_ready !== 1'b0) begin
      report("desc_ready high with every context taken");
    end
    hdr_stall_pct = 50;
    wait_headers(100000);
  endtask

  // table accesses while lookups take most slots: spare entries written and read back, entries in use read
  task automatic run_slots();
    int spare [3];
    int used [3][$];
    int accesses;
    int t;
    logic [15:0] address;
    for (int i = 0; i < NH_ENTRIES; i++) begin
      if (image.next_hop_set[i]) begin
        used[0].push_back(i);
      end else begin
        spare[0] = i;
      end
    end
    for (int i = 0; i < TUNNEL_ENTRIES; i++) begin
      if (image.tunnel_set[i]) begin
        used[1].push_back(i);
      end else begin
        spare[1] = i;
      end
    end
    for (int i = 0; i < ADJ_ENTRIES; i++) begin
      if (image.adjacency_set[i]) begin
        used[2].push_back(i);
      end else begin
        spare[2] = i;
      end
    end

    desc_limit = packets;
    accesses = 0;
    while (hdr_next < packets - 8) begin
      t = accesses % 3;
      address = {4'(1 + t), 12'(spare[t])};
      cfg_check("spare entry", 1'b1, address, {next_random(3), next_random(3), next_random(3), next_random(3)});
      cfg_check("spare entry", 1'b0, address, '0);
      cfg_check("entry in use", 1'b0, {4'(1 + t), 12'(used[t][accesses % used[t].size()])}, '0);
      accesses++;
    end
    $display("%0d table accesses during lookups", 3 * accesses);
    if (accesses < 10) begin
      report($sformatf("only %0d table accesses overlapped the lookups", 3 * accesses));
    end
    wait_headers(20000);
  endtask

  task automatic run_reset();
    logic [127:0] seen;
    bit error;
    hdr_stall_pct = 20;
    desc_limit = packets;
    while (hdr_next < packets / 3) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    rst_n = 1'b0;
    driver_reset = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    driver_reset = 1'b0;
    first_counted = desc_next;
    image.core_reset();
    $display("reset at packet %0d", desc_next);

    // a register access in the first cycle after reset
    cfg_access(1'b0, LANE_REG_DSCP_TC_MAP, '0, seen, error);
    if (error || seen !== '0) begin
      report($sformatf("map after reset: error %0b data %h", error, seen));
    end
    for (int k = first_counted; k < packets; k++) begin
      expected[k] = image.lookup(desc_mem[k]);
      expected_known[k] = !expected[k].unknown;
    end
    wait_headers(100000);
  endtask

  initial begin
    errors = 0;
    first_error = "";
    cycle = 0;
    watchdog_cycles = 300000;
    rst_n = 1'b0;
    driver_reset = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    hdr_ready = 1'b1;
    desc_valid_next = 1'b0;
    desc_data_next = '0;
    hdr_ready_next = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_gap_pct = 0;
    hdr_stall_pct = 0;
    desc_next = 0;
    desc_limit = 0;
    desc_offer = 1'b0;
    hdr_next = 0;
    first_counted = 0;
    hdr_seen_valid = 1'b0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_header = '0;
    reset_low_cycles = 0;
    headers_checked = 0;
    image = new();

    test_name = "rate";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    lane = 0;
    void'($value$plusargs("lane=%d", lane));
    for (int i = 0; i < 4; i++) begin
      random_state[i] = 32'hc2b2_ae35 ^ (32'(seed) * 32'h0101_0101) ^ (32'(i) << 24) ^ 32'(i + 1);
    end
    case (test_name)
      "rate", "stall", "slots": case_name = "workload";
      "reset": case_name = "random";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/", case_name};
    $display("test %s, case %s, lane %0d", test_name, case_name, lane);
    load_case();

    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    driver_reset = 1'b0;
    repeat (2) @(negedge core_clk);
    check_register_map();
    configure();
    build_expectations();

    case (test_name)
      "rate": run_rate();
      "stall": run_stall();
      "reset": run_reset();
      "slots": run_slots();
      default: begin
        desc_gap_pct = 30;
        hdr_stall_pct = 40;
        desc_limit = packets;
        wait_headers(200000);
      end
    endcase
    repeat (10) @(negedge core_clk);
    check_counters();
    finish_run();
  end

endmodule
