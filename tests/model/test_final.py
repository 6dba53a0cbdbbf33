import tempfile
import unittest
from pathlib import Path

from model import gen_final_cases
from model.editor import EditorChannel, pack_beats
from model.fields import AdjacencyEntry, Descriptor, NextHopEntry, TunnelEntry
from model.lane import (
    ENTROPY_INDICATOR,
    REG_CONTROL,
    REG_DSCP_TC_MAP,
    REG_ENTROPY_SEED,
    Header,
    Lane,
    entropy_label,
)
from model.lpe_model import CASES, case_files, check_case, read_case, run_case

IDENTITY_MAP = 0o76543210


def descriptor(**fields):
    values = dict(next_hop=1, ttl=64, tos=0xA0, flow_hash=0x12345678, length=100, tag=0x33)
    values.update(fields)
    return Descriptor(**values).pack()


class Registers(unittest.TestCase):
    def test_base_keeps_them_reserved(self):
        lane = Lane(0)
        self.assertEqual(lane.cfg(True, REG_CONTROL, 1), (0, False))
        self.assertEqual(lane.cfg(True, REG_ENTROPY_SEED, 0x12345), (0, False))
        self.assertEqual(lane.cfg(False, REG_CONTROL), (0, False))
        self.assertEqual(lane.cfg(False, REG_ENTROPY_SEED), (0, False))

    def test_final_registers(self):
        lane = Lane(0, "final")
        self.assertEqual(lane.cfg(False, REG_CONTROL), (0, False))
        lane.cfg(True, REG_CONTROL, 0xFFFFFFFF)
        lane.cfg(True, REG_ENTROPY_SEED, 0xFFFFFFFF)
        self.assertEqual(lane.cfg(False, REG_CONTROL), (1, False))
        self.assertEqual(lane.cfg(False, REG_ENTROPY_SEED), (0xFFFFF, False))
        lane.cfg(True, REG_CONTROL, 0xFFFFFFFE)
        self.assertEqual(lane.cfg(False, REG_CONTROL), (0, False))
        lane.cfg(True, REG_CONTROL, 1)
        lane.reset()
        self.assertEqual(lane.cfg(False, REG_CONTROL), (0, False))
        self.assertEqual(lane.cfg(False, REG_ENTROPY_SEED), (0, False))

    def test_unknown_revision(self):
        with self.assertRaises(ValueError):
            Lane(0, "draft")


class Fold(unittest.TestCase):
    def test_plain_fold(self):
        flow_hash = 0xDEADBEEF
        expected = 0xDEADB ^ 0xDBEEF ^ 0x0F0F0
        self.assertEqual(entropy_label(flow_hash, 0x0F0F0), expected)

    def test_values_below_16_take_bit_19(self):
        # hash 0x00001001 folds to 0x00001 ^ 0x01001 = 0x01000 with seed 0, and to 0 with seed 0x01000
        self.assertEqual(entropy_label(0x00001001, 0x01000), 0x80000)
        self.assertEqual(entropy_label(0x00001001, 0x01007), 0x80007)
        self.assertEqual(entropy_label(0x00001001, 0x0100F), 0x8000F)
        self.assertEqual(entropy_label(0x00001001, 0x01010), 0x00010)

    def test_generator_hashes_fold_as_asked(self):
        import random
        rng = random.Random(1)
        for seed in (0, 0x5A5A5, 0xFFFFF):
            for value in (0, 7, 15, 16, 0x80000):
                flow_hash = gen_final_cases.hash_folding_to(value, seed, rng)
                self.assertEqual((flow_hash >> 12 ^ flow_hash ^ seed) & 0xFFFFF, value)


