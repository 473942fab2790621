import numpy as np

# G2 tap pairs by PRN (IS-GPS-200, Table 3-Ia)
G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)

CODE_LENGTH = 1023
HALF_CHIPS = 2046
ALL_ONES = 0x3FF


def bit(value, index):
    return (value >> index) & 1


def shift_g1(g1):
    feedback = bit(g1, 2) ^ bit(g1, 9)
    return ((g1 << 1) & ALL_ONES) | feedback


def shift_g2(g2):
    feedback = bit(g2, 1) ^ bit(g2, 2) ^ bit(g2, 5) ^ bit(g2, 7) ^ bit(g2, 8) ^ bit(g2, 9)
    return ((g2 << 1) & ALL_ONES) | feedback


def output(prn, g1, g2):
    first, second = G2_TAPS[prn - 1]
    return bit(g1, 9) ^ bit(g2, first - 1) ^ bit(g2, second - 1)


def states_for_chip(chip):
    g1 = ALL_ONES
    g2 = ALL_ONES
    for _ in range(chip % CODE_LENGTH):
        g1 = shift_g1(g1)
        g2 = shift_g2(g2)
    return g1, g2


def output_sequence(prn, g1, g2, length=CODE_LENGTH):
    chips = np.zeros(length, dtype=np.int8)
    for k in range(length):
        chips[k] = output(prn, g1, g2)
        g1 = shift_g1(g1)
        g2 = shift_g2(g2)
    return chips


def code_table(prn):
    return output_sequence(prn, ALL_ONES, ALL_ONES)


def code_init_word(index, g1, g2):
    return (index & 0x7FF) | ((g1 & ALL_ONES) << 11) | ((g2 & ALL_ONES) << 21)


def code_init_for_index(index):
    g1, g2 = states_for_chip(index >> 1)
    return code_init_word(index, g1, g2)
