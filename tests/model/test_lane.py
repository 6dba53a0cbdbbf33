import unittest

from model.fields import AdjacencyEntry, Descriptor, NextHopEntry, TunnelEntry
from model.lane import Lane, REG_COUNTER_BASE, REG_DSCP_TC_MAP, REG_ECC_INJECT

IDENTITY_MAP = 0o76543210


def descriptor(**fields):
    values = dict(next_hop=1, ttl=64, tos=0xA0, flow_hash=0x12345678, length=100, tag=0x33)
    values.update(fields)
    return Descriptor(**values).pack()


class Route(unittest.TestCase):
    def setUp(self):
        self.lane = Lane(0)
        self.lane.cfg(True, REG_DSCP_TC_MAP, IDENTITY_MAP)
        self.put(0x1001, NextHopEntry(label=0xABCDE, ttl_mode=0, tc_mode=0, tunnel=7, pipe_ttl=9, pipe_tc=1))
        self.put(0x2007, TunnelEntry(count=2, label_a=0x11111, tc_a=5, label_b=0x22222, tc_b=6,
                                     ttl_mode=1, tc_mode=1, pipe_ttl=0x40, next_kind=1, next_index=3))
        self.put(0x3003, AdjacencyEntry(destination=0x001122334455, source=0x66778899AABB, vlan=1, tci=0x6064))

    def put(self, address, entry):
        self.assertEqual(self.lane.cfg(True, address, entry.pack()), (0, False))

    def test_one_level_with_vlan(self):
        header = self.lane.lookup(descriptor())
        expected = bytes.fromhex("001122334455 66778899aabb 8100 6064 8847 11111a40 22222c40 abcdeb3f")
        self.assertEqual(header.length, 30)
        self.assertEqual(header.data, expected + bytes(16))
        self.assertEqual((header.error, header.packet_length, header.tag), (False, 100, 0x33))
        self.assertEqual(header.data_word() & 0xFF, 0x00)
        self.assertEqual(header.data_word() >> 8 & 0xFF, 0x11)

    def test_two_levels(self):
        self.put(0x2007, TunnelEntry(count=1, label_a=0x11111, tc_a=5, ttl_mode=1, tc_mode=1, pipe_ttl=0x40,
                                     next_kind=0, next_index=9))
        self.put(0x2009, TunnelEntry(count=1, label_a=0x33333, tc_a=2, ttl_mode=0, tc_mode=0, next_kind=1, next_index=3))
        header = self.lane.lookup(descriptor(tos=0x60))
        labels = [label.word() for label in header.labels]
        self.assertEqual(labels, [0x33333000 | 3 << 9 | 63, 0x11111A40, 0xABCDE000 | 3 << 9 | 1 << 8 | 63])
        self.assertEqual(header.length, 14 + 4 + 12)

    def test_no_vlan_and_pipe_service(self):
        self.put(0x3003, AdjacencyEntry(destination=1, source=2, vlan=0, tci=0xFFFF))
        self.put(0x1001, NextHopEntry(label=5, ttl_mode=1, tc_mode=1, pipe_ttl=200, pipe_tc=7, tunnel=7))
        header = self.lane.lookup(descriptor(ttl=0))
        self.assertFalse(header.error)
        self.assertEqual(header.length, 26)
        self.assertEqual(header.data[12:14], b"\x88\x47")
        self.assertEqual(header.labels[-1].word(), 5 << 12 | 7 << 9 | 1 << 8 | 200)

    def test_traffic_class_map(self):
        self.lane.cfg(True, REG_DSCP_TC_MAP, 0o1234567 | 0xFF000000)
        self.assertEqual(self.lane.cfg(False, REG_DSCP_TC_MAP), (0o1234567, False))
        header = self.lane.lookup(descriptor(tos=0x1F))
        self.assertEqual(header.labels[-1].tc, 7)
        header = self.lane.lookup(descriptor(tos=0xE0))
        self.assertEqual(header.labels[-1].tc, 0)

    def test_ttl_expired(self):
        for ttl in (0, 1):
            header = self.lane.lookup(descriptor(ttl=ttl))
            self.assertEqual(header.cause, "ttl_expired")
            self.assertEqual((header.length, header.data, header.error), (18, bytes(46), True))
        self.assertEqual(self.lane.counter("ttl_expired"), 2)
        self.assertEqual(self.lane.counter("packets"), 2)

    def test_tunnel_ttl_mode_counts_only_with_labels(self):
        self.put(0x1001, NextHopEntry(label=5, ttl_mode=1, tunnel=7))
        self.put(0x2007, TunnelEntry(count=0, ttl_mode=0, next_kind=1, next_index=3))
        self.assertFalse(self.lane.lookup(descriptor(ttl=1)).error)
        self.put(0x2007, TunnelEntry(count=1, ttl_mode=0, next_kind=1, next_index=3))
        self.assertEqual(self.lane.lookup(descriptor(ttl=1)).cause, "ttl_expired")


