from dataclasses import dataclass


def bits(value, lsb, width):
    return value >> lsb & ((1 << width) - 1)


class Packed:
    # subclasses list (name, lsb, width) in LAYOUT

    LAYOUT = ()

    def pack(self):
        word = 0
        for name, lsb, width in self.LAYOUT:
            value = getattr(self, name)
            if value >> width:
                raise ValueError(f"{type(self).__name__}.{name} = {value:#x} does not fit in {width} bits")
            word |= value << lsb
        return word

    @classmethod
    def unpack(cls, word):
        return cls(**{name: bits(word, lsb, width) for name, lsb, width in cls.LAYOUT})


@dataclass
class Descriptor(Packed):
    next_hop: int = 0
    ttl: int = 64
    tos: int = 0
    flow_hash: int = 0
    length: int = 64
    tag: int = 0
    reserved: int = 0

    LAYOUT = (
        ("next_hop", 0, 16),
        ("ttl", 16, 8),
        ("tos", 24, 8),
        ("flow_hash", 32, 32),
        ("length", 64, 16),
        ("tag", 80, 8),
        ("reserved", 88, 8),
    )


@dataclass
class NextHopEntry(Packed):
    valid: int = 1
    label: int = 0
    ttl_mode: int = 0
    tc_mode: int = 0
    pipe_ttl: int = 0
    pipe_tc: int = 0
    tunnel: int = 0
    reserved: int = 0

    LAYOUT = (
        ("valid", 0, 1),
        ("label", 1, 20),
        ("ttl_mode", 21, 1),
        ("tc_mode", 22, 1),
        ("pipe_ttl", 23, 8),
        ("pipe_tc", 31, 3),
        ("tunnel", 34, 9),
        ("reserved", 43, 14),
    )


@dataclass
class TunnelEntry(Packed):
    valid: int = 1
    count: int = 1
    label_a: int = 0
    tc_a: int = 0
    label_b: int = 0
    tc_b: int = 0
    ttl_mode: int = 0
    tc_mode: int = 0
    pipe_ttl: int = 0
    next_kind: int = 1
    next_index: int = 0
    entropy: int = 0
    reserved: int = 0

    LAYOUT = (
        ("valid", 0, 1),
        ("count", 1, 2),
        ("label_a", 3, 20),
        ("tc_a", 23, 3),
        ("label_b", 26, 20),
        ("tc_b", 46, 3),
        ("ttl_mode", 49, 1),
        ("tc_mode", 50, 1),
        ("pipe_ttl", 51, 8),
        ("next_kind", 59, 1),
        ("next_index", 60, 9),
        ("entropy", 69, 1),
        ("reserved", 70, 50),
    )


@dataclass
class AdjacencyEntry(Packed):
    valid: int = 1
    destination: int = 0
    source: int = 0
    vlan: int = 0
    tci: int = 0
    reserved: int = 0

    LAYOUT = (
        ("valid", 0, 1),
        ("destination", 1, 48),
        ("source", 49, 48),
        ("vlan", 97, 1),
        ("tci", 98, 16),
        ("reserved", 114, 6),
    )


NEXT_KIND_TUNNEL = 0
NEXT_KIND_ADJACENCY = 1
TTL_UNIFORM = 0
TTL_PIPE = 1