class Pair(unittest.TestCase):
    def setUp(self):
        self.lane = Lane(0, "final")
        self.lane.cfg(True, REG_DSCP_TC_MAP, IDENTITY_MAP)
        self.lane.cfg(True, REG_CONTROL, 1)
        self.lane.cfg(True, REG_ENTROPY_SEED, 0x0F0F0)
        self.put(0x1001, NextHopEntry(label=0xABCDE, tunnel=7))
        self.put(0x3003, AdjacencyEntry(destination=0x001122334455, source=0x66778899AABB, vlan=1, tci=0x6064))
        self.put(0x3004, AdjacencyEntry(destination=1, source=2, vlan=0))

    def put(self, address, entry):
        self.assertEqual(self.lane.cfg(True, address, entry.pack()), (0, False))

    def two_levels(self, entropy1, entropy2, adjacency=3, count1=2, count2=2):
        self.put(0x2007, TunnelEntry(count=count1, label_a=0x11111, tc_a=5, label_b=0x22222, tc_b=6, ttl_mode=1,
                                     tc_mode=1, pipe_ttl=0x40, next_kind=0, next_index=9, entropy=entropy1))
        self.put(0x2009, TunnelEntry(count=count2, label_a=0x33333, tc_a=2, label_b=0x44444, tc_b=1, ttl_mode=0,
                                     tc_mode=0, next_kind=1, next_index=adjacency, entropy=entropy2))

    def test_both_levels_with_vlan(self):
        self.two_levels(1, 1)
        header = self.lane.lookup(descriptor(flow_hash=0xDEADBEEF))
        labels = [label.label for label in header.labels]
        self.assertEqual(labels, [0x33333, 0x44444, 0x11111, 0x22222, ENTROPY_INDICATOR,
                                  entropy_label(0xDEADBEEF, 0x0F0F0), 0xABCDE])
        self.assertEqual(header.length, 46)
        self.assertEqual(len(header.data), 46)
        indicator, entropy = header.labels[4:6]
        self.assertEqual((indicator.tc, indicator.ttl, indicator.bottom), (5, 0x40, 0))
        self.assertEqual((entropy.tc, entropy.ttl, entropy.bottom), (5, 0, 0))
        self.assertEqual(header.data[34:38], bytes.fromhex("00007a40"))

    def test_both_levels_without_vlan(self):
        self.two_levels(1, 1, adjacency=4)
        header = self.lane.lookup(descriptor())
        self.assertEqual(len(header.labels), 7)
        self.assertEqual(header.length, 42)
        self.assertEqual(header.data[42:], bytes(4))

    def test_level2_alone_sits_between_the_levels(self):
        self.two_levels(0, 1)
        header = self.lane.lookup(descriptor(tos=0x60))
        labels = [label.label for label in header.labels]
        self.assertEqual(labels[:4], [0x33333, 0x44444, ENTROPY_INDICATOR, entropy_label(0x12345678, 0x0F0F0)])
        indicator, entropy = header.labels[2:4]
        self.assertEqual((indicator.tc, indicator.ttl), (3, 63))
        self.assertEqual((entropy.tc, entropy.ttl), (3, 0))

    def test_count_zero_still_takes_the_pair(self):
        self.put(0x1001, NextHopEntry(label=5, ttl_mode=1, pipe_ttl=9, tunnel=7))
        self.put(0x2007, TunnelEntry(count=0, ttl_mode=0, next_kind=1, next_index=3, entropy=1))
        header = self.lane.lookup(descriptor(ttl=10))
        self.assertEqual([label.label for label in header.labels][0], ENTROPY_INDICATOR)
        self.assertEqual(header.labels[0].ttl, 9)
        self.assertEqual(header.length, 14 + 4 + 12)

        # the indicator's uniform TTL counts for the TTL error
        self.assertEqual(self.lane.lookup(descriptor(ttl=1)).cause, "ttl_expired")
        self.put(0x2007, TunnelEntry(count=0, ttl_mode=1, next_kind=1, next_index=3, entropy=1))
        self.assertFalse(self.lane.lookup(descriptor(ttl=1)).error)

    def test_hash_that_folds_below_16(self):
        self.two_levels(1, 0)
        self.lane.cfg(True, REG_ENTROPY_SEED, 0x00007)
        for flow_hash, label in ((0x00000000, 0x80007), (0x00000007, 0x80000), (0x00000004, 0x80003), (0x00000017, 0x00010)):
            header = self.lane.lookup(descriptor(flow_hash=flow_hash))
            self.assertEqual(header.labels[4].label, ENTROPY_INDICATOR)
            self.assertEqual(header.labels[5].label, label)

    def test_disabled_lane_matches_base(self):
        base = Lane(0)
        for lane in (self.lane, base):
            lane.cfg(True, REG_DSCP_TC_MAP, IDENTITY_MAP)
        self.lane.cfg(True, REG_CONTROL, 0)
        self.two_levels(1, 1)
        base.next_hop.words = self.lane.next_hop.words
        base.tunnel.words = self.lane.tunnel.words
        base.adjacency.words = self.lane.adjacency.words
        for ttl in (0, 1, 64):
            self.assertEqual(self.lane.peek(descriptor(ttl=ttl)), base.peek(descriptor(ttl=ttl)))


