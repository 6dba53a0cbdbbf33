from dataclasses import dataclass, field

from . import secded
from .fields import (
    AdjacencyEntry,
    Descriptor,
    NextHopEntry,
    TunnelEntry,
    NEXT_KIND_TUNNEL,
    TTL_PIPE,
)

HDR_BUS_BYTES = 46
HDR_MAX_BYTES = 38
HDR_MAX_BYTES_FINAL = 46
ERROR_HDR_LEN = 18
ETHERTYPE_VLAN = 0x8100
ETHERTYPE_MPLS = 0x8847

REGION_REGISTERS = 0x0
REGION_NEXT_HOP = 0x1
REGION_TUNNEL = 0x2
REGION_ADJACENCY = 0x3

REG_CONTROL = 0x0000
REG_DSCP_TC_MAP = 0x0001
REG_ECC_INJECT = 0x0002
REG_ENTROPY_SEED = 0x0003
REG_COUNTER_BASE = 0x0010

COUNTER_NAMES = (
    "packets",
    "corrected",
    "uncorrectable",
    "invalid",
    "tunnel_depth",
    "index_range",
    "ttl_expired",
    "reserved_bits",
)
COUNTER_MAX = 0xFFFF

REVISIONS = ("base", "final")
ENTROPY_INDICATOR = 7
RESERVED_LABELS = 16

# error causes in the order they are checked
CAUSE_RESERVED_BITS = "reserved_bits"
CAUSE_INDEX_RANGE = "index_range"
CAUSE_UNCORRECTABLE = "uncorrectable"
CAUSE_INVALID = "invalid"
CAUSE_TUNNEL_DEPTH = "tunnel_depth"
CAUSE_TTL_EXPIRED = "ttl_expired"


class Table:
    def __init__(self, name, region, entries, data_bits, entry_type):
        self.name = name
        self.region = region
        self.entries = entries
        self.data_bits = data_bits
        self.entry_type = entry_type
        self.code = secded.code_for(data_bits)

        # unwritten words are None, so a case that reads one fails
        self.words = [None] * entries

    def stored(self, index):
        word = self.words[index]
        if word is None:
            raise LookupError(f"{self.name} entry {index} read before it was written")
        return word

    def write(self, index, data, flip=0):
        data &= (1 << self.data_bits) - 1
        mask = (1 << self.code.width) - 1
        self.words[index] = self.code.encode(data) ^ (flip & mask)

    def read(self, index):
        return self.code.decode(self.stored(index))


@dataclass
class Label:
    label: int
    tc: int
    bottom: int
    ttl: int

    def word(self):
        return self.label << 12 | self.tc << 9 | self.bottom << 8 | self.ttl


@dataclass
class Header:
    data: bytes
    length: int
    packet_length: int
    tag: int
    error: bool
    cause: str = None
    labels: list = field(default_factory=list)
    corrected_words: int = 0

    def data_word(self):
        # hdr_data[7:0] is byte 0
        return int.from_bytes(self.data, "little")


def header_bytes(adjacency, labels):
    out = bytearray()
    out += adjacency.destination.to_bytes(6, "big")
    out += adjacency.source.to_bytes(6, "big")
    if adjacency.vlan:
        out += ETHERTYPE_VLAN.to_bytes(2, "big")
        out += adjacency.tci.to_bytes(2, "big")
    out += ETHERTYPE_MPLS.to_bytes(2, "big")
    for label in labels:
        out += label.word().to_bytes(4, "big")
    return bytes(out)


def traffic_class(dscp_tc_map, tos):
    k = tos >> 5
    return dscp_tc_map >> (3 * k) & 0x7


def entropy_label(flow_hash, seed):
    label = (flow_hash >> 12 ^ flow_hash ^ seed) & 0xFFFFF
    if label < RESERVED_LABELS:
        label |= 1 << 19
    return label


def header_limit(revision):
    return HDR_MAX_BYTES_FINAL if revision == "final" else HDR_MAX_BYTES


