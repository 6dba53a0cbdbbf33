import argparse
import random
import sys
import time

from . import ring
from .editor import EDITOR_COUNTER_NAMES, pack_beats
from .fields import AdjacencyEntry, Descriptor, NextHopEntry, TunnelEntry
from .lane import (
    COUNTER_NAMES,
    REG_CONTROL,
    REG_COUNTER_BASE,
    REG_DSCP_TC_MAP,
    REG_ECC_INJECT,
    REG_ENTROPY_SEED,
    REGION_ADJACENCY,
    REGION_NEXT_HOP,
    REGION_TUNNEL,
)
from .lpe_model import CASES, PORTS, Block, Case, run_case, write_case

ALL_LANES = (0, 1, 2, 3)
FRAME_BYTES = 65
# 160 frames of 3 beats leave a steady window of over 350 cycles after the bench drops an eighth at each end
RATE_PACKETS = 160
TUNNEL = 0
ADJACENCY = 1


def mask_of(lanes):
    return sum(1 << lane for lane in lanes)


def table_address(region, index):
    return region << 12 | index


def table_words(region):
    return 2 if region == REGION_NEXT_HOP else 4


def region_of(entry):
    if isinstance(entry, NextHopEntry):
        return REGION_NEXT_HOP
    if isinstance(entry, TunnelEntry):
        return REGION_TUNNEL
    return REGION_ADJACENCY


def injection(a=None, b=None):
    value = 0
    if a is not None:
        value |= 0x80 | a
    if b is not None:
        value |= (0x80 | b) << 8
    return value


class Builder:
    def __init__(self, name, seed, revision="base"):
        self.case = Case(name, revision=revision)
        self.rng = random.Random(seed)
        self.probe = Block(revision)
        self.sequence = [0] * PORTS

    # ring traffic

    def frame(self, words, after=False):
        if after:
            self.case.ring_after.append(words)
        else:
            self.case.ring.append(words)
            self.probe.frame(words)

    def send(self, lanes, address, value, count):
        lanes = tuple(lanes)
        if len(lanes) == 1:
            self.frame(ring.write_frame(lanes[0], address, value, count))
        else:
            self.frame(ring.broadcast_frame(mask_of(lanes), address, value, count))

    def write(self, lanes, index, entry):
        region = region_of(entry)
        self.send(lanes, table_address(region, index), entry.pack(), table_words(region))

    def register(self, lanes, address, value):
        self.send(lanes, address, value, 1)

    def inject(self, lanes, a=None, b=None):
        self.register(lanes, REG_ECC_INJECT, injection(a, b))

    def read(self, node, address, count=1, after=False):
        self.frame(ring.read_frame(node, address, count), after)

    def read_entry(self, lane, region, index, after=False):
        self.read(lane, table_address(region, index), table_words(region), after)

    def read_counters(self, lane_counters=COUNTER_NAMES, editor_counters=EDITOR_COUNTER_NAMES):
        for lane in ALL_LANES:
            for name in lane_counters:
                self.read(lane, REG_COUNTER_BASE + COUNTER_NAMES.index(name), after=True)
        for channel in range(PORTS):
            for name in editor_counters:
                self.read(ring.NODE_EDITOR, channel * 16 + EDITOR_COUNTER_NAMES.index(name), after=True)

    # packets

    def packet(self, port, next_hop, length=None, frame_bytes=None, ttl=None, tos=None,
               reserved=0, stream_length=None, stream_tag=None, flow_hash=None):
        sequence = self.sequence[port]
        self.sequence[port] += 1
        descriptor = Descriptor(
            next_hop=next_hop,
            ttl=self.rng.randint(2, 255) if ttl is None else ttl,
            tos=self.rng.randrange(256) if tos is None else tos,
            flow_hash=self.rng.getrandbits(32) if flow_hash is None else flow_hash,
            length=0,
            tag=sequence & 0xFF,
            reserved=reserved,
        )
        if frame_bytes is not None:
            length = frame_bytes - self.probe.lanes[port].peek(descriptor.pack()).length
        descriptor.length = length

        size = length if stream_length is None else stream_length
        payload = (bytes([port]) + sequence.to_bytes(3, "big") + self.rng.randbytes(max(0, size - 4)))[:size]
        tag = descriptor.tag if stream_tag is None else stream_tag

        self.case.descriptors[port].append(descriptor.pack())
        self.case.streams[port].extend(pack_beats(payload, tag=tag))
        return descriptor

    def uses_uniform_ttl(self, port, next_hop):
        # only a pipe-only route may carry IP TTL 0 or 1 without error
        header = self.probe.lanes[port].peek(Descriptor(next_hop=next_hop, ttl=0).pack())
        return header.cause == "ttl_expired"


