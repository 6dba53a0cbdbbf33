from dataclasses import dataclass

from .lane import HDR_MAX_BYTES, header_limit

BEAT_BYTES = 32
CHANNELS = 4
EDITOR_COUNTER_NAMES = ("frames", "length_mismatch", "tag_mismatch", "header_too_long")
COUNTER_MAX = 0xFFFF


@dataclass
class Beat:
    data: bytes
    empty: int = 0
    sop: bool = False
    eop: bool = False
    error: bool = False
    tag: int = 0

    def valid_bytes(self):
        return self.data[: BEAT_BYTES - self.empty] if self.eop else self.data

    def pb_word(self):
        word = int.from_bytes(self.data, "little")
        word |= self.empty << 256 | self.eop << 261 | self.sop << 262
        return word | self.tag << 264

    def mac_word(self):
        word = int.from_bytes(self.data, "little")
        return word | self.empty << 256 | self.eop << 261 | self.sop << 262 | self.error << 263

    @classmethod
    def from_pb_word(cls, word):
        return cls(
            data=(word & ((1 << 256) - 1)).to_bytes(BEAT_BYTES, "little"),
            empty=word >> 256 & 0x1F,
            eop=bool(word >> 261 & 1),
            sop=bool(word >> 262 & 1),
            tag=word >> 264 & 0xFF,
        )

    @classmethod
    def from_mac_word(cls, word):
        return cls(
            data=(word & ((1 << 256) - 1)).to_bytes(BEAT_BYTES, "little"),
            empty=word >> 256 & 0x1F,
            eop=bool(word >> 261 & 1),
            sop=bool(word >> 262 & 1),
            error=bool(word >> 263 & 1),
        )


def pack_beats(stream, error=False, tag=0):
    """Split bytes into 32-byte beats with sop, eop and empty as on pb<i> and mac<i>."""
    if not stream:
        raise ValueError("a frame has at least one byte")
    beats = []
    for start in range(0, len(stream), BEAT_BYTES):
        chunk = stream[start : start + BEAT_BYTES]
        last = start + BEAT_BYTES >= len(stream)
        beats.append(
            Beat(
                data=chunk.ljust(BEAT_BYTES, b"\0"),
                empty=BEAT_BYTES - len(chunk) if last else 0,
                sop=start == 0,
                eop=last,
                error=error and last,
                tag=tag,
            )
        )
    return beats


def stream_bytes(beats):
    return b"".join(beat.valid_bytes() for beat in beats)


def frame_bytes(header, payload, limit=HDR_MAX_BYTES):
    """Bytes of one output frame: the header (cut at the limit) and then the payload."""
    return header.data[: min(header.length, limit)] + bytes(payload)


def split_packets(beats):
    """Group beats into sop..eop runs."""
    packets = []
    current = None
    for beat in beats:
        if beat.sop:
            current = []
        if current is None:
            raise ValueError("beat before the first sop")
        current.append(beat)
        if beat.eop:
            packets.append(current)
            current = None
    if current is not None:
        raise ValueError("stream ends inside a packet")
    return packets


class EditorChannel:
    def __init__(self, index, revision="base"):
        self.index = index
        self.limit = header_limit(revision)
        self.reset()

    def reset(self):
        self.counters = [0] * len(EDITOR_COUNTER_NAMES)

    def count(self, name):
        i = EDITOR_COUNTER_NAMES.index(name)
        self.counters[i] = min(COUNTER_MAX, self.counters[i] + 1)

    def counter(self, name):
        return self.counters[EDITOR_COUNTER_NAMES.index(name)]

    def frame(self, header, stream):
        """mac<i> beats for one header and the pb<i> beats of its packet."""
        payload = stream_bytes(stream)
        length_mismatch = len(payload) != header.packet_length
        tag_mismatch = stream[0].tag != header.tag
        too_long = header.length > self.limit

        self.count("frames")
        if length_mismatch:
            self.count("length_mismatch")
        if tag_mismatch:
            self.count("tag_mismatch")
        if too_long:
            self.count("header_too_long")

        error = header.error or length_mismatch or tag_mismatch or too_long
        return pack_beats(frame_bytes(header, payload, self.limit), error=error)


class Editor:
    def __init__(self, revision="base"):
        self.channels = [EditorChannel(i, revision) for i in range(CHANNELS)]

    def reset(self):
        for channel in self.channels:
            channel.reset()

    def cfg(self, write, address, wdata=0):
        address &= 0xFFFF
        channel, k = divmod(address, 16)
        if channel >= CHANNELS or k >= len(EDITOR_COUNTER_NAMES) or write:
            return 0, True
        return self.channels[channel].counters[k], False
