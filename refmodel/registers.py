ID = 0x000
CTRL = 0x004
STATUS = 0x008
ALLOC_MASK = 0x00C
UNIQUE_MASK = 0x010
CLUSTER_SLICES = 0x014
THRESHOLD = 0x020
SEC_COUNT = 0x030
DED_COUNT = 0x034
MAP_ERRORS = 0x038
ERR_LOG = 0x03C
DIAG_SEL = 0x040
DIAG_CMD = 0x044
DIAG_WDATA0 = 0x048
DIAG_WDATA1 = 0x04C
DIAG_FLIP0 = 0x050
DIAG_FLIP1 = 0x054
DIAG_RDATA0 = 0x058
DIAG_RDATA1 = 0x05C
OCCUPANCY = 0x100
CLUSTER_SUM = 0x180
MAP = 0x400

# CTRL fields
CTRL_ENABLE = 1 << 0
CTRL_MODE = 1 << 1
CTRL_GRANULE_SHIFT = 2
CTRL_PARITY_FLIP = 1 << 4

# ERR_LOG fields
ERR_LOG_BANK_SHIFT = 8
ERR_LOG_DOUBLE = 1 << 16
ERR_LOG_VALID = 1 << 31

# DIAG_CMD values
DIAG_READ = 1
DIAG_WRITE = 2

# Register arrays: name, base, count
ARRAYS = {
    "THRESHOLD": (THRESHOLD, 4),
    "OCCUPANCY": (OCCUPANCY, 32),
    "CLUSTER_SUM": (CLUSTER_SUM, 4),
    "MAP": (MAP, 256),
}

SINGLE = {
    "ID": ID,
    "CTRL": CTRL,
    "STATUS": STATUS,
    "ALLOC_MASK": ALLOC_MASK,
    "UNIQUE_MASK": UNIQUE_MASK,
    "CLUSTER_SLICES": CLUSTER_SLICES,
    "SEC_COUNT": SEC_COUNT,
    "DED_COUNT": DED_COUNT,
    "MAP_ERRORS": MAP_ERRORS,
    "ERR_LOG": ERR_LOG,
    "DIAG_SEL": DIAG_SEL,
    "DIAG_CMD": DIAG_CMD,
    "DIAG_WDATA0": DIAG_WDATA0,
    "DIAG_WDATA1": DIAG_WDATA1,
    "DIAG_FLIP0": DIAG_FLIP0,
    "DIAG_FLIP1": DIAG_FLIP1,
    "DIAG_RDATA0": DIAG_RDATA0,
    "DIAG_RDATA1": DIAG_RDATA1,
}


def address_of(name):
    """Address of a register given as NAME or NAME[i], or as a number."""
    text = name.strip()
    if text[0].isdigit():
        return int(text, 0)
    if text.endswith("]"):
        base_name, index_text = text[:-1].split("[")
        base, count = ARRAYS[base_name]
        index = int(index_text, 0)
        if not 0 <= index < count:
            raise ValueError(f"{text}: index out of range")
        return base + 4 * index
    return SINGLE[text]