# random entries

def random_label(rng):
    return rng.randrange(16, 1 << 20)


def random_next_hop(rng, tunnel, **fields):
    entry = NextHopEntry(
        valid=1,
        label=random_label(rng),
        ttl_mode=rng.randrange(2),
        tc_mode=rng.randrange(2),
        pipe_ttl=rng.randrange(256),
        pipe_tc=rng.randrange(8),
        tunnel=tunnel,
        reserved=rng.getrandbits(14),
    )
    for name, value in fields.items():
        setattr(entry, name, value)
    return entry


def random_tunnel(rng, next_kind, next_index, **fields):
    entry = TunnelEntry(
        valid=1,
        count=rng.randrange(3),
        label_a=random_label(rng),
        tc_a=rng.randrange(8),
        label_b=random_label(rng),
        tc_b=rng.randrange(8),
        ttl_mode=rng.randrange(2),
        tc_mode=rng.randrange(2),
        pipe_ttl=rng.randrange(256),
        next_kind=next_kind,
        next_index=next_index,
        entropy=rng.randrange(2),
        reserved=rng.getrandbits(50),
    )
    for name, value in fields.items():
        setattr(entry, name, value)
    return entry


def random_adjacency(rng, **fields):
    entry = AdjacencyEntry(
        valid=1,
        destination=rng.getrandbits(48),
        source=rng.getrandbits(48),
        vlan=rng.randrange(2),
        tci=rng.getrandbits(16),
        reserved=rng.getrandbits(6),
    )
    for name, value in fields.items():
        setattr(entry, name, value)
    return entry


# shared route set of the rate cases

def program_routes(builder, two_levels_only=False):
    rng = builder.rng
    builder.register(ALL_LANES, REG_DSCP_TC_MAP, rng.getrandbits(24))

    adjacencies = {7: 0, 200: 1, 12: 1, 99: 0}
    for index, vlan in adjacencies.items():
        builder.write(ALL_LANES, index, random_adjacency(rng, vlan=vlan))

    second = {260: (7, 2), 261: (200, 1), 262: (12, 2)}
    for index, (adjacency, count) in second.items():
        builder.write(ALL_LANES, index, random_tunnel(rng, ADJACENCY, adjacency, count=count))

    if two_levels_only:
        first = {5: (TUNNEL, 260, 1), 6: (TUNNEL, 261, 2), 300: (TUNNEL, 260, 0), 302: (TUNNEL, 262, 2)}
    else:
        first = {
            3: (ADJACENCY, 7, 1),
            4: (ADJACENCY, 200, 2),
            5: (TUNNEL, 260, 1),
            6: (TUNNEL, 261, 2),
            300: (TUNNEL, 260, 0),
            301: (ADJACENCY, 12, 2),
            302: (TUNNEL, 262, 2),
            303: (ADJACENCY, 7, 0),
        }
    for index, (kind, target, count) in first.items():
        builder.write(ALL_LANES, index, random_tunnel(rng, kind, target, count=count))

    tunnels = list(first)
    next_hops = [5, 300, 517, 1000, 64, 777, 1023, 256]
    for i, index in enumerate(next_hops):
        builder.write(ALL_LANES, index, random_next_hop(rng, tunnels[i % len(tunnels)]))

    # one route of its own per lane
    for lane in ALL_LANES:
        builder.write([lane], 400 + lane, random_tunnel(rng, TUNNEL, 262, count=lane % 3))
        builder.write([lane], 900 + lane, random_next_hop(rng, 400 + lane))

    return [next_hops + [900 + lane] for lane in ALL_LANES]


