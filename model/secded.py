"""Hsiao (72,64) SEC-DED code, the tags' six-bit SEC-DED code and byte parity."""

MASK64 = (1 << 64) - 1

# column of each data bit
COLUMNS = tuple(
    [value for value in range(256) if value.bit_count() == 3]
    + [value for value in range(256) if value.bit_count() == 5][:8]
)

CHECK_MASKS = tuple(
    sum(1 << i for i in range(64) if COLUMNS[i] >> j & 1) for j in range(8)
)

BIT_OF_SYNDROME = {column: i for i, column in enumerate(COLUMNS)}

# decode outcomes
NONE = 0
DATA_BIT = 1
CHECK_BIT = 2
UNCORRECTABLE = 3

OUTCOME_NAMES = ("none", "data_bit", "check_bit", "uncorrectable")


def encode(word):
    check = 0
    for j, mask in enumerate(CHECK_MASKS):
        check |= ((word & mask).bit_count() & 1) << j
    return check


def decode(word, check):
    """Return (outcome, corrected word, syndrome) for a received word and check byte."""
    syndrome = check ^ encode(word)
    if syndrome == 0:
        return NONE, word, 0
    if syndrome in BIT_OF_SYNDROME:
        return DATA_BIT, word ^ (1 << BIT_OF_SYNDROME[syndrome]), syndrome
    if syndrome.bit_count() == 1:
        return CHECK_BIT, word, syndrome
    return UNCORRECTABLE, word, syndrome


def word(line, k):
    return line >> (64 * k) & MASK64


def encode_line(line):
    """Check word of a 64-byte line: byte k protects word k."""
    check_word = 0
    for k in range(8):
        check_word |= encode(word(line, k)) << (8 * k)
    return check_word


def decode_line(line, check_word):
    """Decode the eight words of a line; return (corrected line, outcomes)."""
    corrected = 0
    outcomes = []
    for k in range(8):
        outcome, fixed, _ = decode(word(line, k), check_word >> (8 * k) & 0xFF)
        corrected |= fixed << (64 * k)
        outcomes.append(outcome)
    return corrected, outcomes


def byte_parity(value, count):
    """Even parity bit of each of the low `count` bytes."""
    parity = 0
    for i in range(count):
        parity |= ((value >> (8 * i) & 0xFF).bit_count() & 1) << i
    return parity


def predicted_parity(line):
    """Parity of the check word's bytes, predicted from the data words alone."""
    parity = 0
    for k in range(8):
        parity |= (word(line, k).bit_count() & 1) << k
    return parity


# tag code: bit i of a tag has the six-bit column TAG_COLUMNS[i]
TAG_COLUMNS = tuple([value for value in range(64) if value.bit_count() == 3] + [0b011111])
TAG_CHECK_BITS = 6
L1_TAG_BITS = 21
L2_TAG_BITS = 18


def tag_encode(tag, width):
    check = 0
    for i in range(width):
        if tag >> i & 1:
            check ^= TAG_COLUMNS[i]
    return check


def tag_row(tag, width):
    """Tag macro row: tag in the low bits, its check bits above, the rest zero."""
    return tag | tag_encode(tag, width) << width


def decode_tag_row(row, width):
    """Return (outcome, corrected row, syndrome) of a stored tag row.

    Bits above the check bits are not covered by the code and pass unchanged.
    """
    tag = row & ((1 << width) - 1)
    check = row >> width & ((1 << TAG_CHECK_BITS) - 1)
    syndrome = check ^ tag_encode(tag, width)
    if syndrome == 0:
        return NONE, row, 0
    if syndrome in TAG_COLUMNS[:width]:
        return DATA_BIT, row ^ 1 << TAG_COLUMNS.index(syndrome), syndrome
    if syndrome.bit_count() == 1:
        return CHECK_BIT, row ^ syndrome << width, syndrome
    return UNCORRECTABLE, row, syndrome
