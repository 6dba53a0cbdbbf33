import unittest

from model.editor import Beat, EditorChannel, Editor, frame_bytes, pack_beats, split_packets
from model.lane import Header


def header(length=26, error=False, packet_length=40, tag=7):
    data = bytes(range(1, length + 1)) if not error else bytes(18)
    return Header(data=data.ljust(46, b"\0"), length=length, packet_length=packet_length, tag=tag, error=error)


class Framing(unittest.TestCase):
    def test_frame_bytes(self):
        self.assertEqual(frame_bytes(header(26), b"\xaa" * 3), bytes(range(1, 27)) + b"\xaa" * 3)

    def test_sixty_five_bytes(self):
        beats = pack_beats(bytes(65))
        self.assertEqual([(b.sop, b.eop, b.empty) for b in beats], [(True, False, 0), (False, False, 0), (False, True, 31)])

    def test_one_beat(self):
        (beat,) = pack_beats(b"\x01\x02", error=True)
        self.assertEqual((beat.sop, beat.eop, beat.empty, beat.error), (True, True, 30, True))
        self.assertEqual(beat.data, b"\x01\x02" + bytes(30))

    def test_words(self):
        beat = Beat(data=bytes([0x11]) + bytes(31), empty=3, sop=True, eop=True, error=True, tag=0xC4)
        self.assertEqual(beat.mac_word(), 0x11 | 3 << 256 | 1 << 261 | 1 << 262 | 1 << 263)
        self.assertEqual(beat.pb_word(), 0x11 | 3 << 256 | 1 << 261 | 1 << 262 | 0xC4 << 264)
        self.assertEqual(Beat.from_pb_word(beat.pb_word()), Beat(beat.data, 3, True, True, False, 0xC4))

    def test_split(self):
        beats = pack_beats(bytes(40)) + pack_beats(bytes(5)) + pack_beats(bytes(64))
        self.assertEqual([len(p) for p in split_packets(beats)], [2, 1, 2])


class Channel(unittest.TestCase):
    def setUp(self):
        self.channel = EditorChannel(0)

    def run_frame(self, hdr, payload, tag=7):
        beats = self.channel.frame(hdr, pack_beats(payload, tag=tag))
        return b"".join(b.valid_bytes() for b in beats), beats

    def test_good(self):
        payload = bytes(range(40))
        frame, beats = self.run_frame(header(), payload)
        self.assertEqual(frame, bytes(range(1, 27)) + payload)
        self.assertFalse(any(b.error for b in beats))
        self.assertEqual(self.channel.counters, [1, 0, 0, 0])

    def test_length_and_tag_mismatch(self):
        frame, beats = self.run_frame(header(), bytes(41), tag=8)
        self.assertEqual(len(frame), 26 + 41)
        self.assertEqual([b.error for b in beats], [False, False, True])
        self.assertEqual(self.channel.counters, [1, 1, 1, 0])

    def test_errored_header(self):
        frame, beats = self.run_frame(header(18, error=True), bytes([9]) * 40)
        self.assertEqual(frame, bytes(18) + bytes([9]) * 40)
        self.assertTrue(beats[-1].error)
        self.assertEqual(self.channel.counters, [1, 0, 0, 0])

    def test_header_too_long(self):
        hdr = header(42)
        frame, beats = self.run_frame(hdr, bytes(40))
        self.assertEqual(frame[:38], bytes(range(1, 39)))
        self.assertEqual(len(frame), 78)
        self.assertTrue(beats[-1].error)
        self.assertEqual(self.channel.counters, [1, 0, 0, 1])

    def test_register_port(self):
        editor = Editor()
        editor.channels[2].counters = [5, 6, 7, 8]
        self.assertEqual(editor.cfg(False, 0x22), (7, False))
        self.assertEqual(editor.cfg(False, 0x24), (0, True))
        self.assertEqual(editor.cfg(False, 0x40), (0, True))
        self.assertEqual(editor.cfg(True, 0x20, 0), (0, True))


if __name__ == "__main__":
    unittest.main()