# a smaller route set for the base rate cases, because every ring frame costs
# tens of ring cycles in each run that loads the case
def program_compact_routes(builder, two_levels_only=False):
    rng = builder.rng
    builder.register(ALL_LANES, REG_DSCP_TC_MAP, rng.getrandbits(24))

    # indices 7 and 15 differ in one address bit, so an address pin stuck at 1 merges them
    adjacencies = {7: 0, 15: 1}
    for index, vlan in adjacencies.items():
        builder.write(ALL_LANES, index, random_adjacency(rng, vlan=vlan))

    second = {260: (7, 2), 261: (15, 1)}
    for index, (adjacency, count) in second.items():
        builder.write(ALL_LANES, index, random_tunnel(rng, ADJACENCY, adjacency, count=count))

    if two_levels_only:
        first = {5: (TUNNEL, 260, 1), 6: (TUNNEL, 261, 2), 300: (TUNNEL, 260, 0)}
    else:
        first = {3: (ADJACENCY, 7, 1), 4: (ADJACENCY, 15, 2), 5: (TUNNEL, 260, 1), 6: (TUNNEL, 261, 2)}
    for index, (kind, target, count) in first.items():
        builder.write(ALL_LANES, index, random_tunnel(rng, kind, target, count=count))

    tunnels = list(first)
    next_hops = [5, 517, 1000, 1023]
    for i, index in enumerate(next_hops):
        builder.write(ALL_LANES, index, random_next_hop(rng, tunnels[i % len(tunnels)]))

    # one next hop of its own per lane
    for lane in ALL_LANES:
        builder.write([lane], 900 + lane, random_next_hop(rng, tunnels[(lane + 1) % len(tunnels)]))

    return [next_hops + [900 + lane] for lane in ALL_LANES]


def rate_traffic(builder, routes, packets, mismatched=()):
    for port in range(PORTS):
        for k in range(packets):
            next_hop = builder.rng.choice(routes[port])
            tag = None
            if k in mismatched:
                tag = (builder.sequence[port] & 0xFF) ^ 0x80
            builder.packet(port, next_hop, frame_bytes=FRAME_BYTES, stream_tag=tag)


def workload():
    builder = Builder("workload", 1)
    routes = program_compact_routes(builder)
    rate_traffic(builder, routes, RATE_PACKETS)
    builder.read_counters(("packets", "corrected"), ("frames", "length_mismatch", "tag_mismatch"))
    return builder.case


def review():
    builder = Builder("review", 5)
    routes = program_compact_routes(builder, two_levels_only=True)
    # more than 8 mismatches, so that the tag counters carry into bit 3
    rate_traffic(builder, routes, RATE_PACKETS, mismatched=(40, 41, 60, 61, 80, 100, 120, 140, 150, RATE_PACKETS - 1))
    builder.read_counters(("packets",), ("frames", "length_mismatch", "tag_mismatch"))
    return builder.case


def random_case():
    builder = Builder("random", 2)
    rng = builder.rng

    for lane in ALL_LANES:
        builder.register([lane], REG_DSCP_TC_MAP, rng.getrandbits(24))

    adjacency_indices = rng.sample(range(256), 10)
    tunnel_indices = rng.sample(range(512), 15)
    next_hop_indices = rng.sample(range(1024), 20)

    # fixed counts and VLAN choices so that every header length from 18 to 38 bytes occurs
    shared_adjacencies = adjacency_indices[:6]
    for i, index in enumerate(shared_adjacencies):
        builder.write(ALL_LANES, index, random_adjacency(rng, vlan=i % 2))

    second = tunnel_indices[:5]
    for i, index in enumerate(second):
        entry = random_tunnel(rng, ADJACENCY, shared_adjacencies[i + 1], count=(0, 1, 2, 1, 2)[i])
        builder.write(ALL_LANES, index, entry)

    first = tunnel_indices[5:11]
    for i, index in enumerate(first):
        if i < 3:
            entry = random_tunnel(rng, ADJACENCY, shared_adjacencies[i + 3], count=i)
        else:
            entry = random_tunnel(rng, TUNNEL, second[i - 1], count=i - 3)
        builder.write(ALL_LANES, index, entry)

    shared_next_hops = next_hop_indices[:12]
    for i, index in enumerate(shared_next_hops):
        builder.write(ALL_LANES, index, random_next_hop(rng, first[i % 6]))

    # per lane: one adjacency, one first-level tunnel, two next hops
    routes = []
    for lane in ALL_LANES:
        adjacency = adjacency_indices[6 + lane]
        tunnel = tunnel_indices[11 + lane]
        builder.write([lane], adjacency, random_adjacency(rng))
        builder.write([lane], tunnel, random_tunnel(rng, ADJACENCY, adjacency))
        own = next_hop_indices[12 + 2 * lane : 14 + 2 * lane]
        builder.write([lane], own[0], random_next_hop(rng, tunnel))
        builder.write([lane], own[1], random_next_hop(rng, rng.choice(first)))
        routes.append(shared_next_hops + own)

    for port in range(PORTS):
        for _ in range(150):
            next_hop = rng.choice(routes[port])
            ttl = rng.randint(2, 255)
            if not builder.uses_uniform_ttl(port, next_hop) and rng.random() < 0.3:
                ttl = rng.randrange(2)
            builder.packet(port, next_hop, length=rng.randint(1, 300), ttl=ttl)

    builder.read_counters(("packets", "corrected", "ttl_expired"), ("frames", "length_mismatch"))
    return builder.case


