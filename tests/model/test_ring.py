import unittest

from model import ring
from model.fields import TunnelEntry
from model.lpe_model import Block


class Frames(unittest.TestCase):
    def setUp(self):
        self.block = Block()

    def test_command_fields(self):
        self.assertEqual(ring.command(ring.OP_BROADCAST, 0, 4, 0b0101), 0x8450_0000)
        self.assertEqual(ring.command(ring.OP_WRITE, 4, 1), 0x6100_0000)
        self.assertEqual(ring.command(ring.OP_READ, 5, 1, response=1, error=1), 0x290C_0000)

    def test_register_read_and_write(self):
        write = ring.write_frame(2, 0x0001, 0xFFFF_FFFF)
        self.assertEqual(self.block.frame(write), [write[0] | 1 << 19, 0x0001, 0xFFFF_FFFF])
        read = ring.read_frame(2, 0x0001)
        self.assertEqual(self.block.frame(read), [read[0] | 1 << 19, 0x0001, 0x00FF_FFFF])
        self.assertEqual(self.block.frame(ring.read_frame(1, 0x0001))[2], 0)

    def test_table_round_trip(self):
        entry = TunnelEntry(count=2, label_a=0xFFFFF, next_index=0x1FF, reserved=(1 << 50) - 1).pack()
        self.block.frame(ring.write_frame(3, 0x21FF, entry, 4))
        response = self.block.frame(ring.read_frame(3, 0x21FF, 4))
        codeword = self.block.lanes[3].tunnel.stored(0x1FF)
        self.assertEqual(response[2:], ring.split_words(codeword, 4))
        self.assertEqual(ring.join_words(response[2:]) & ((1 << 120) - 1), entry)

    def test_broadcast_mask(self):
        frame = ring.broadcast_frame(0b0101, 0x0001, 0x123)
        response = self.block.frame(frame)
        self.assertEqual(response, [frame[0] | 1 << 19] + frame[1:])
        self.assertEqual([lane.dscp_tc_map for lane in self.block.lanes], [0x123, 0, 0x123, 0])

    def test_broadcast_error_is_ored(self):
        response = self.block.frame(ring.broadcast_frame(0xF, 0x0010, 1))
        self.assertEqual(response[0] >> 18 & 3, 3)

    def test_refused(self):
        for node, address in ((0, 0x0005), (4, 0x0004), (5, 0x8000), (2, 0x1400)):
            response = self.block.frame(ring.read_frame(node, address))
            self.assertEqual(response[0] >> 18 & 3, 3, (node, hex(address)))
            self.assertEqual(response[2:], [0])

    def test_short_count(self):
        self.block.frame(ring.write_frame(0, 0x2001, TunnelEntry(count=1).pack(), 4))
        before = self.block.lanes[0].tunnel.stored(1)
        response = self.block.frame(ring.write_frame(0, 0x2001, 0, 2))
        self.assertEqual(response[0] >> 18 & 3, 3)
        self.assertEqual(self.block.lanes[0].tunnel.stored(1), before)
        response = self.block.frame(ring.read_frame(0, 0x0001, 0))
        self.assertEqual(len(response), 2)
        self.assertEqual(response[0] >> 18 & 3, 3)

    def test_top(self):
        self.assertEqual(self.block.frame(ring.read_frame(5, 0))[2], ring.TOP_ID_VALUE)
        self.block.frame(ring.write_frame(5, 1, 0xCAFE))
        self.assertEqual(self.block.frame(ring.read_frame(5, 1))[2], 0xCAFE)
        self.block.core_reset()
        self.assertEqual(self.block.frame(ring.read_frame(5, 1))[2], 0xCAFE)
        self.block.ring_reset()
        self.assertEqual(self.block.frame(ring.read_frame(5, 1))[2], 0)

    def test_core_reset_keeps_tables(self):
        self.block.frame(ring.write_frame(1, 0x1005, 0x1234_5679, 2))
        self.block.frame(ring.write_frame(1, 0x0001, 0x777))
        self.block.core_reset()
        self.assertEqual(self.block.lanes[1].dscp_tc_map, 0)
        self.assertEqual(self.block.frame(ring.read_frame(1, 0x1005, 2))[2] & 0xFFFFFFFF, 0x1234_5679)

    def test_node_order(self):
        self.block.editor.channels[0].counters[0] = 9
        self.assertEqual(self.block.frame(ring.read_frame(4, 0x0000)), [0x2108_0000, 0, 9])
        frame = ring.broadcast_frame(0, 0x0001, 5)
        self.assertEqual(self.block.frame(frame), frame)


if __name__ == "__main__":
    unittest.main()