class Editor(unittest.TestCase):
    def header(self, length):
        return Header(data=bytes(range(46)), length=length, packet_length=10, tag=1, error=False)

    def test_46_bytes_fit_in_final(self):
        stream = pack_beats(bytes(10), tag=1)
        channel = EditorChannel(0, "final")
        beats = channel.frame(self.header(46), stream)
        self.assertFalse(beats[-1].error)
        self.assertEqual(len(beats), 2)
        self.assertEqual(channel.counter("header_too_long"), 0)

        base = EditorChannel(0)
        self.assertTrue(base.frame(self.header(46), stream)[-1].error)
        self.assertEqual(base.counter("header_too_long"), 1)

    def test_longer_header_is_cut(self):
        channel = EditorChannel(0, "final")
        beats = channel.frame(self.header(47), pack_beats(bytes(10), tag=1))
        self.assertTrue(beats[-1].error)
        self.assertEqual(sum(len(beat.valid_bytes()) for beat in beats), 56)


class Cases(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as root:
            gen_final_cases.main(["--root", root, "--quiet"])
            for name in gen_final_cases.BUILDERS:
                for path in sorted(Path(root, name).iterdir()):
                    committed = CASES / name / path.name
                    self.assertTrue(committed.exists(), committed)
                    self.assertEqual(path.read_text(), committed.read_text(), committed)

    def test_replay(self):
        for name in gen_final_cases.BUILDERS:
            _, _, differ = check_case(name, revision="final")
            self.assertEqual(differ, [], name)

    def test_review_findings_occur(self):
        case = read_case("final_review", revision="final")
        expected = run_case(case)
        lengths = set()
        folded = 0
        for port in range(4):
            lane = expected.block.lanes[port]
            for word in case.descriptors[port]:
                header = lane.peek(word)
                if header.error:
                    continue
                if len(header.labels) == 7:
                    lengths.add(header.length)
                for label in header.labels:
                    if label.label >> 19 and label.label & 0x7FFF0 == 0:
                        folded += 1
        self.assertEqual(lengths, {42, 46})
        self.assertGreater(folded, 0)

    def test_feature_off_gives_base_frames(self):
        final = read_case("final_off", revision="final")
        base = read_case("final_off", revision="base")
        final_files = case_files(final, run_case(final))
        base_files = case_files(base, run_case(base))
        for port in range(4):
            self.assertEqual(final_files[f"mac{port}.hex"], base_files[f"mac{port}.hex"])
        self.assertEqual(final_files["ring_after_expect.hex"], base_files["ring_after_expect.hex"])

    def test_feature_on_differs_from_base(self):
        final = read_case("final_entropy", revision="final")
        base = read_case("final_entropy", revision="base")
        self.assertNotEqual(case_files(final, run_case(final))["mac0.hex"], case_files(base, run_case(base))["mac0.hex"])
        self.assertEqual(case_files(final, run_case(final))["mac3.hex"], case_files(base, run_case(base))["mac3.hex"])


if __name__ == "__main__":
    unittest.main()