def errors():
    builder = Builder("errors", 3)
    rng = builder.rng
    builder.register(ALL_LANES, REG_DSCP_TC_MAP, 0o76543210)

    def adjacency(index, **fields):
        builder.write(ALL_LANES, index, random_adjacency(rng, **fields))

    def tunnel(index, kind, target, **fields):
        builder.write(ALL_LANES, index, random_tunnel(rng, kind, target, **fields))

    def next_hop(index, target, **fields):
        builder.write(ALL_LANES, index, random_next_hop(rng, target, **fields))

    def damaged(a, b=None):
        builder.inject(ALL_LANES, a, b)

    # good chain
    adjacency(1, vlan=1)
    adjacency(2, vlan=0)
    tunnel(1, ADJACENCY, 1, count=2, ttl_mode=0)
    tunnel(2, TUNNEL, 3, count=1, ttl_mode=1)
    tunnel(3, ADJACENCY, 2, count=2, ttl_mode=1)
    next_hop(1, 1, ttl_mode=0)
    next_hop(2, 2, ttl_mode=1)

    # uncorrectable words
    damaged(3, 40)
    next_hop(10, 1)
    damaged(60, 61)
    tunnel(20, ADJACENCY, 1)
    next_hop(11, 20)
    damaged(120, 127)
    tunnel(21, ADJACENCY, 1)
    tunnel(22, TUNNEL, 21)
    next_hop(12, 22)
    damaged(0, 119)
    adjacency(30)
    tunnel(23, ADJACENCY, 30)
    next_hop(13, 23)

    # invalid entries
    # each points on to a damaged word, so a lookup that reads past the cause reports the wrong one
    next_hop(14, 20, valid=0)
    tunnel(24, TUNNEL, 21, valid=0)
    next_hop(15, 24)
    tunnel(25, ADJACENCY, 1, count=3)
    next_hop(16, 25)
    tunnel(27, ADJACENCY, 30, valid=0)
    tunnel(26, TUNNEL, 27)
    next_hop(17, 26)
    adjacency(31, valid=0)
    tunnel(28, ADJACENCY, 31)
    next_hop(18, 28, ttl_mode=0)

    # tunnel depth and index range
    tunnel(32, TUNNEL, 20)
    tunnel(29, TUNNEL, 32)
    next_hop(19, 29)
    tunnel(33, ADJACENCY, 300)
    next_hop(40, 33)
    tunnel(35, ADJACENCY, 511)
    tunnel(34, TUNNEL, 35)
    next_hop(41, 34)

    # clean words where an out-of-range index lands if the lane drops its upper bits,
    # so that even a speculative read never returns unwritten contents
    for index in (0, 2000 & 0x3FF, 0x3FF):
        next_hop(index, 1)
    adjacency(300 & 0xFF)
    adjacency(511 & 0xFF)

    # ttl rules
    tunnel(36, ADJACENCY, 2, count=1, ttl_mode=0)
    next_hop(42, 36, ttl_mode=1)
    tunnel(37, ADJACENCY, 1, count=0, ttl_mode=0)
    next_hop(45, 37, ttl_mode=1)
    next_hop(43, 2, ttl_mode=1)

    # a corrected word read before the cause is counted, and one behind the cause is never read
    damaged(5)
    next_hop(44, 24)
    damaged(70)
    tunnel(38, ADJACENCY, 1)
    next_hop(46, 38, valid=0)

    scenarios = [
        dict(next_hop=1, reserved=0x01),
        dict(next_hop=1, reserved=0x80),
        dict(next_hop=1024),
        dict(next_hop=0xFFFF),
        dict(next_hop=2000, reserved=0x10),
        dict(next_hop=10),
        dict(next_hop=11),
        dict(next_hop=12),
        dict(next_hop=13),
        dict(next_hop=14),
        dict(next_hop=15),
        dict(next_hop=16),
        dict(next_hop=17),
        dict(next_hop=18, ttl=0),
        dict(next_hop=19),
        dict(next_hop=40),
        dict(next_hop=41),
        dict(next_hop=1, ttl=0),
        dict(next_hop=1, ttl=1),
        dict(next_hop=42, ttl=1),
        dict(next_hop=45, ttl=0),
        dict(next_hop=43, ttl=0),
        dict(next_hop=43, ttl=1),
        dict(next_hop=44),
        dict(next_hop=46),
        dict(next_hop=2, stream_length=+7),
        dict(next_hop=1, stream_length=-5),
        dict(next_hop=14, stream_length=+1),
        dict(next_hop=2, stream_length=-1),
        dict(next_hop=1, stream_length=+3),
    ]

    for port in range(PORTS):
        plan = scenarios * 2
        rng.shuffle(plan)
        for scenario in plan:
            for _ in range(rng.randint(0, 2)):
                builder.packet(port, rng.choice((1, 2)), length=rng.randint(20, 120))
            scenario = dict(scenario)
            length = rng.randint(20, 120)
            if "stream_length" in scenario:
                scenario["stream_length"] += length
            builder.packet(port, length=length, **scenario)

    builder.read_counters()
    return builder.case


