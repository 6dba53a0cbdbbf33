import argparse
import sys
import time

from .gen_cases import (
    ADJACENCY,
    ALL_LANES,
    FRAME_BYTES,
    TUNNEL,
    Builder,
    program_routes,
    random_adjacency,
    random_next_hop,
    random_tunnel,
    rate_traffic,
)
from .lane import REG_CONTROL, REG_DSCP_TC_MAP, REG_ENTROPY_SEED, RESERVED_LABELS
from .lpe_model import PORTS, run_case, write_case

REVISION = "final"


def hash_folding_to(value, seed, rng):
    """A flow hash whose entropy fold with this seed gives value, before the reserved-label rule."""
    high = rng.getrandbits(12)
    middle = (high >> 4 ^ seed >> 12 ^ value >> 12) & 0xFF
    low = ((high << 8 | middle) ^ seed ^ value) & 0xFFF
    flow_hash = high << 20 | middle << 12 | low
    folded = (flow_hash >> 12 ^ flow_hash ^ seed) & 0xFFFFF
    assert folded == value, (flow_hash, seed, value)
    return flow_hash


def enable(builder, seeds, enabled=ALL_LANES):
    # a write of all ones first, so that a read-back shows which bits the registers keep
    for lane in ALL_LANES:
        builder.register([lane], REG_CONTROL, 0xFFFFFFFF)
        builder.register([lane], REG_ENTROPY_SEED, 0xFFFFFFFF)
        builder.read(lane, REG_CONTROL)
        builder.read(lane, REG_ENTROPY_SEED)
    for lane in ALL_LANES:
        builder.register([lane], REG_CONTROL, int(lane in enabled))
        builder.register([lane], REG_ENTROPY_SEED, seeds[lane])
        builder.read(lane, REG_CONTROL)
        builder.read(lane, REG_ENTROPY_SEED)


def final_workload():
    builder = Builder("final_workload", 11, REVISION)
    routes = program_routes(builder)
    enable(builder, [builder.rng.getrandbits(20) for _ in ALL_LANES])
    rate_traffic(builder, routes, 300)
    builder.read_counters(("packets", "corrected"), ("frames", "length_mismatch", "tag_mismatch"))
    return builder.case


