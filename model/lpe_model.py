import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

from .editor import Beat, Editor, EditorChannel, EDITOR_COUNTER_NAMES, split_packets
from .fields import Descriptor
from .lane import COUNTER_NAMES, REVISIONS, Lane
from .ring import Ring, TopRegisters, split_frames

PORTS = 4
REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


class Block:
    def __init__(self, revision="base"):
        self.revision = revision
        self.lanes = [Lane(i, revision) for i in range(PORTS)]
        self.editor = Editor(revision)
        self.top = TopRegisters()
        self.ring = Ring(self.lanes, self.editor, self.top)

    def core_reset(self):
        for lane in self.lanes:
            lane.reset()
        self.editor.reset()

    def ring_reset(self):
        # the top registers sit on ring_clk
        self.top.reset()

    def packet(self, port, descriptor, stream):
        """mac<port> beats of one packet given its descriptor word and pb<port> beats."""
        header = self.lanes[port].lookup(descriptor)
        return self.editor.channels[port].frame(header, stream)

    def frame(self, words):
        return self.ring.transact(words)

    def counters(self):
        lanes = [dict(zip(COUNTER_NAMES, lane.counters)) for lane in self.lanes]
        channels = [dict(zip(EDITOR_COUNTER_NAMES, c.counters)) for c in self.editor.channels]
        return lanes, channels


@dataclass
class Case:
    name: str
    ring: list = field(default_factory=list)
    ring_after: list = field(default_factory=list)
    descriptors: list = field(default_factory=lambda: [[] for _ in range(PORTS)])
    streams: list = field(default_factory=lambda: [[] for _ in range(PORTS)])
    revision: str = "base"


@dataclass
class Expected:
    mac: list
    ring: list
    ring_after: list
    block: Block


def run_case(case):
    """Expected outputs of a case: ring frames first, then every packet, then the closing ring frames."""
    block = Block(case.revision)
    ring = [block.frame(frame) for frame in case.ring]

    mac = []
    for port in range(PORTS):
        packets = split_packets(case.streams[port])
        if len(packets) != len(case.descriptors[port]):
            raise ValueError(f"port {port}: {len(case.descriptors[port])} descriptors, {len(packets)} packets")
        beats = []
        for descriptor, stream in zip(case.descriptors[port], packets):
            beats += block.packet(port, descriptor, stream)
        mac.append(beats)

    ring_after = [block.frame(frame) for frame in case.ring_after]
    return Expected(mac, ring, ring_after, block)


# case files

def ring_lines(frames):
    lines = []
    for frame in frames:
        for i, word in enumerate(frame):
            lines.append(f"{int(i == 0)}{word:08x}")
    return lines


def count_lines(values):
    return [f"{value:08x}" for value in values]


def case_files(case, expected):
    """File name -> lines, for one case folder."""
    files = {}
    for port in range(PORTS):
        files[f"desc{port}.hex"] = [f"{word:024x}" for word in case.descriptors[port]]
        files[f"pb{port}.hex"] = [f"{beat.pb_word():068x}" for beat in case.streams[port]]
        files[f"mac{port}.hex"] = [f"{beat.mac_word():068x}" for beat in expected.mac[port]]
    files["ring.hex"] = ring_lines(case.ring)
    files["ring_expect.hex"] = ring_lines(expected.ring)
    files["ring_after.hex"] = ring_lines(case.ring_after)
    files["ring_after_expect.hex"] = ring_lines(expected.ring_after)

    counts = [len(files[f"desc{p}.hex"]) for p in range(PORTS)]
    counts += [len(files[f"pb{p}.hex"]) for p in range(PORTS)]
    counts += [len(files[f"mac{p}.hex"]) for p in range(PORTS)]
    counts += [len(files["ring.hex"]), len(files["ring_expect.hex"])]
    files["counts.hex"] = count_lines(counts)
    files["counts_after.hex"] = count_lines([len(files["ring_after.hex"]), len(files["ring_after_expect.hex"])])
    return files


def write_case(case, expected, root=CASES):
    folder = Path(root) / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for name, lines in case_files(case, expected).items():
        (folder / name).write_text("".join(line + "\n" for line in lines))
    return folder


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_ring(path):
    return split_frames((word >> 32 & 1, word & 0xFFFFFFFF) for word in read_hex(path))


