package lpe_lane_pkg;

  // error causes use the counter offsets of lpe_pkg
  localparam logic [2:0] CAUSE_UNCORRECTABLE = 3'(lpe_pkg::CNT_UNCORRECTABLE);
  localparam logic [2:0] CAUSE_INVALID = 3'(lpe_pkg::CNT_INVALID);
  localparam logic [2:0] CAUSE_TUNNEL_DEPTH = 3'(lpe_pkg::CNT_TUNNEL_DEPTH);
  localparam logic [2:0] CAUSE_INDEX_RANGE = 3'(lpe_pkg::CNT_INDEX_RANGE);
  localparam logic [2:0] CAUSE_TTL_EXPIRED = 3'(lpe_pkg::CNT_TTL_EXPIRED);
  localparam logic [2:0] CAUSE_RESERVED_BITS = 3'(lpe_pkg::CNT_RESERVED_BITS);

  // header without labels, with and without the VLAN tag
  localparam int ETHERNET_BYTES = 14;
  localparam int VLAN_BYTES = 4;
  localparam int LABEL_BYTES = 4;
  localparam int ERROR_HDR_BYTES = 18;

  typedef struct packed {
    logic [15:0] pkt_len;
    logic [7:0]  tag;
    logic [7:0]  uniform_ttl;
    logic [2:0]  uniform_tc;
  } desc_fields_t;

  typedef struct packed {
    logic [19:0] label;
    logic        ttl_mode;
    logic        tc_mode;
    logic [7:0]  pipe_ttl;
    logic [2:0]  pipe_tc;
  } nh_fields_t;

  typedef struct packed {
    logic [1:0]  count;
    logic [19:0] label_a;
    logic [2:0]  tc_a;
    logic [19:0] label_b;
    logic [2:0]  tc_b;
    logic        ttl_mode;
    logic        tc_mode;
    logic [7:0]  pipe_ttl;
  } tunnel_fields_t;

  typedef struct packed {
    logic [47:0] dmac;
    logic [47:0] smac;
    logic        vlan;
    logic [15:0] tci;
  } adj_fields_t;

  typedef struct packed {
    logic error;
    logic has_level2;
  } status_fields_t;

  // check bits of a shortened Hamming code, without the overall parity bit
  function automatic int secded_check_bits(input int data_bits);
    int bits;
    bits = 1;
    while ((1 << bits) < data_bits + bits + 1) begin
      bits++;
    end
    return bits;
  endfunction

  // Hamming position of data bit index: 3, 5, 6, 7, 9, ...
  function automatic int secded_position(input int index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  // data bits covered by check bit check
  function automatic logic [127:0] secded_check_mask(input int data_bits, input int check);
    logic [127:0] mask;
    mask = '0;
    for (int i = 0; i < data_bits; i++) begin
      mask[i] = ((secded_position(i) >> check) & 1) != 0;
    end
    return mask;
  endfunction

endpackage