def final_entropy():
    builder = Builder("final_entropy", 12, REVISION)
    rng = builder.rng

    # lane 3 keeps the feature off with a seed and entropy bits in place
    seeds = [rng.getrandbits(20), 0, 0xFFFFF, rng.getrandbits(20)]
    enable(builder, seeds, enabled=(0, 1, 2))
    for lane in ALL_LANES:
        builder.register([lane], REG_DSCP_TC_MAP, rng.getrandbits(24))

    adjacencies = rng.sample(range(256), 6)
    for i, index in enumerate(adjacencies):
        builder.write(ALL_LANES, index, random_adjacency(rng, vlan=i % 2))

    # every count and entropy bit at each level, in both TTL modes
    second = []
    for i, index in enumerate(rng.sample(range(256, 512), 12)):
        entry = random_tunnel(rng, ADJACENCY, adjacencies[i % 6], count=i % 3, entropy=i // 3 % 2, ttl_mode=i // 6)
        builder.write(ALL_LANES, index, entry)
        second.append(index)

    first = []
    for i, index in enumerate(rng.sample(range(256), 18)):
        if i < 6:
            entry = random_tunnel(rng, ADJACENCY, adjacencies[i], count=i % 3, entropy=i // 3)
        else:
            entry = random_tunnel(rng, TUNNEL, second[i - 6], count=i % 3, entropy=i // 3 % 2)
        builder.write(ALL_LANES, index, entry)
        first.append(index)

    next_hops = rng.sample(range(1024), 24)
    for i, index in enumerate(next_hops):
        builder.write(ALL_LANES, index, random_next_hop(rng, first[i % len(first)]))

    # pipe service label over a count-0 uniform entry, where only the indicator can expire the TTL
    builder.write(ALL_LANES, 511, random_tunnel(rng, ADJACENCY, adjacencies[1], count=0, entropy=1, ttl_mode=0))
    builder.write(ALL_LANES, 1023, random_next_hop(rng, 511, ttl_mode=1))
    next_hops.append(1023)

    for port in range(PORTS):
        for _ in range(150):
            next_hop = rng.choice(next_hops)
            ttl = rng.randrange(2) if rng.random() < 0.15 else rng.randint(2, 255)
            builder.packet(port, next_hop, length=rng.randint(1, 300), ttl=ttl)

    builder.read_counters(("packets", "corrected", "ttl_expired"), ("frames", "length_mismatch", "header_too_long"))
    return builder.case


def final_review():
    builder = Builder("final_review", 13, REVISION)
    rng = builder.rng
    seeds = [0x00000, 0x5A5A5, 0xFFFFF, rng.getrandbits(20)]
    enable(builder, seeds)
    builder.register(ALL_LANES, REG_DSCP_TC_MAP, rng.getrandbits(24))

    # both levels allow entropy with two labels each: one pair only, 7 labels and 46 or 42 bytes
    builder.write(ALL_LANES, 20, random_adjacency(rng, vlan=1))
    builder.write(ALL_LANES, 21, random_adjacency(rng, vlan=0))
    builder.write(ALL_LANES, 300, random_tunnel(rng, ADJACENCY, 20, count=2, entropy=1))
    builder.write(ALL_LANES, 301, random_tunnel(rng, ADJACENCY, 21, count=2, entropy=1))
    builder.write(ALL_LANES, 30, random_tunnel(rng, TUNNEL, 300, count=2, entropy=1))
    builder.write(ALL_LANES, 31, random_tunnel(rng, TUNNEL, 301, count=2, entropy=1))
    builder.write(ALL_LANES, 40, random_next_hop(rng, 30))
    builder.write(ALL_LANES, 41, random_next_hop(rng, 31))

    # level 2 alone allows entropy, so the pair sits between the levels
    builder.write(ALL_LANES, 32, random_tunnel(rng, TUNNEL, 300, count=2, entropy=0))
    builder.write(ALL_LANES, 42, random_next_hop(rng, 32))

    # one level, for the hash folds
    builder.write(ALL_LANES, 33, random_tunnel(rng, ADJACENCY, 21, count=1, entropy=1, tc_mode=1, ttl_mode=1))
    builder.write(ALL_LANES, 43, random_next_hop(rng, 33))

    # hash and seed that fold below 16, to 16 itself and to the indicator's value
    folds = (0, 1, 7, 15, RESERVED_LABELS, 0x80000, 0x80007)
    for port in range(PORTS):
        plan = [(43, value) for value in folds] * 3
        plan += [(rng.choice((40, 41, 42)), None) for _ in range(60)]
        rng.shuffle(plan)
        for k, (next_hop, value) in enumerate(plan):
            flow_hash = None if value is None else hash_folding_to(value, seeds[port], rng)
            tag = (builder.sequence[port] & 0xFF) ^ 0x80 if k in (10, 50) else None
            builder.packet(port, next_hop, frame_bytes=FRAME_BYTES + rng.randrange(40), flow_hash=flow_hash, stream_tag=tag)

    builder.read_counters(("packets", "ttl_expired"), ("frames", "tag_mismatch", "header_too_long"))
    return builder.case


def final_off():
    builder = Builder("final_off", 14, REVISION)
    rng = builder.rng

    # enable and disable again, then traffic over entropy-allowed entries with seeds set
    for lane in ALL_LANES:
        builder.register([lane], REG_CONTROL, 1)
        builder.register([lane], REG_ENTROPY_SEED, rng.getrandbits(20) | 1)
    builder.register(ALL_LANES, REG_CONTROL, 0xFFFFFFFE)
    for lane in ALL_LANES:
        builder.read(lane, REG_CONTROL)
    builder.register(ALL_LANES, REG_DSCP_TC_MAP, rng.getrandbits(24))

    adjacencies = (5, 6)
    builder.write(ALL_LANES, 5, random_adjacency(rng, vlan=1))
    builder.write(ALL_LANES, 6, random_adjacency(rng, vlan=0))
    second = (400, 401, 402)
    for i, index in enumerate(second):
        builder.write(ALL_LANES, index, random_tunnel(rng, ADJACENCY, adjacencies[i % 2], count=i, entropy=1))
    first = (10, 11, 12, 13, 14, 15)
    for i, index in enumerate(first):
        if i < 3:
            entry = random_tunnel(rng, ADJACENCY, adjacencies[i % 2], count=i, entropy=1, ttl_mode=i % 2)
        else:
            entry = random_tunnel(rng, TUNNEL, second[i - 3], count=(2, 2, 1)[i - 3], entropy=1)
        builder.write(ALL_LANES, index, entry)
    next_hops = (100, 101, 102, 103, 104, 105, 106)
    for i, index in enumerate(next_hops[:6]):
        builder.write(ALL_LANES, index, random_next_hop(rng, first[i]))

    # count 0 in uniform mode under a pipe service label: no TTL error while the feature is off
    builder.write(ALL_LANES, 16, random_tunnel(rng, ADJACENCY, 6, count=0, entropy=1, ttl_mode=0))
    builder.write(ALL_LANES, 106, random_next_hop(rng, 16, ttl_mode=1))

    for port in range(PORTS):
        for _ in range(100):
            next_hop = rng.choice(next_hops)
            ttl = rng.randrange(2) if next_hop == 106 else rng.randint(2, 255)
            builder.packet(port, next_hop, length=rng.randint(1, 200), ttl=ttl)

    builder.read_counters(("packets", "ttl_expired"), ("frames", "header_too_long"))
    return builder.case


BUILDERS = {
    "final_workload": final_workload,
    "final_entropy": final_entropy,
    "final_review": final_review,
    "final_off": final_off,
}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_final_cases")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS), help="case names (default: all)")
    parser.add_argument("--root", default=None)
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)

    for name in args.cases:
        start = time.perf_counter()
        case = BUILDERS[name]()
        expected = run_case(case)
        folder = write_case(case, expected, *([args.root] if args.root else []))
        if args.quiet:
            continue
        beats = [len(port) for port in expected.mac]
        packets = [len(port) for port in case.descriptors]
        print(f"{name:15s} packets {packets} mac beats {beats} ring words {sum(map(len, case.ring))}"
              f" after {sum(map(len, case.ring_after))} ({time.perf_counter() - start:.2f} s) -> {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
