package lpe_pkg;

  // sizes
  localparam int DESC_BITS = 96;
  localparam int BEAT_BYTES = 32;
  localparam int BEAT_BITS = 256;
  localparam int HDR_BUS_BYTES = 46;
  localparam int HDR_BITS = HDR_BUS_BYTES * 8;
  localparam int CFG_ADDR_BITS = 16;
  localparam int CFG_LANE_DATA_BITS = 128;
  localparam int CFG_NODE_DATA_BITS = 32;
  localparam int LANE_SCAN_CHAINS = 2;
  localparam int EDITOR_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 12;

  // descriptor fields
  localparam int DESC_NH_LSB = 0;
  localparam int DESC_NH_BITS = 16;
  localparam int DESC_TTL_LSB = 16;
  localparam int DESC_TOS_LSB = 24;
  localparam int DESC_HASH_LSB = 32;
  localparam int DESC_LEN_LSB = 64;
  localparam int DESC_TAG_LSB = 80;
  localparam int DESC_RSVD_LSB = 88;

  // table sizes
  localparam int NH_ENTRIES = 1024;
  localparam int TUNNEL_ENTRIES = 512;
  localparam int ADJ_ENTRIES = 256;
  localparam int NH_DATA_BITS = 57;
  localparam int NH_CHECK_BITS = 7;
  localparam int WIDE_DATA_BITS = 120;
  localparam int WIDE_CHECK_BITS = 8;

  // next-hop entry fields
  localparam int NH_VALID = 0;
  localparam int NH_LABEL_LSB = 1;
  localparam int NH_TTL_MODE = 21;
  localparam int NH_TC_MODE = 22;
  localparam int NH_PIPE_TTL_LSB = 23;
  localparam int NH_PIPE_TC_LSB = 31;
  localparam int NH_TUNNEL_LSB = 34;
  localparam int NH_TUNNEL_BITS = 9;

  // tunnel entry fields
  localparam int TN_VALID = 0;
  localparam int TN_COUNT_LSB = 1;
  localparam int TN_LABEL_A_LSB = 3;
  localparam int TN_TC_A_LSB = 23;
  localparam int TN_LABEL_B_LSB = 26;
  localparam int TN_TC_B_LSB = 46;
  localparam int TN_TTL_MODE = 49;
  localparam int TN_TC_MODE = 50;
  localparam int TN_PIPE_TTL_LSB = 51;
  localparam int TN_NEXT_KIND = 59;
  localparam int TN_NEXT_LSB = 60;
  localparam int TN_NEXT_BITS = 9;
  localparam int TN_ENTROPY = 69;

  // adjacency entry fields
  localparam int ADJ_VALID = 0;
  localparam int ADJ_DMAC_LSB = 1;
  localparam int ADJ_SMAC_LSB = 49;
  localparam int ADJ_VLAN = 97;
  localparam int ADJ_TCI_LSB = 98;

  // header layout
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_MPLS = 16'h8847;
  localparam int HDR_MAX_BYTES_BASE = 38;
  localparam int HDR_MAX_BYTES_FINAL = 46;

  // ring command word
  localparam logic [1:0] RING_OP_READ = 2'd0;
  localparam logic [1:0] RING_OP_WRITE = 2'd1;
  localparam logic [1:0] RING_OP_BROADCAST = 2'd2;
  localparam int RING_OP_LSB = 30;
  localparam int RING_NODE_LSB = 27;
  localparam int RING_COUNT_LSB = 24;
  localparam int RING_MASK_LSB = 20;
  localparam int RING_RESPONSE = 19;
  localparam int RING_ERROR = 18;
  localparam int RING_MAX_DATA_WORDS = 4;
  localparam logic [2:0] NODE_LANE0 = 3'd0;
  localparam logic [2:0] NODE_EDITOR = 3'd4;
  localparam logic [2:0] NODE_TOP = 3'd5;

  // lane register map
  localparam logic [15:0] LANE_REG_CONTROL = 16'h0000;
  localparam logic [15:0] LANE_REG_DSCP_TC_MAP = 16'h0001;
  localparam logic [15:0] LANE_REG_ECC_INJECT = 16'h0002;
  localparam logic [15:0] LANE_REG_ENTROPY_SEED = 16'h0003;
  localparam logic [15:0] LANE_REG_COUNTER_BASE = 16'h0010;
  localparam int LANE_COUNTERS = 8;
  localparam logic [3:0] LANE_REGION_REGS = 4'h0;
  localparam logic [3:0] LANE_REGION_NH = 4'h1;
  localparam logic [3:0] LANE_REGION_TUNNEL = 4'h2;
  localparam logic [3:0] LANE_REGION_ADJ = 4'h3;

  // lane counters, by offset from LANE_REG_COUNTER_BASE
  localparam int CNT_PACKETS = 0;
  localparam int CNT_CORRECTED = 1;
  localparam int CNT_UNCORRECTABLE = 2;
  localparam int CNT_INVALID = 3;
  localparam int CNT_TUNNEL_DEPTH = 4;
  localparam int CNT_INDEX_RANGE = 5;
  localparam int CNT_TTL_EXPIRED = 6;
  localparam int CNT_RESERVED_BITS = 7;

  // editor register map: channel * 16 + counter
  localparam int ED_CNT_FRAMES = 0;
  localparam int ED_CNT_LENGTH = 1;
  localparam int ED_CNT_TAG = 2;
  localparam int ED_CNT_HDR_LONG = 3;

  // top register map
  localparam logic [15:0] TOP_REG_ID = 16'h0000;
  localparam logic [15:0] TOP_REG_SCRATCH = 16'h0001;
  localparam logic [15:0] TOP_REG_STATUS = 16'h0002;
  localparam logic [31:0] TOP_ID_VALUE = 32'h4c50_4501;

endpackage
