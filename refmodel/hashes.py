def fold(value, width):
    result = 0
    mask = (1 << width) - 1
    while value:
        result ^= value & mask
        value >>= width
    return result


def line_of(addr):
    return addr >> 6


def set_of(line):
    return line & 0xFF


def tag_of(line):
    return line >> 8


def bank_of(line, banks):
    return fold(line, 6) % banks


def line_from(tag, set_index):
    return tag << 8 | set_index


def global_slice(line):
    return fold(line, 5)


def global_chgrp(line):
    return fold(line, 3)


def map_index(addr, granule):
    return addr >> (30 + 2 * granule) & 0xFF


def cluster_slice(line, home, slices, enabled):
    """Slice picked by the cluster hash, or None when no slice is a candidate."""
    candidates = slices & enabled
    if candidates == 0:
        candidates = enabled
    if candidates == 0:
        return None

    start = fold(line, 3)
    for step in range(8):
        bit = (start + step) % 8
        if candidates >> bit & 1:
            return 8 * home + bit
    return None
