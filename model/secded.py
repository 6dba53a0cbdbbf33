from dataclasses import dataclass

NEXT_HOP_DATA_BITS = 57
WIDE_DATA_BITS = 120


def check_bit_count(data_bits):
    r = 1
    while (1 << r) - 1 - r < data_bits:
        r += 1
    return r


def data_positions(data_bits):
    positions = []
    position = 1
    while len(positions) < data_bits:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


# built as the ECC example of "Centaur Verification Approach" (section 10, ECC Example):
# check-bit generator on both sides of the memory, syndrome, one-hot correction, two flags
class Code:
    def __init__(self, data_bits):
        self.data_bits = data_bits
        self.check_bits = check_bit_count(data_bits)
        self.width = data_bits + self.check_bits + 1
        self.positions = data_positions(data_bits)
        self.data_mask = (1 << data_bits) - 1
        self.check_masks = []
        for j in range(self.check_bits):
            mask = 0
            for i, position in enumerate(self.positions):
                if position >> j & 1:
                    mask |= 1 << i
            self.check_masks.append(mask)
        self.data_bit_at = {position: i for i, position in enumerate(self.positions)}

    def checks(self, data):
        value = 0
        for j, mask in enumerate(self.check_masks):
            value |= (bin(data & mask).count("1") & 1) << j
        return value

    def encode(self, data):
        data &= self.data_mask
        codeword = data | self.checks(data) << self.data_bits
        parity = bin(codeword).count("1") & 1
        return codeword | parity << (self.data_bits + self.check_bits)

    def decode(self, codeword):
        data = codeword & self.data_mask
        stored = codeword >> self.data_bits & ((1 << self.check_bits) - 1)
        syndrome = stored ^ self.checks(data)
        parity = bin(codeword).count("1") & 1

        # one-hot correction vector over the whole codeword
        flip = 0
        if parity:
            if syndrome == 0:
                flip = 1 << (self.data_bits + self.check_bits)
            elif syndrome & (syndrome - 1) == 0:
                flip = 1 << (self.data_bits + syndrome.bit_length() - 1)
            else:
                flip = 1 << self.data_bit_at[syndrome]

        return Decoded(
            data=(codeword ^ flip) & self.data_mask,
            syndrome=syndrome,
            parity=parity,
            corrected_bit=flip.bit_length() - 1 if flip else None,
            correctable=bool(parity),
            uncorrectable=bool(syndrome) and not parity,
        )


@dataclass(frozen=True)
class Decoded:
    data: int
    syndrome: int
    parity: int
    corrected_bit: int
    correctable: bool
    uncorrectable: bool


NEXT_HOP_CODE = Code(NEXT_HOP_DATA_BITS)
WIDE_CODE = Code(WIDE_DATA_BITS)


def code_for(data_bits):
    return NEXT_HOP_CODE if data_bits == NEXT_HOP_DATA_BITS else WIDE_CODE


def encode(data, data_bits):
    return code_for(data_bits).encode(data)


def decode(codeword, data_bits):
    return code_for(data_bits).decode(codeword)
