DATA_BITS = 57
CHECK_BITS = 7
DATA_MASK = (1 << DATA_BITS) - 1

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def _weight(value):
    return bin(value).count("1")


COLUMNS = tuple(
    [value for value in range(128) if _weight(value) == 3]
    + [value for value in range(128) if _weight(value) == 5]
    + [0x7F]
)

CHECK_MASKS = tuple(
    sum(1 << bit for bit, column in enumerate(COLUMNS) if column >> check & 1)
    for check in range(CHECK_BITS)
)

_DATA_BIT_OF = {column: bit for bit, column in enumerate(COLUMNS)}


def check_bits(data):
    result = 0
    for check, mask in enumerate(CHECK_MASKS):
        result |= (_weight(data & mask) & 1) << check
    return result


def encode(data):
    if data >> DATA_BITS:
        raise ValueError("shadow data is 57 bits")
    return check_bits(data) << DATA_BITS | data


def syndrome(word):
    return (word >> DATA_BITS) ^ check_bits(word & DATA_MASK)


def decode(word):
    """Return (data, status) for a 64-bit codeword."""
    data = word & DATA_MASK
    value = syndrome(word)
    if value == 0:
        return data, CLEAN
    if value in _DATA_BIT_OF:
        return data ^ (1 << _DATA_BIT_OF[value]), CORRECTED
    if _weight(value) == 1:
        return data, CORRECTED
    return data, UNCORRECTABLE