class ErrorOrder(unittest.TestCase):
    def setUp(self):
        self.lane = Lane(1)

    def put(self, address, entry, flip=None):
        if flip is not None:
            self.lane.cfg(True, REG_ECC_INJECT, flip)
        self.lane.cfg(True, address, entry.pack())

    def cause(self, **fields):
        return self.lane.lookup(descriptor(**fields)).cause

    def test_descriptor_checks(self):
        self.assertEqual(self.cause(next_hop=5000, reserved=1), "reserved_bits")
        self.assertEqual(self.cause(next_hop=1024), "index_range")

    def test_stop_at_first_cause(self):
        # the tunnel entry is never written: reading it would raise
        self.put(0x1001, NextHopEntry(valid=0, tunnel=7))
        self.assertEqual(self.cause(ttl=0), "invalid")

    def test_uncorrectable_before_invalid(self):
        self.put(0x1001, NextHopEntry(valid=0, tunnel=7), flip=0x8483)
        self.assertEqual(self.cause(), "uncorrectable")

    def test_tunnel_chain(self):
        self.put(0x1001, NextHopEntry(tunnel=7))
        self.put(0x2007, TunnelEntry(count=3, next_kind=1, next_index=3))
        self.assertEqual(self.cause(), "invalid")
        self.put(0x2007, TunnelEntry(count=1, next_kind=1, next_index=256))
        self.assertEqual(self.cause(), "index_range")
        self.put(0x2007, TunnelEntry(count=1, next_kind=0, next_index=8))
        self.put(0x2008, TunnelEntry(count=1, next_kind=0, next_index=9))
        self.assertEqual(self.cause(ttl=0), "tunnel_depth")
        self.put(0x2008, TunnelEntry(count=1, next_kind=1, next_index=300))
        self.assertEqual(self.cause(), "index_range")
        self.put(0x2008, TunnelEntry(count=1, next_kind=1, next_index=3))
        self.put(0x3003, AdjacencyEntry(valid=0))
        self.assertEqual(self.cause(ttl=1), "invalid")
        self.put(0x3003, AdjacencyEntry(valid=1))
        self.assertEqual(self.cause(ttl=1), "ttl_expired")
        self.assertIsNone(self.cause(ttl=2))
        counts = dict(zip(("invalid", "index_range", "tunnel_depth", "ttl_expired"), (2, 2, 1, 1)))
        for name, value in counts.items():
            self.assertEqual(self.lane.counter(name), value, name)
        self.assertEqual(self.lane.counter("packets"), 7)

    def test_corrected_words(self):
        self.put(0x1001, NextHopEntry(tunnel=7), flip=0x80 | 34)
        self.put(0x2007, TunnelEntry(count=1, next_kind=1, next_index=3), flip=0x80 | 60)
        self.put(0x3003, AdjacencyEntry(valid=0), flip=0x80 | 127)
        header = self.lane.lookup(descriptor())
        self.assertEqual((header.cause, header.corrected_words), ("invalid", 3))
        self.assertEqual(self.lane.counter("corrected"), 3)

    def test_counters_saturate(self):
        self.lane.counters = [0xFFFE] * 8
        self.cause(next_hop=2000)
        self.cause(next_hop=2000)
        self.assertEqual(self.lane.cfg(False, REG_COUNTER_BASE), (0xFFFF, False))
        self.assertEqual(self.lane.cfg(False, REG_COUNTER_BASE + 5), (0xFFFF, False))


class RegisterPort(unittest.TestCase):
    def setUp(self):
        self.lane = Lane(2)

    def test_refused(self):
        for address in (0x0004, 0x000F, 0x0018, 0x1400, 0x2200, 0x3100, 0x4000, 0xF123):
            self.assertEqual(self.lane.cfg(False, address), (0, True), hex(address))
        self.assertEqual(self.lane.cfg(True, REG_COUNTER_BASE + 3, 1), (0, True))

    def test_reserved_registers(self):
        self.assertEqual(self.lane.cfg(True, 0x0000, 1), (0, False))
        self.assertEqual(self.lane.cfg(False, 0x0000), (0, False))
        self.assertEqual(self.lane.cfg(True, 0x0003, 0xFFFFF), (0, False))
        self.assertEqual(self.lane.cfg(False, 0x0003), (0, False))

    def test_injection_is_used_once(self):
        self.lane.cfg(True, REG_ECC_INJECT, 0x8A85)
        self.assertEqual(self.lane.cfg(False, REG_ECC_INJECT), (0x8A85, False))
        self.lane.cfg(True, REG_DSCP_TC_MAP, 1)
        self.assertEqual(self.lane.cfg(False, REG_ECC_INJECT), (0x8A85, False))
        entry = TunnelEntry(count=2).pack()
        self.lane.cfg(True, 0x2005, entry)
        self.lane.cfg(True, 0x2006, entry)
        self.assertEqual(self.lane.cfg(False, REG_ECC_INJECT), (0, False))
        first = self.lane.cfg(False, 0x2005)[0]
        second = self.lane.cfg(False, 0x2006)[0]
        self.assertEqual(first ^ second, 1 << 5 | 1 << 10)

    def test_table_read_is_raw(self):
        entry = NextHopEntry(label=0xFFFFF, tunnel=511).pack()
        self.lane.cfg(True, REG_ECC_INJECT, 0x80 | 63)
        self.lane.cfg(True, 0x13FF, entry | 0xFF << 57)
        rdata, error = self.lane.cfg(False, 0x13FF)
        self.assertFalse(error)
        self.assertEqual(rdata & ((1 << 57) - 1), entry)
        self.assertEqual(rdata >> 64, 0)
        self.assertEqual(self.lane.counter("corrected"), 0)


if __name__ == "__main__":
    unittest.main()
