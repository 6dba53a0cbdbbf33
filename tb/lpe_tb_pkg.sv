package lpe_tb_pkg;

  import lpe_pkg::*;

  // error causes, by counter offset
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_UNCORRECTABLE = CNT_UNCORRECTABLE;
  localparam int CAUSE_INVALID = CNT_INVALID;
  localparam int CAUSE_TUNNEL_DEPTH = CNT_TUNNEL_DEPTH;
  localparam int CAUSE_INDEX_RANGE = CNT_INDEX_RANGE;
  localparam int CAUSE_TTL_EXPIRED = CNT_TTL_EXPIRED;
  localparam int CAUSE_RESERVED_BITS = CNT_RESERVED_BITS;

  localparam int ERROR_HDR_LEN = 18;

  // sec-ded status
  localparam int ECC_CLEAN = 0;
  localparam int ECC_CORRECTED = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  function automatic bit is_power_of_two(int value);
    return value > 0 && (value & (value - 1)) == 0;
  endfunction

  function automatic int check_bits_for(int data_bits);
    return data_bits == NH_DATA_BITS ? 6 : 7;
  endfunction

  // xor of the hamming positions of the set data bits gives every check bit at once
  function automatic int position_xor(logic [127:0] word, int data_bits);
    int position;
    int sum;
    position = 3;
    sum = 0;
    for (int i = 0; i < data_bits; i++) begin
      while (is_power_of_two(position)) begin
        position++;
      end
      if (word[i]) begin
        sum = sum ^ position;
      end
      position++;
    end
    return sum;
  endfunction

  function automatic logic [127:0] ecc_encode(logic [127:0] data, int data_bits);
    logic [127:0] word;
    int checks;
    int sum;
    checks = check_bits_for(data_bits);
    word = '0;
    for (int i = 0; i < data_bits; i++) begin
      word[i] = data[i];
    end
    sum = position_xor(word, data_bits);
    for (int j = 0; j < checks; j++) begin
      word[data_bits + j] = sum[j];
    end
    word[data_bits + checks] = ^word;
    return word;
  endfunction

  function automatic int data_index_of(int position, int data_bits);
    int current;
    current = 3;
    for (int i = 0; i < data_bits; i++) begin
      while (is_power_of_two(current)) begin
        current++;
      end
      if (current == position) begin
        return i;
      end
      current++;
    end
    return -1;
  endfunction

  function automatic int ecc_decode(logic [127:0] word, int data_bits, output logic [127:0] data);
    int checks;
    int syndrome;
    int index;
    logic [127:0] stored;
    logic parity;
    checks = check_bits_for(data_bits);
    stored = '0;
    for (int j = 0; j < checks; j++) begin
      stored[j] = word[data_bits + j];
    end
    syndrome = int'(stored) ^ position_xor(word, data_bits);
    parity = 1'b0;
    for (int i = 0; i < data_bits + checks + 1; i++) begin
      parity = parity ^ word[i];
    end
    data = '0;
    for (int i = 0; i < data_bits; i++) begin
      data[i] = word[i];
    end
    if (syndrome == 0 && !parity) begin
      return ECC_CLEAN;
    end
    if (!parity) begin
      return ECC_UNCORRECTABLE;
    end
    if (syndrome != 0 && !is_power_of_two(syndrome)) begin
      index = data_index_of(syndrome, data_bits);
      if (index >= 0) begin
        data[index] = ~data[index];
      end
    end
    return ECC_CORRECTED;
  endfunction

  // ring command word
  function automatic logic [31:0] ring_command(logic [1:0] op, int node, int count, logic [3:0] mask);
    logic [31:0] word;
    word = '0;
    word[RING_OP_LSB +: 2] = op;
    word[RING_NODE_LSB +: 3] = 3'(node);
    word[RING_COUNT_LSB +: 3] = 3'(count);
    word[RING_MASK_LSB +: 4] = mask;
    return word;
  endfunction

  typedef struct {
    int cause;
    int corrected;
    bit unknown;
    int hdr_len;
    logic [7:0] hdr [HDR_BUS_BYTES];
  } lookup_t;

  // what one lane holds as seen from its register port, with the expected result of a lookup
  class lane_image;

    logic [63:0] next_hop [NH_ENTRIES];
    logic [127:0] tunnel [TUNNEL_ENTRIES];
    logic [127:0] adjacency [ADJ_ENTRIES];
    bit next_hop_set [NH_ENTRIES];
    bit tunnel_set [TUNNEL_ENTRIES];
    bit adjacency_set [ADJ_ENTRIES];
    logic [23:0] dscp_tc_map;
    logic [15:0] ecc_inject;
    int counter [LANE_COUNTERS];

    function new();
      for (int i = 0; i < NH_ENTRIES; i++) begin
        next_hop_set[i] = 1'b0;
        next_hop[i] = '0;
      end
      for (int i = 0; i < TUNNEL_ENTRIES; i++) begin
        tunnel_set[i] = 1'b0;
        tunnel[i] = '0;
      end
      for (int i = 0; i < ADJ_ENTRIES; i++) begin
        adjacency_set[i] = 1'b0;
        adjacency[i] = '0;
      end
      core_reset();
    endfunction

    function void core_reset();
      dscp_tc_map = '0;
      ecc_inject = '0;
      for (int i = 0; i < LANE_COUNTERS; i++) begin
        counter[i] = 0;
      end
    endfunction

    function logic [127:0] inject(logic [127:0] word);
      logic [127:0] flipped;
      flipped = word;
      if (ecc_inject[7]) begin
        flipped[ecc_inject[6:0]] = ~flipped[ecc_inject[6:0]];
      end
      if (ecc_inject[15]) begin
        flipped[ecc_inject[14:8]] = ~flipped[ecc_inject[14:8]];
      end
      ecc_inject = '0;
      return flipped;
    endfunction

    // returns the expected cfg_error
    function bit write(logic [15:0] address, logic [127:0] data);
      logic [3:0] region;
      region = address[15:12];
      case (region)
        LANE_REGION_REGS: begin
          case (address)
            LANE_REG_CONTROL: return 1'b0;
            LANE_REG_DSCP_TC_MAP: begin
              dscp_tc_map = data[23:0];
              return 1'b0;
            end
            LANE_REG_ECC_INJECT: begin
              ecc_inject = data[15:0];
              return 1'b0;
            end
            LANE_REG_ENTROPY_SEED: return 1'b0;
            default: return 1'b1;
          endcase
        end
        LANE_REGION_NH: begin
          if (address[11:10] != 0) begin
            return 1'b1;
          end
          next_hop[address[9:0]] = 64'(inject(ecc_encode(data, NH_DATA_BITS)));
          next_hop_set[address[9:0]] = 1'b1;
          return 1'b0;
        end
        LANE_REGION_TUNNEL: begin
          if (address[11:9] != 0) begin
            return 1'b1;
          end
          tunnel[address[8:0]] = inject(ecc_encode(data, WIDE_DATA_BITS));
          tunnel_set[address[8:0]] = 1'b1;
          return 1'b0;
        end
        LANE_REGION_ADJ: begin
          if (address[11:8] != 0) begin
            return 1'b1;
          end
          adjacency[address[7:0]] = inject(ecc_encode(data, WIDE_DATA_BITS));
          adjacency_set[address[7:0]] = 1'b1;
          return 1'b0;
        end
        default: return 1'b1;
      endcase
    endfunction

    // returns the expected cfg_error; known is 0 where the value can't be predicted
    function bit read(logic [15:0] address, output logic [127:0] data, output bit known);
      logic [3:0] region;
      region = address[15:12];
      data = '0;
      known = 1'b1;
      case (region)
        LANE_REGION_REGS: begin
          if (address >= LANE_REG_COUNTER_BASE && address < LANE_REG_COUNTER_BASE + LANE_COUNTERS) begin
            data[15:0] = 16'(counter[address - LANE_REG_COUNTER_BASE]);
            return 1'b0;
          end
          case (address)
            LANE_REG_CONTROL: return 1'b0;
            LANE_REG_DSCP_TC_MAP: begin
              data[23:0] = dscp_tc_map;
              return 1'b0;
            end
            LANE_REG_ECC_INJECT: begin
              data[15:0] = ecc_inject;
              return 1'b0;
            end
            LANE_REG_ENTROPY_SEED: return 1'b0;
            default: return 1'b1;
          endcase
        end
        LANE_REGION_NH: begin
          if (address[11:10] != 0) begin
            return 1'b1;
          end
          data[63:0] = next_hop[address[9:0]];
          known = next_hop_set[address[9:0]];
          return 1'b0;
        end
        LANE_REGION_TUNNEL: begin
          if (address[11:9] != 0) begin
            return 1'b1;
          end
          data = tunnel[address[8:0]];
          known = tunnel_set[address[8:0]];
          return 1'b0;
        end
        LANE_REGION_ADJ: begin
          if (address[11:8] != 0) begin
            return 1'b1;
          end
          data = adjacency[address[7:0]];
          known = adjacency_set[address[7:0]];
          return 1'b0;
        end
        default: return 1'b1;
      endcase
    endfunction

    function logic [2:0] uniform_tc(logic [7:0] tos);
      int k;
      k = int'(tos[7:5]);
      return dscp_tc_map[3 * k +: 3];
    endfunction

    function logic [31:0] label_word(logic [19:0] label, logic [2:0] tc, bit bottom, logic [7:0] ttl);
      return {label, tc, bottom, ttl};
    endfunction

    // one lookup, as the lane resolves it, without touching the counters
    function lookup_t lookup(logic [95:0] desc);
      lookup_t result;
      logic [127:0] data;
      logic [127:0] nh_data;
      logic [127:0] adj_data;
      logic [127:0] level_data [2];
      int status;
      int levels;
      int index;
      int adj_index;
      int labels;
      int position;
      bit uniform_ttl_used;
      logic [7:0] ip_ttl;
      logic [7:0] tos;
      logic [7:0] ttl;
      logic [2:0] tc;
      logic [31:0] label_stack [7];

      result.cause = CAUSE_NONE;
      result.corrected = 0;
      result.unknown = 1'b0;
      result.hdr_len = ERROR_HDR_LEN;
      for (int i = 0; i < HDR_BUS_BYTES; i++) begin
        result.hdr[i] = 8'h00;
      end
      ip_ttl = desc[DESC_TTL_LSB +: 8];
      tos = desc[DESC_TOS_LSB +: 8];

      // descriptor checks
      if (desc[DESC_RSVD_LSB +: 8] != 0) begin
        result.cause = CAUSE_RESERVED_BITS;
        return result;
      end
      index = int'(desc[DESC_NH_LSB +: DESC_NH_BITS]);
      if (index >= NH_ENTRIES) begin
        result.cause = CAUSE_INDEX_RANGE;
        return result;
      end

      // next hop
      if (!next_hop_set[index]) begin
        result.unknown = 1'b1;
        return result;
      end
      status = ecc_decode(128'(next_hop[index]), NH_DATA_BITS, nh_data);
      if (status == ECC_UNCORRECTABLE) begin
        result.cause = CAUSE_UNCORRECTABLE;
        return result;
      end
      if (status == ECC_CORRECTED) begin
        result.corrected++;
      end
      if (!nh_data[NH_VALID]) begin
        result.cause = CAUSE_INVALID;
        return result;
      end

      // tunnel levels
      levels = 0;
      index = int'(nh_data[NH_TUNNEL_LSB +: NH_TUNNEL_BITS]);
      adj_index = 0;
      while (1) begin
        if (!tunnel_set[index]) begin
          result.unknown = 1'b1;
          return result;
        end
        status = ecc_decode(tunnel[index], WIDE_DATA_BITS, data);
        if (status == ECC_UNCORRECTABLE) begin
          result.cause = CAUSE_UNCORRECTABLE;
          return result;
        end
        if (status == ECC_CORRECTED) begin
          result.corrected++;
        end
        if (!data[TN_VALID] || data[TN_COUNT_LSB +: 2] == 2'd3) begin
          result.cause = CAUSE_INVALID;
          return result;
        end
        level_data[levels] = data;
        levels++;
        if (!data[TN_NEXT_KIND]) begin
          if (levels == 2) begin
            result.cause = CAUSE_TUNNEL_DEPTH;
            return result;
          end
          index = int'(data[TN_NEXT_LSB +: TN_NEXT_BITS]);
        end else begin
          adj_index = int'(data[TN_NEXT_LSB +: TN_NEXT_BITS]);
          if (adj_index >= ADJ_ENTRIES) begin
            result.cause = CAUSE_INDEX_RANGE;
            return result;
          end
          break;
        end
      end

      // adjacency
      if (!adjacency_set[adj_index]) begin
        result.unknown = 1'b1;
        return result;
      end
      status = ecc_decode(adjacency[adj_index], WIDE_DATA_BITS, adj_data);
      if (status == ECC_UNCORRECTABLE) begin
        result.cause = CAUSE_UNCORRECTABLE;
        return result;
      end
      if (status == ECC_CORRECTED) begin
        result.corrected++;
      end
      if (!adj_data[ADJ_VALID]) begin
        result.cause = CAUSE_INVALID;
        return result;
      end

      // label stack, outermost first
      labels = 0;
      uniform_ttl_used = 1'b0;
      for (int level = levels - 1; level >= 0; level--) begin
        data = level_data[level];
        for (int k = 0; k < int'(data[TN_COUNT_LSB +: 2]); k++) begin
          if (data[TN_TTL_MODE]) begin
            ttl = data[TN_PIPE_TTL_LSB +: 8];
          end else begin
            ttl = ip_ttl - 8'd1;
            uniform_ttl_used = 1'b1;
          end
          if (data[TN_TC_MODE]) begin
            tc = k == 0 ? data[TN_TC_A_LSB +: 3] : data[TN_TC_B_LSB +: 3];
          end else begin
            tc = uniform_tc(tos);
          end
          label_stack[labels] = label_word(k == 0 ? data[TN_LABEL_A_LSB +: 20] : data[TN_LABEL_B_LSB +: 20], tc, 1'b0, ttl);
          labels++;
        end
      end
      if (nh_data[NH_TTL_MODE]) begin
        ttl = nh_data[NH_PIPE_TTL_LSB +: 8];
      end else begin
        ttl = ip_ttl - 8'd1;
        uniform_ttl_used = 1'b1;
      end
      tc = nh_data[NH_TC_MODE] ? nh_data[NH_PIPE_TC_LSB +: 3] : uniform_tc(tos);
      label_stack[labels] = label_word(nh_data[NH_LABEL_LSB +: 20], tc, 1'b1, ttl);
      labels++;
      if (uniform_ttl_used && ip_ttl <= 8'd1) begin
        result.cause = CAUSE_TTL_EXPIRED;
        return result;
      end

      // header bytes
      for (int i = 0; i < 6; i++) begin
        result.hdr[i] = adj_data[ADJ_DMAC_LSB + 8 * (5 - i) +: 8];
        result.hdr[6 + i] = adj_data[ADJ_SMAC_LSB + 8 * (5 - i) +: 8];
      end
      position = 12;
      if (adj_data[ADJ_VLAN]) begin
        result.hdr[12] = ETHERTYPE_VLAN[15:8];
        result.hdr[13] = ETHERTYPE_VLAN[7:0];
        result.hdr[14] = adj_data[ADJ_TCI_LSB + 8 +: 8];
        result.hdr[15] = adj_data[ADJ_TCI_LSB +: 8];
        position = 16;
      end
      result.hdr[position] = ETHERTYPE_MPLS[15:8];
      result.hdr[position + 1] = ETHERTYPE_MPLS[7:0];
      position += 2;
      for (int l = 0; l < labels; l++) begin
        for (int b = 0; b < 4; b++) begin
          result.hdr[position] = label_stack[l][8 * (3 - b) +: 8];
          position++;
        end
      end
      result.hdr_len = position;
      return result;
    endfunction

    function void count(lookup_t result);
      counter[CNT_PACKETS] = counter[CNT_PACKETS] < 65535 ? counter[CNT_PACKETS] + 1 : 65535;
      counter[CNT_CORRECTED] = counter[CNT_CORRECTED] + result.corrected > 65535 ? 65535 : counter[CNT_CORRECTED] + result.corrected;
      if (result.cause != CAUSE_NONE) begin
        counter[result.cause] = counter[result.cause] < 65535 ? counter[result.cause] + 1 : 65535;
      end
    endfunction

  endclass

endpackage