def read_case(name, root=CASES, revision="base"):
    folder = Path(root) / name
    case = Case(name, revision=revision)
    case.ring = read_ring(folder / "ring.hex")
    if (folder / "ring_after.hex").exists():
        case.ring_after = read_ring(folder / "ring_after.hex")
    for port in range(PORTS):
        case.descriptors[port] = read_hex(folder / f"desc{port}.hex")
        case.streams[port] = [Beat.from_pb_word(word) for word in read_hex(folder / f"pb{port}.hex")]
    return case


def check_case(name, root=CASES, revision="base"):
    """Rerun a committed case through the model; returns the names of files that differ."""
    case = read_case(name, root, revision)
    expected = run_case(case)
    folder = Path(root) / name
    differ = []
    for file_name, lines in case_files(case, expected).items():
        path = folder / file_name
        if not path.exists() or path.read_text().split() != lines:
            differ.append(file_name)
    return case, expected, differ


def summary(case, expected, differ):
    name = case.name
    files = case_files(case, expected)
    counts = [int(line, 16) for line in files["counts.hex"]]
    after = [int(line, 16) for line in files["counts_after.hex"]]
    lines = [f"case {name}"]
    lines.append("desc  " + " ".join(f"{n:6d}" for n in counts[0:4]))
    lines.append("pb    " + " ".join(f"{n:6d}" for n in counts[4:8]))
    lines.append("mac   " + " ".join(f"{n:6d}" for n in counts[8:12]))
    lines.append(f"ring  {counts[12]} words sent, {counts[13]} expected")
    lines.append(f"after {after[0]} words sent, {after[1]} expected")
    lanes, channels = expected.block.counters()
    for i, values in enumerate(lanes):
        lines.append(f"lane {i}    " + " ".join(f"{k}={v}" for k, v in values.items()))
    for i, values in enumerate(channels):
        lines.append(f"channel {i} " + " ".join(f"{k}={v}" for k, v in values.items()))
    lines.append("files match the model" if not differ else "files differ: " + " ".join(differ))
    return "\n".join(lines)


def describe_packet(case, port, k):
    """Descriptor, header and expected frame bytes of packet k of a port, as text."""
    block = Block(case.revision)
    for frame in case.ring:
        block.frame(frame)
    descriptor = case.descriptors[port][k]
    stream = split_packets(case.streams[port])[k]
    header = block.lanes[port].peek(descriptor)
    beats = EditorChannel(port, case.revision).frame(header, stream)
    frame = b"".join(beat.valid_bytes() for beat in beats)

    fields = Descriptor.unpack(descriptor)
    lines = [f"port {port} packet {k}: {fields}"]
    lines.append(f"hdr_len {header.length} hdr_error {int(header.error)} cause {header.cause}"
                 f" corrected {header.corrected_words}")
    for label in header.labels:
        lines.append(f"label {label.label:05x} tc {label.tc} s {label.bottom} ttl {label.ttl}")
    lines.append(f"frame {len(frame)} bytes in {len(beats)} beats, mac_error {int(beats[-1].error)}")
    for start in range(0, len(frame), 32):
        lines.append(f"  {start:4d}  {frame[start:start + 32].hex(' ')}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.lpe_model")
    parser.add_argument("--case", required=True, action="append", help="case folder name under tests/cases")
    parser.add_argument("--summary", action="store_true", help="print counts and counters")
    parser.add_argument("--packet", nargs=2, type=int, metavar=("PORT", "K"), help="print one expected frame")
    parser.add_argument("--root", default=str(CASES))
    parser.add_argument("--revision", choices=REVISIONS, default="base")
    args = parser.parse_args(argv)

    if args.packet:
        for name in args.case:
            print(describe_packet(read_case(name, args.root, args.revision), *args.packet))
        return 0

    failed = False
    for name in args.case:
        case, expected, differ = check_case(name, args.root, args.revision)
        failed |= bool(differ)
        if args.summary:
            print(summary(case, expected, differ))
        elif differ:
            print(f"case {name}: files differ: {' '.join(differ)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