def ecc():
    builder = Builder("ecc", 4)
    rng = builder.rng
    builder.register(ALL_LANES, REG_DSCP_TC_MAP, rng.getrandbits(24))

    def damaged_write(index, entry, flips):
        # each lane arms its own injection, so the one broadcast write is stored differently in every lane
        for lane, bits in flips.items():
            builder.inject([lane], *bits)
        builder.write(ALL_LANES, index, entry)

    adjacency = {}
    for index in (10, 11, 12, 13, 14):
        adjacency[index] = random_adjacency(rng)

    damaged_write(10, adjacency[10], {0: (1,), 1: (97,), 2: (48,), 3: (125,)})
    damaged_write(11, adjacency[11], {0: (1, 2), 2: (121, 127), 3: (113,)})
    damaged_write(12, adjacency[12], {0: (127,), 1: (98,), 3: (97, 98)})
    builder.inject(ALL_LANES, 20, 100)
    builder.write(ALL_LANES, 13, adjacency[13])

    # an armed injection waits through register writes for the next table write
    builder.inject([0], 5)
    builder.read(0, REG_ECC_INJECT)
    builder.register(ALL_LANES, REG_DSCP_TC_MAP, rng.getrandbits(24))
    builder.write(ALL_LANES, 14, adjacency[14])
    builder.read(0, REG_ECC_INJECT)

    damaged_write(100, random_tunnel(rng, ADJACENCY, 11, count=2), {0: (127, 126), 1: (64,), 2: (0,), 3: (119,)})
    damaged_write(101, random_tunnel(rng, ADJACENCY, 12, count=1), {1: (3, 4), 2: (59,), 3: (3,)})
    damaged_write(50, random_tunnel(rng, ADJACENCY, 10, count=2), {0: (59,), 1: (60,), 2: (68,), 3: (60, 61)})
    damaged_write(51, random_tunnel(rng, TUNNEL, 100, count=1), {0: (120,), 1: (127,), 2: (2,), 3: (126,)})
    builder.write(ALL_LANES, 52, random_tunnel(rng, TUNNEL, 101, count=2))
    builder.write(ALL_LANES, 53, random_tunnel(rng, ADJACENCY, 13, count=1))
    builder.write(ALL_LANES, 54, random_tunnel(rng, ADJACENCY, 14, count=2))

    damaged_write(20, random_next_hop(rng, 50), {0: (1,), 1: (34,), 2: (5, 40), 3: (63,)})
    damaged_write(21, random_next_hop(rng, 51), {0: (57,), 1: (62,), 2: (57, 63), 3: (0, 56)})
    damaged_write(22, random_next_hop(rng, 52), {0: (42,), 1: (0,), 2: (21,)})
    builder.write(ALL_LANES, 23, random_next_hop(rng, 53))
    builder.write(ALL_LANES, 24, random_next_hop(rng, 54))

    # stored codewords as a ring read returns them
    for lane in ALL_LANES:
        builder.read_entry(lane, REGION_NEXT_HOP, 20 + lane % 3)
        builder.read_entry(lane, REGION_TUNNEL, (50, 51, 100, 101)[lane])
        builder.read_entry(lane, REGION_ADJACENCY, 10 + lane % 3)
    builder.read_entry(3, REGION_ADJACENCY, 13)
    builder.read_entry(0, REGION_ADJACENCY, 14)
    builder.read_entry(1, REGION_ADJACENCY, 14)

    routes = [20, 21, 22, 23, 24]
    for port in range(PORTS):
        for _ in range(60):
            builder.packet(port, rng.choice(routes), length=rng.randint(1, 100), ttl=rng.randint(2, 255))

    builder.read_counters(("packets", "corrected", "uncorrectable", "invalid", "index_range", "tunnel_depth"), ("frames",))
    return builder.case