class Lane:
    def __init__(self, index, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.index = index
        self.revision = revision
        self.next_hop = Table("next hop", REGION_NEXT_HOP, 1024, secded.NEXT_HOP_DATA_BITS, NextHopEntry)
        self.tunnel = Table("tunnel", REGION_TUNNEL, 512, secded.WIDE_DATA_BITS, TunnelEntry)
        self.adjacency = Table("adjacency", REGION_ADJACENCY, 256, secded.WIDE_DATA_BITS, AdjacencyEntry)
        self.tables = {t.region: t for t in (self.next_hop, self.tunnel, self.adjacency)}
        self.reset()

    def reset(self):
        # core reset keeps the tables
        self.dscp_tc_map = 0
        self.ecc_inject = 0
        self.entropy_enable = 0
        self.entropy_seed = 0
        self.counters = [0] * len(COUNTER_NAMES)

    def count(self, name, amount=1):
        i = COUNTER_NAMES.index(name)
        self.counters[i] = min(COUNTER_MAX, self.counters[i] + amount)

    def counter(self, name):
        return self.counters[COUNTER_NAMES.index(name)]

    # register port

    def cfg(self, write, address, wdata=0):
        """One cfg_* access. Returns (cfg_rdata, cfg_error); rdata is 0 on an error."""
        address &= 0xFFFF
        region = address >> 12
        offset = address & 0xFFF

        if region == REGION_REGISTERS:
            return self._register(write, offset, wdata)

        table = self.tables.get(region)
        if table is None or offset >= table.entries:
            return 0, True
        if write:
            table.write(offset, wdata, self._take_injection())
            return 0, False
        return table.stored(offset), False

    def _register(self, write, offset, wdata):
        if self.revision == "final" and offset == REG_CONTROL:
            if write:
                self.entropy_enable = wdata & 1
                return 0, False
            return self.entropy_enable, False
        if self.revision == "final" and offset == REG_ENTROPY_SEED:
            if write:
                self.entropy_seed = wdata & 0xFFFFF
                return 0, False
            return self.entropy_seed, False
        if offset == REG_CONTROL or offset == REG_ENTROPY_SEED:
            return 0, False
        if offset == REG_DSCP_TC_MAP:
            if write:
                self.dscp_tc_map = wdata & 0xFFFFFF
                return 0, False
            return self.dscp_tc_map, False
        if offset == REG_ECC_INJECT:
            if write:
                self.ecc_inject = wdata & 0xFFFF
                return 0, False
            return self.ecc_inject, False
        if REG_COUNTER_BASE <= offset < REG_COUNTER_BASE + len(COUNTER_NAMES):
            if write:
                return 0, True
            return self.counters[offset - REG_COUNTER_BASE], False
        return 0, True

    def _take_injection(self):
        flip = 0
        if self.ecc_inject >> 7 & 1:
            flip ^= 1 << (self.ecc_inject & 0x7F)
        if self.ecc_inject >> 15 & 1:
            flip ^= 1 << (self.ecc_inject >> 8 & 0x7F)
        self.ecc_inject = 0
        return flip

    # lookup chain

    def lookup(self, descriptor_word):
        """Header for one descriptor, with the counters updated as the lane does."""
        header = self.peek(descriptor_word)
        self.count("corrected", header.corrected_words)
        self.count("packets")
        if header.cause is not None:
            self.count(header.cause)
        return header

    def peek(self, descriptor_word):
        """Header for one descriptor, leaving the counters alone."""
        descriptor = Descriptor.unpack(descriptor_word)
        corrected = 0

        def read(table, index):
            nonlocal corrected
            decoded = table.read(index)
            if decoded.uncorrectable:
                return None
            if decoded.correctable:
                corrected += 1
            return table.entry_type.unpack(decoded.data)

        cause, found = self._resolve(descriptor, read)
        if cause is not None:
            return Header(
                data=bytes(HDR_BUS_BYTES),
                length=ERROR_HDR_LEN,
                packet_length=descriptor.length,
                tag=descriptor.tag,
                error=True,
                cause=cause,
                corrected_words=corrected,
            )

        adjacency, labels = found
        data = header_bytes(adjacency, labels)
        return Header(
            data=data.ljust(HDR_BUS_BYTES, b"\0"),
            length=len(data),
            packet_length=descriptor.length,
            tag=descriptor.tag,
            error=False,
            labels=labels,
            corrected_words=corrected,
        )

    def _resolve(self, descriptor, read):
        if descriptor.reserved:
            return CAUSE_RESERVED_BITS, None
        if descriptor.next_hop >= self.next_hop.entries:
            return CAUSE_INDEX_RANGE, None

        # next hop
        next_hop = read(self.next_hop, descriptor.next_hop)
        if next_hop is None:
            return CAUSE_UNCORRECTABLE, None
        if not next_hop.valid:
            return CAUSE_INVALID, None

        # tunnel levels
        levels = []
        index = next_hop.tunnel
        while True:
            entry = read(self.tunnel, index)
            if entry is None:
                return CAUSE_UNCORRECTABLE, None
            if not entry.valid or entry.count == 3:
                return CAUSE_INVALID, None
            levels.append(entry)
            if entry.next_kind == NEXT_KIND_TUNNEL:
                if len(levels) == 2:
                    return CAUSE_TUNNEL_DEPTH, None
                index = entry.next_index
                continue
            if entry.next_index >= self.adjacency.entries:
                return CAUSE_INDEX_RANGE, None
            break

        # adjacency
        adjacency = read(self.adjacency, entry.next_index)
        if adjacency is None:
            return CAUSE_UNCORRECTABLE, None
        if not adjacency.valid:
            return CAUSE_INVALID, None

        # one entropy pair at most, below the innermost entry that allows it
        pair_entry = None
        if self.revision == "final" and self.entropy_enable:
            pair_entry = next((entry for entry in levels if entry.entropy), None)

        # stack, outermost first
        labels = []
        expired = False
        for entry in reversed(levels):
            ttl = self._ttl(entry.ttl_mode, entry.pipe_ttl, descriptor.ttl)
            pushed = [(entry.label_a, entry.tc_a), (entry.label_b, entry.tc_b)][: entry.count]
            for label, pipe_tc in pushed:
                expired |= ttl is None
                tc = pipe_tc if entry.tc_mode else traffic_class(self.dscp_tc_map, descriptor.tos)
                labels.append(Label(label, tc, 0, ttl or 0))
            if entry is pair_entry:
                expired |= ttl is None
                tc = entry.tc_a if entry.tc_mode else traffic_class(self.dscp_tc_map, descriptor.tos)
                labels.append(Label(ENTROPY_INDICATOR, tc, 0, ttl or 0))
                labels.append(Label(entropy_label(descriptor.flow_hash, self.entropy_seed), tc, 0, 0))

        ttl = self._ttl(next_hop.ttl_mode, next_hop.pipe_ttl, descriptor.ttl)
        expired |= ttl is None
        tc = next_hop.pipe_tc if next_hop.tc_mode else traffic_class(self.dscp_tc_map, descriptor.tos)
        labels.append(Label(next_hop.label, tc, 1, ttl or 0))

        if expired:
            return CAUSE_TTL_EXPIRED, None
        return None, (adjacency, labels)

    @staticmethod
    def _ttl(mode, pipe_ttl, ip_ttl):
        if mode == TTL_PIPE:
            return pipe_ttl
        if ip_ttl <= 1:
            return None
        return ip_ttl - 1
