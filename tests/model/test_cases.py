import tempfile
import time
import unittest
from pathlib import Path

from model import gen_cases
from model.lpe_model import CASES, check_case, read_hex


class Generated(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as root:
            start = time.perf_counter()
            gen_cases.main(["--root", root, "--quiet"])
            self.assertLess(time.perf_counter() - start, 10)
            for name in gen_cases.BUILDERS:
                for path in sorted(Path(root, name).iterdir()):
                    committed = CASES / name / path.name
                    self.assertTrue(committed.exists(), committed)
                    self.assertEqual(path.read_text(), committed.read_text(), committed)

    def test_counts_match_files(self):
        for name in gen_cases.BUILDERS:
            folder = CASES / name
            counts = read_hex(folder / "counts.hex")
            self.assertEqual(len(counts), 14)
            files = [f"desc{i}.hex" for i in range(4)] + [f"pb{i}.hex" for i in range(4)]
            files += [f"mac{i}.hex" for i in range(4)] + ["ring.hex", "ring_expect.hex"]
            for count, file_name in zip(counts, files):
                self.assertEqual(count, len(read_hex(folder / file_name)), f"{name}/{file_name}")

    def test_replay(self):
        for name in gen_cases.BUILDERS:
            _, _, differ = check_case(name)
            self.assertEqual(differ, [], name)

    def test_payload_carries_port_and_sequence(self):
        for name in gen_cases.BUILDERS:
            for port in range(4):
                sequence = 0
                for word in read_hex(CASES / name / f"pb{port}.hex"):
                    if word >> 262 & 1:
                        data = (word & ((1 << 32) - 1)).to_bytes(4, "little")
                        length = 32 - (word >> 256 & 0x1F) if word >> 261 & 1 else 32
                        expected = (bytes([port]) + sequence.to_bytes(3, "big"))[:length]
                        self.assertEqual(data[:length], expected, (name, port, sequence))
                        sequence += 1


if __name__ == "__main__":
    unittest.main()