def ecc_bits():
    builder = Builder("ecc_bits", 7)
    rng = builder.rng
    builder.register(ALL_LANES, REG_DSCP_TC_MAP, rng.getrandbits(24))

    # every field that reaches the header in use: two labels, pipe TTL and TC, a VLAN tag
    def tunnel_entry(adjacency, count=2):
        return random_tunnel(rng, ADJACENCY, adjacency, count=count, ttl_mode=1, tc_mode=1)

    def next_hop_entry(tunnel):
        return random_next_hop(rng, tunnel, ttl_mode=1, tc_mode=1)

    builder.write(ALL_LANES, 0, random_adjacency(rng, vlan=1))
    builder.write(ALL_LANES, 0, tunnel_entry(0))

    # each codeword bit flipped once, reserved and check bits included, so that
    # every single error meets every data bit's correction term
    routes = []
    for bit in range(128):
        builder.inject(ALL_LANES, bit)
        builder.write(ALL_LANES, 1 + bit, tunnel_entry(0))
        builder.write(ALL_LANES, 1 + bit, next_hop_entry(1 + bit))
        routes.append(1 + bit)
    for bit in range(128):
        builder.inject(ALL_LANES, bit)
        builder.write(ALL_LANES, 1 + bit, random_adjacency(rng, vlan=1))
        builder.write(ALL_LANES, 200 + bit, tunnel_entry(1 + bit, count=1))
        builder.write(ALL_LANES, 200 + bit, next_hop_entry(200 + bit))
        routes.append(200 + bit)
    for bit in range(64):
        builder.inject(ALL_LANES, bit)
        builder.write(ALL_LANES, 400 + bit, next_hop_entry(0))
        routes.append(400 + bit)

    for port in range(PORTS):
        for next_hop in routes:
            builder.packet(port, next_hop, length=rng.randint(1, 40))

    builder.read_counters(("packets", "corrected"), ("frames",))
    return builder.case


