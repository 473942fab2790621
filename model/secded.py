WIDE = 64
NARROW = 32

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def parity(value):
    return bin(value).count("1") & 1


def data_positions(width):
    return [position for position in range(3, width) if position & (position - 1)]


POSITIONS = {WIDE: data_positions(WIDE), NARROW: data_positions(NARROW)}
DATA_BITS = {WIDE: 57, NARROW: 26}


def syndrome(word, width):
    result = 0
    for position in range(1, width):
        if (word >> position) & 1:
            result ^= position
    return result


def encode(data, width=WIDE):
    if data >> DATA_BITS[width]:
        raise ValueError("data wider than the code")
    word = 0
    for index, position in enumerate(POSITIONS[width]):
        if (data >> index) & 1:
            word |= 1 << position
    check = syndrome(word, width)
    for power in range(width.bit_length() - 1):
        if (check >> power) & 1:
            word |= 1 << (1 << power)
    return word | parity(word)


def extract(word, width):
    data = 0
    for index, position in enumerate(POSITIONS[width]):
        if (word >> position) & 1:
            data |= 1 << index
    return data


def decode(word, width=WIDE):
    check = syndrome(word, width)
    odd = parity(word)
    if not check and not odd:
        return extract(word, width), CLEAN
    if odd:
        return extract(word ^ (1 << check), width), CORRECTED
    return extract(word, width), UNCORRECTABLE


def with_parity(payload, top_bit):
    return payload | (parity(payload) << top_bit)
