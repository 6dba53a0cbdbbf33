from .lane import REGION_NEXT_HOP, REGION_TUNNEL, REGION_ADJACENCY

OP_READ = 0
OP_WRITE = 1
OP_BROADCAST = 2

NODE_LANES = (0, 1, 2, 3)
NODE_EDITOR = 4
NODE_TOP = 5

RESPONSE_BIT = 19
ERROR_BIT = 18
MAX_DATA_WORDS = 4
WORD_MASK = 0xFFFFFFFF

TOP_REG_ID = 0x0000
TOP_REG_SCRATCH = 0x0001
TOP_REG_STATUS = 0x0002
TOP_ID_VALUE = 0x4C504501


def command(op, node=0, count=0, mask=0, response=0, error=0):
    return op << 30 | node << 27 | count << 24 | mask << 20 | response << RESPONSE_BIT | error << ERROR_BIT


def decode_command(word):
    return {
        "op": word >> 30 & 0x3,
        "node": word >> 27 & 0x7,
        "count": word >> 24 & 0x7,
        "mask": word >> 20 & 0xF,
        "response": word >> RESPONSE_BIT & 1,
        "error": word >> ERROR_BIT & 1,
    }


def split_words(value, count):
    return [value >> (32 * i) & WORD_MASK for i in range(count)]


def join_words(words):
    value = 0
    for i, word in enumerate(words):
        value |= (word & WORD_MASK) << (32 * i)
    return value


def read_frame(node, address, count=1):
    return [command(OP_READ, node, count), address & 0xFFFF]


def write_frame(node, address, value, count=1):
    return [command(OP_WRITE, node, count), address & 0xFFFF] + split_words(value, count)


def broadcast_frame(mask, address, value, count=1):
    return [command(OP_BROADCAST, 0, count, mask), address & 0xFFFF] + split_words(value, count)


def lane_words_needed(address):
    region = address >> 12 & 0xF
    if region == REGION_NEXT_HOP:
        return 2
    if region in (REGION_TUNNEL, REGION_ADJACENCY):
        return 4
    return 1


class Node:
    """Ring node in front of one register port (cfg_*)."""

    def __init__(self, node, port, words_needed=lambda address: 1):
        self.node = node
        self.port = port
        self.words_needed = words_needed

    def serves(self, fields):
        if fields["op"] in (OP_READ, OP_WRITE):
            return fields["node"] == self.node and not fields["response"]
        return False

    def serve(self, frame):
        fields = decode_command(frame[0])
        address = frame[1] & 0xFFFF
        count = fields["count"]
        if count > MAX_DATA_WORDS:
            raise ValueError(f"data word count {count} is above {MAX_DATA_WORDS}")
        short = count == 0 or count < self.words_needed(address)
        head = frame[0] | 1 << RESPONSE_BIT

        if fields["op"] == OP_READ:
            rdata, error = (0, True) if short else self.port.cfg(False, address)
            data = split_words(0 if error else rdata, count)
        else:
            # a write comes back as the request frame with status
            data = frame[2 : 2 + count]
            if len(data) != count:
                raise ValueError("write frame shorter than its data word count")
            error = True if short else self.port.cfg(True, address, join_words(data))[1]
        return [head | error << ERROR_BIT, frame[1]] + data


class LaneNode(Node):
    def __init__(self, index, lane):
        super().__init__(index, lane, lane_words_needed)

    def serves(self, fields):
        if fields["op"] == OP_BROADCAST:
            return bool(fields["mask"] >> self.node & 1)
        return super().serves(fields)


class TopRegisters:
    def __init__(self):
        self.scratch = 0

    def reset(self):
        self.scratch = 0

    def cfg(self, write, address, wdata=0):
        if address == TOP_REG_ID:
            return (0, True) if write else (TOP_ID_VALUE, False)
        if address == TOP_REG_SCRATCH:
            if write:
                self.scratch = wdata & WORD_MASK
                return 0, False
            return self.scratch, False
        if address == TOP_REG_STATUS:
            raise LookupError("the model does not define the top STATUS register")
        return 0, True


class Ring:
    def __init__(self, lanes, editor, top):
        self.nodes = [LaneNode(i, lane) for i, lane in enumerate(lanes)]
        self.nodes.append(Node(NODE_EDITOR, editor))
        self.nodes.append(Node(NODE_TOP, top))

    def transact(self, frame):
        """ring_out words for one request frame, in node order lane 0..3, editor, top."""
        frame = [word & WORD_MASK for word in frame]
        for node in self.nodes:
            if node.serves(decode_command(frame[0])):
                frame = node.serve(frame)
        return frame


def split_frames(words):
    """Group (start, word) pairs into frames."""
    frames = []
    for start, word in words:
        if start:
            frames.append([])
        elif not frames:
            raise ValueError("ring word before the first start")
        frames[-1].append(word)
    return frames