def ring_case():
    builder = Builder("ring", 6)
    rng = builder.rng
    editor = ring.NODE_EDITOR
    top = ring.NODE_TOP

    # top node
    builder.read(top, ring.TOP_REG_ID)
    builder.frame(ring.write_frame(top, ring.TOP_REG_SCRATCH, 0x5AA5C33C))
    builder.read(top, ring.TOP_REG_SCRATCH)
    builder.frame(ring.write_frame(top, ring.TOP_REG_SCRATCH, 0x0123ABCD))
    builder.read(top, ring.TOP_REG_SCRATCH)
    builder.read(top, 0x8000)

    # editor node
    for channel in range(PORTS):
        builder.read(editor, channel * 16 + channel % 4)
    builder.frame(ring.write_frame(editor, 0x0000, 1))
    builder.read(editor, 0x0004)
    builder.read(editor, 0x0040)

    # lane registers
    for lane in ALL_LANES:
        builder.register([lane], REG_DSCP_TC_MAP, rng.getrandbits(24) | rng.getrandbits(8) << 24)
    for lane in ALL_LANES:
        builder.read(lane, REG_DSCP_TC_MAP)
    builder.register((1, 3), REG_DSCP_TC_MAP, 0x00FAC688)
    for lane in ALL_LANES:
        builder.read(lane, REG_DSCP_TC_MAP)
    builder.inject([2], 17, 90)
    builder.read(2, REG_ECC_INJECT)
    builder.register([2], REG_ECC_INJECT, 0)
    builder.read(2, REG_ECC_INJECT)
    builder.read(0, REG_CONTROL)
    builder.read(1, REG_ENTROPY_SEED)
    builder.read(3, REG_COUNTER_BASE)
    builder.read(3, REG_COUNTER_BASE + 7)

    # refused lane accesses
    builder.frame(ring.write_frame(0, REG_COUNTER_BASE + 1, 5))
    builder.frame(ring.broadcast_frame(0xF, REG_COUNTER_BASE, 5))
    for address in (0x0004, 0x000F, 0x0018, 0x1400, 0x2200, 0x3100, 0x4000, 0xF000):
        builder.read(rng.randrange(4), address)
    builder.frame(ring.write_frame(1, 0x1400, 0, 2))
    builder.frame(ring.broadcast_frame(0x6, 0x3100, 0, 4))
    builder.frame(ring.read_frame(2, REG_DSCP_TC_MAP, 0))

    # tables: full and partial masks, then unicast
    routes = [[] for _ in ALL_LANES]
    builder.write(ALL_LANES, 0, random_adjacency(rng, vlan=1))
    builder.write((0, 2), 1, random_adjacency(rng, vlan=0))
    builder.write((1, 3), 1, random_adjacency(rng, vlan=1))
    builder.write([3], 255, random_adjacency(rng))
    builder.write(ALL_LANES, 511, random_tunnel(rng, ADJACENCY, 0, count=2))
    builder.write((0, 1, 2), 256, random_tunnel(rng, TUNNEL, 511, count=1))
    builder.write([3], 256, random_tunnel(rng, ADJACENCY, 255, count=2))
    builder.write(ALL_LANES, 0, random_tunnel(rng, ADJACENCY, 1, count=1))
    builder.write(ALL_LANES, 1023, random_next_hop(rng, 256))
    builder.write(ALL_LANES, 0, random_next_hop(rng, 0))
    for lane in ALL_LANES:
        builder.write([lane], 512 + lane, random_next_hop(rng, (0, 256, 511)[lane % 3]))
        routes[lane] = [0, 1023, 512 + lane]

    # a write one word short is refused and leaves the entry as it was
    builder.frame(ring.write_frame(0, table_address(REGION_TUNNEL, 511), 0x1234, 2))
    builder.read_entry(0, REGION_TUNNEL, 511)

    for lane in ALL_LANES:
        builder.read_entry(lane, REGION_ADJACENCY, 1)
        builder.read_entry(lane, REGION_TUNNEL, 256)
        builder.read_entry(lane, REGION_NEXT_HOP, 512 + lane)
    builder.read_entry(0, REGION_NEXT_HOP, 1023)

    for port in range(PORTS):
        for _ in range(24):
            builder.packet(port, rng.choice(routes[port]), length=rng.randint(1, 200), ttl=rng.randint(2, 255))

    # counters of every node, and ring traffic after the packets
    builder.read_counters()
    builder.read(top, ring.TOP_REG_SCRATCH, after=True)
    builder.frame(ring.write_frame(3, REG_COUNTER_BASE, 0), after=True)
    return builder.case


BUILDERS = {
    "workload": workload,
    "random": random_case,
    "errors": errors,
    "ecc": ecc,
    "ring": ring_case,
    "review": review,
    "ecc_bits": ecc_bits,
}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS), help="case names (default: all)")
    parser.add_argument("--root", default=str(CASES))
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)

    for name in args.cases:
        start = time.perf_counter()
        case = BUILDERS[name]()
        expected = run_case(case)
        folder = write_case(case, expected, args.root)
        if args.quiet:
            continue
        beats = [len(port) for port in expected.mac]
        packets = [len(port) for port in case.descriptors]
        print(f"{name:9s} packets {packets} mac beats {beats} ring words {sum(map(len, case.ring))}"
              f" after {sum(map(len, case.ring_after))} ({time.perf_counter() - start:.2f} s) -> {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
