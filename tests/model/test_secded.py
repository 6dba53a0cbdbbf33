import itertools
import random
import unittest

from model import secded


class CodeShape(unittest.TestCase):
    def test_sizes(self):
        self.assertEqual((secded.NEXT_HOP_CODE.check_bits, secded.NEXT_HOP_CODE.width), (6, 64))
        self.assertEqual((secded.WIDE_CODE.check_bits, secded.WIDE_CODE.width), (7, 128))

    def test_positions_skip_powers_of_two(self):
        self.assertEqual(secded.data_positions(8), [3, 5, 6, 7, 9, 10, 11, 12])
        self.assertEqual(secded.NEXT_HOP_CODE.positions[-1], 63)
        self.assertEqual(secded.WIDE_CODE.positions[-1], 127)


class FixedVectors(unittest.TestCase):
    # worked by hand: data bit 0 sits at position 3, so check bits 0 and 1 and the parity bit are set
    def test_bit_zero(self):
        self.assertEqual(secded.encode(1, 57), 0x8600_0000_0000_0001)
        self.assertEqual(secded.encode(1, 120), 0x8300_0000_0000_0000_0000_0000_0000_0001)

    # the last data bit sits at position 63 (127), so every check bit is set
    # and the parity bit is set only in the short code, where the count is odd
    def test_last_bit(self):
        self.assertEqual(secded.encode(1 << 56, 57), 0xFF00_0000_0000_0000)
        self.assertEqual(secded.encode(1 << 119, 120), 0xFF << 119)

    # with all data ones each check bit covers an odd count, so the codeword is all ones
    def test_all_ones(self):
        self.assertEqual(secded.encode((1 << 57) - 1, 57), (1 << 64) - 1)
        self.assertEqual(secded.encode((1 << 120) - 1, 120), (1 << 128) - 1)

    def test_zero(self):
        self.assertEqual(secded.encode(0, 57), 0)
        decoded = secded.decode(0, 120)
        self.assertFalse(decoded.correctable or decoded.uncorrectable)

    def test_parity_bit_alone(self):
        decoded = secded.decode(1 << 63, 57)
        self.assertTrue(decoded.correctable)
        self.assertEqual((decoded.syndrome, decoded.corrected_bit, decoded.data), (0, 63, 0))

    def test_check_bit_alone(self):
        decoded = secded.decode(1 << (120 + 4), 120)
        self.assertEqual((decoded.syndrome, decoded.parity, decoded.corrected_bit), (16, 1, 124))


class Errors(unittest.TestCase):
    def samples(self, code):
        rng = random.Random(code.data_bits)
        return [0, code.data_mask, 0x5555_5555_5555_5555_5555_5555_5555_5555 & code.data_mask] + [
            rng.getrandbits(code.data_bits) for _ in range(3)
        ]

    def test_clean(self):
        for code in (secded.NEXT_HOP_CODE, secded.WIDE_CODE):
            for data in self.samples(code):
                decoded = code.decode(code.encode(data))
                self.assertEqual(decoded.data, data)
                self.assertFalse(decoded.correctable or decoded.uncorrectable)

    def test_every_single_error_is_corrected(self):
        for code in (secded.NEXT_HOP_CODE, secded.WIDE_CODE):
            for data in self.samples(code):
                codeword = code.encode(data)
                for bit in range(code.width):
                    decoded = code.decode(codeword ^ 1 << bit)
                    self.assertTrue(decoded.correctable, (code.width, data, bit))
                    self.assertFalse(decoded.uncorrectable)
                    self.assertEqual(decoded.corrected_bit, bit)
                    self.assertEqual(decoded.data, data)

    def test_every_double_error_is_flagged(self):
        for code in (secded.NEXT_HOP_CODE, secded.WIDE_CODE):
            for data in self.samples(code)[:2]:
                codeword = code.encode(data)
                for a, b in itertools.combinations(range(code.width), 2):
                    decoded = code.decode(codeword ^ 1 << a ^ 1 << b)
                    self.assertTrue(decoded.uncorrectable, (code.width, a, b))
                    self.assertFalse(decoded.correctable)


if __name__ == "__main__":
    unittest.main()
