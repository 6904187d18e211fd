from collections import deque
from contextlib import contextmanager
from dataclasses import dataclass, field, replace
from typing import NamedTuple

from . import hashes
from . import hsiao
from . import registers as reg

CLUSTERS = 4
SLICES = 32
SETS = 256
RECALL_DEPTH = 16
DWELL_CYCLES = 4096
INIT_CYCLES = 260

# A request lookup or walker read whose read slot lies up to this many cycles
# after that of a request or walker operation on its set takes that
# operation's entry from the bank's forwarding path instead of the SRAM word.
FORWARD_CYCLES = 2

# An update or walker read writes three cycles after its read slot, so no read
# of its bank is granted in that cycle.
WRITE_SLOT_CYCLES = 3

STATE_INVALID = 0
STATE_SHARED = 1
STATE_UNIQUE = 2

CAUSE_MODE = 0
CAUSE_FALLBACK = 1
CAUSE_DISPLACEMENT = 2

# AHB-Lite encodings
OKAY = 0
ERROR = 1
IDLE = 0
BUSY = 1
NONSEQ = 2
SEQ = 3

ADDR_MASK = (1 << 52) - 1
COUNTER_MAX = 0xFFFF


class PortNotReady(Exception):
    """The port would not accept a transfer now (reset, ENABLE or INIT_DONE low)."""


class PortHeld(Exception):
    """The request would wait at the hash stage (no free recall-queue entry)."""


class WalkerPaused(Exception):
    """The walker has no free recall-queue entry for its next read."""


@dataclass(frozen=True)
class Entry:
    tag: int = 0
    owners: int = 0
    state: int = STATE_INVALID
    fb: int = 0
    lost: int = 0
    spare: int = 0

    @classmethod
    def unpack(cls, data):
        return cls(
            tag=data & ((1 << 38) - 1),
            owners=data >> 38 & 0xF,
            state=data >> 42 & 0x3,
            fb=data >> 44 & 0x7,
            lost=data >> 47 & 0x1,
            spare=data >> 48 & 0x1FF,
        )

    def pack(self):
        return (
            self.tag
            | self.owners << 38
            | self.state << 42
            | self.fb << 44
            | self.lost << 47
            | self.spare << 48
        )

    @property
    def valid(self):
        return self.state != STATE_INVALID

    @property
    def fb_valid(self):
        return bool(self.fb & 0x4)

    @property
    def fb_cluster(self):
        return self.fb & 0x3


@dataclass(frozen=True)
class Recall:
    line: int
    owners: int
    cause: int

    @property
    def addr(self):
        return self.line << 6


@dataclass(frozen=True)
class Decision:
    port: int
    addr: int
    core: int
    opcode: int
    slice: int
    chgrp: int
    snoop: int
    home: int
    flat: bool
    diverted: bool
    allocates: bool
    unique: bool
    update: bool
    written: bool
    hit: bool
    displaced: Recall = None
    bank: int = 0
    set_index: int = 0
    corrected: bool = False
    uncorrectable: bool = False
    forwarded: bool = False
    map_error: bool = False


class AhbResponse(NamedTuple):
    resp: int
    rdata: int = 0

    @property
    def okay(self):
        return self.resp == OKAY


@dataclass
class Walk:
    mode: bool
    clusters: int
    remaining: set = field(default_factory=set)
    recalls: list = field(default_factory=list)
    delivered: list = field(default_factory=list)

    @property
    def cause(self):
        return CAUSE_MODE if self.mode else CAUSE_FALLBACK

    def matches(self, entry):
        if not entry.valid:
            return False
        if self.mode:
            return True
        return entry.fb_valid and bool(self.clusters >> entry.fb_cluster & 1)


def parity(value):
    return bin(value).count("1") & 1


def saturate(value, limit):
    return max(0, min(limit, value))


class SncModel:
    def __init__(self, banks=8):
        if not 6 <= banks <= 10:
            raise ValueError("SHADOW_BANKS is 6 to 10")
        self.banks = banks
        self.cycle = 0
        self.maps = [[0] * 256, [0] * 256]
        self.clk_in_reset = False
        self.hclk_in_reset = False
        self.edge_errors = None
        self._reset_clk_state()
        self.finish_init()

    # CLK DOMAIN RESET

    def _reset_clk_state(self):
        self.ctrl = 0
        self.alloc_mask = 0x001F
        self.unique_mask = 0x001C
        self.cluster_slices = 0xFFFFFFFF
        self.threshold = [0x7FF] * CLUSTERS
        self.sec_count = 0
        self.ded_count = 0
        self.map_errors = 0
        self.err_log = 0
        if self.edge_errors:
            self.edge_errors.clear()
        self.diag_sel = 0
        self.diag_wdata = [0, 0]
        self.diag_flip = [0, 0]
        self.diag_rdata = [0, 0]

        self.occupancy = [0] * SLICES
        self.fallback = [False] * CLUSTERS
        self.dwell = [None] * CLUSTERS
        self.cluster_triggers = 0
        self.mode_trigger = False
        self.walk = None
        self.recall_queue = deque()

        self.words = [[0] * SETS for _ in range(self.banks)]
        self.forward_cycle = [[None] * SETS for _ in range(self.banks)]
        self.forward_entry = [[None] * SETS for _ in range(self.banks)]
        self.write_slot = [None] * self.banks
        self.init_done = False
        self.init_remaining = INIT_CYCLES

    def assert_clk_reset(self):
        self.clk_in_reset = True
        self._reset_clk_state()

    def release_clk_reset(self):
        self.clk_in_reset = False

    def reset_clk(self):
        self.assert_clk_reset()
        self.release_clk_reset()

    def finish_init(self):
        self.init_done = True
        self.init_remaining = 0

    # HCLK DOMAIN RESET

    def assert_hclk_reset(self):
        self.hclk_in_reset = True

    def release_hclk_reset(self):
        self.hclk_in_reset = False

    def reset_hclk(self):
        self.assert_hclk_reset()
        self.release_hclk_reset()

    # CONFIGURATION VIEW

    @property
    def enabled(self):
        return bool(self.ctrl & reg.CTRL_ENABLE)

    @property
    def flat_mode(self):
        return bool(self.ctrl & reg.CTRL_MODE)

    @property
    def granule(self):
        return self.ctrl >> reg.CTRL_GRANULE_SHIFT & 0x3

    def cluster_sum(self, cluster):
        return sum(self.occupancy[8 * cluster:8 * cluster + 8])

    def request_ready(self):
        return self.enabled and self.init_done and not self.clk_in_reset

    def status(self):
        value = int(self.init_done)
        value |= int(self.walk is not None) << 1
        for cluster in range(CLUSTERS):
            value |= int(self.fallback[cluster]) << (4 + cluster)
            value |= int(self.dwell[cluster] is not None) << (16 + cluster)
        value |= self.cluster_triggers << 8
        value |= int(self.mode_trigger) << 12
        return value

    # TIME

    def advance(self, cycles=1):
        if cycles < 0:
            raise ValueError("time runs forward")
        if self.edge_errors is not None:
            raise RuntimeError("time cannot move inside one_edge")
        self.cycle += cycles

        if not self.init_done and not self.clk_in_reset:
            self.init_remaining -= cycles
            if self.init_remaining <= 0:
                self.finish_init()

        for cluster in range(CLUSTERS):
            if self.dwell[cluster] is None:
                continue
            self.dwell[cluster] -= cycles
            if self.dwell[cluster] <= 0:
                self.dwell[cluster] = None
                self.cluster_triggers |= 1 << cluster

    # OCCUPANCY AND FALLBACK

    def occupancy_cycle(self, accepted=(), credits=0):
        """One cycle of the counters: accepted decision slices and the crd_valid mask."""
        if self.clk_in_reset:
            return
        change = [0] * SLICES
        for slice_index in accepted:
            change[slice_index] += 1
        for slice_index in range(SLICES):
            change[slice_index] -= credits >> slice_index & 1
        for slice_index, delta in enumerate(change):
            if delta:
                self.occupancy[slice_index] = saturate(self.occupancy[slice_index] + delta, 255)
        self._update_fallback()

    def decision_accepted(self, *slices):
        self.occupancy_cycle(accepted=slices)

    def credit_return(self, mask):
        self.occupancy_cycle(credits=mask)

    def _update_fallback(self):
        for cluster in range(CLUSTERS):
            now = self.cluster_sum(cluster) > self.threshold[cluster]
            was = self.fallback[cluster]
            if was and not now:
                self.dwell[cluster] = DWELL_CYCLES
            elif now and not was:
                self.dwell[cluster] = None
            self.fallback[cluster] = now

    # SHADOW ACCESS

    def _read_set(self, bank, set_index, count=True):
        """Entry seen by an operation, with its error flags and forwarding."""
        source = self.forward_cycle[bank][set_index]
        if source is not None and self.cycle - source <= FORWARD_CYCLES:
            return self.forward_entry[bank][set_index], False, False, True

        data, status = hsiao.decode(self.words[bank][set_index])
        corrected = status == hsiao.CORRECTED
        uncorrectable = status == hsiao.UNCORRECTABLE
        if count and corrected:
            self.sec_count = min(COUNTER_MAX, self.sec_count + 1)
        if count and uncorrectable:
            self.ded_count = min(COUNTER_MAX, self.ded_count + 1)
        if count and (corrected or uncorrectable):
            self._log_error(uncorrectable, bank, set_index)
        return Entry.unpack(data), corrected, uncorrectable, False

    # ERROR LOG

    @contextmanager
    def one_edge(self):
        """Log the errors counted inside the block at one clk edge.

        Both ports' requests granted in one cycle go in one block. A write to
        ERR_LOG inside the block clears the log first, whatever the call order,
        and the block's errors are then applied to the cleared log.
        """
        if self.edge_errors is not None:
            raise RuntimeError("one_edge blocks do not nest")
        self.edge_errors = []
        try:
            yield
        finally:
            errors, self.edge_errors = self.edge_errors, None
            self._apply_errors(errors)

    def _log_error(self, double, bank, set_index):
        if self.edge_errors is None:
            self._apply_errors([(double, bank, set_index)])
        else:
            self.edge_errors.append((double, bank, set_index))

    def _apply_errors(self, errors):
        if self.err_log & reg.ERR_LOG_DOUBLE:
            return
        if self.err_log & reg.ERR_LOG_VALID:
            errors = [error for error in errors if error[0]]
        if not errors:
            return
        double, bank, set_index = min(errors, key=lambda error: (not error[0], error[1]))
        self.err_log = (
            reg.ERR_LOG_VALID
            | int(double) * reg.ERR_LOG_DOUBLE
            | bank << reg.ERR_LOG_BANK_SHIFT
            | set_index
        )

    def _write_set(self, bank, set_index, entry):
        self.words[bank][set_index] = hsiao.encode(entry.pack())

    def _leave_set(self, bank, set_index, entry, writes):
        """Make an operation's entry the forwarding source of its set."""
        self.forward_cycle[bank][set_index] = self.cycle
        self.forward_entry[bank][set_index] = entry
        if writes:
            self.write_slot[bank] = self.cycle + WRITE_SLOT_CYCLES

    def entry(self, bank, set_index):
        """Decoded entry of a set, without counting or side effects."""
        data, _ = hsiao.decode(self.words[bank][set_index])
        return Entry.unpack(data)

    def word(self, bank, set_index):
        return self.words[bank][set_index]

    # ROUTING

    def request(self, port, addr, core, opcode, accept=True):
        if port not in (0, 1):
            raise ValueError("port is 0 or 1")
        if not 0 <= addr <= ADDR_MASK or not 0 <= core < 32 or not 0 <= opcode < 16:
            raise ValueError("request field out of range")
        if not self.request_ready():
            raise PortNotReady(f"req{port}_ready is low")

        allocates = bool(self.alloc_mask >> opcode & 1)
        unique = allocates and bool(self.unique_mask >> opcode & 1)
        if allocates and len(self.recall_queue) >= RECALL_DEPTH:
            raise PortHeld("recall queue has no free entry")

        line = hashes.line_of(addr)
        requester = core >> 3
        global_slice = hashes.global_slice(line)
        bank = hashes.bank_of(line, self.banks)
        if self.write_slot[bank] == self.cycle:
            raise PortHeld(f"read slot of bank {bank} reserved for a write")

        # map lookup
        map_word = self.maps[port][hashes.map_index(addr, self.granule)]
        map_error = parity(map_word & 0x3FFF) != (map_word >> 14 & 1)
        if map_error:
            self.map_errors = min(COUNTER_MAX, self.map_errors + 1)
        usable = bool(map_word >> 13 & 1) and not map_error

        # slice selection
        diverted = False
        flat = self.flat_mode or not usable
        if flat:
            slice_index = global_slice
            chgrp = hashes.global_chgrp(line)
            home = slice_index >> 3
        else:
            home = map_word & 0x3
            chgrp = map_word >> 2 & 0x7
            if allocates and self.fallback[home]:
                diverted = True
                slice_index = global_slice
            else:
                enabled = self.cluster_slices >> (8 * home) & 0xFF
                picked = hashes.cluster_slice(line, home, map_word >> 5 & 0xFF, enabled)
                slice_index = global_slice if picked is None else picked

        update = allocates and (diverted or slice_index >> 3 != requester)
        request_fb = (0x4 | home) if diverted else 0

        # shadow lookup
        set_index = hashes.set_of(line)
        tag = hashes.tag_of(line)
        entry, corrected, uncorrectable, forwarded = self._read_set(bank, set_index)
        hit = not uncorrectable and entry.valid and entry.tag == tag

        # snoop vector
        snoop = entry.owners if hit else 0
        if uncorrectable or (not hit and entry.lost):
            snoop |= 0xF
        if diverted:
            snoop |= 1 << home
        for recall in self.recall_queue:
            if recall.line == line:
                snoop |= recall.owners

        # shadow update
        # A lookup leaves the entry as it saw it, and a word with a double error
        # as an invalid entry with LOST set.
        displaced = None
        written = False
        left = Entry(lost=1) if uncorrectable else entry
        if update:
            new_entry, displaced = self._merge(entry, hit, uncorrectable, tag, requester,
                                               unique, request_fb, diverted, set_index)
            if uncorrectable or new_entry.pack() != entry.pack():
                self._write_set(bank, set_index, new_entry)
                written = True
            left = new_entry
            if displaced is not None:
                self.recall_queue.append(displaced)
        self._leave_set(bank, set_index, left, update)

        decision = Decision(
            port=port, addr=addr, core=core, opcode=opcode,
            slice=slice_index, chgrp=chgrp, snoop=snoop, home=home,
            flat=flat, diverted=diverted, allocates=allocates, unique=unique,
            update=update, written=written, hit=hit, displaced=displaced,
            bank=bank, set_index=set_index, corrected=corrected,
            uncorrectable=uncorrectable, forwarded=forwarded, map_error=map_error,
        )
        if accept:
            self.decision_accepted(slice_index)
        return decision

    def _merge(self, entry, hit, uncorrectable, tag, requester, unique, request_fb,
               diverted, set_index):
        requester_bit = 1 << requester
        new_line = Entry(
            tag=tag,
            owners=requester_bit,
            state=STATE_UNIQUE if unique else STATE_SHARED,
            fb=request_fb,
            lost=entry.lost,
        )

        # The old word is unreadable, so the line it tracked cannot be recalled.
        if uncorrectable:
            return replace(new_line, lost=1), None

        if hit:
            owners = requester_bit if unique else entry.owners | requester_bit
            single = bin(owners).count("1") == 1
            merged = Entry(
                tag=tag,
                owners=owners,
                state=STATE_UNIQUE if unique and single else STATE_SHARED,
                fb=request_fb if diverted else entry.fb,
                lost=entry.lost,
            )
            return merged, None

        if entry.valid:
            old_line = hashes.line_from(entry.tag, set_index)
            return new_line, Recall(old_line, entry.owners, CAUSE_DISPLACEMENT)

        return new_line, None

    # RECALL QUEUE

    def recall_pop(self):
        """The mesh accepts the recall at the head of the queue (None when empty)."""
        if self.clk_in_reset or not self.recall_queue:
            return None
        return self.recall_queue.popleft()

    def recall_free(self):
        return RECALL_DEPTH - len(self.recall_queue)

    # WALKS

    def start_walk(self):
        """Start a walk on the pending triggers, when none is running."""
        if self.walk is not None or self.clk_in_reset:
            return self.walk
        if not self.mode_trigger and not self.cluster_triggers:
            return None
        self.walk = Walk(
            mode=self.mode_trigger,
            clusters=self.cluster_triggers,
            remaining={(bank, set_index) for bank in range(self.banks) for set_index in range(SETS)},
        )
        self.mode_trigger = False
        self.cluster_triggers = 0
        return self.walk

    def walk_step(self, bank, set_index):
        """One walker operation on a set, in its place among the requests."""
        walk = self.walk
        if walk is None:
            raise RuntimeError("no walk is running")
        if (bank, set_index) not in walk.remaining:
            raise ValueError(f"bank {bank} set {set_index} already walked")
        if len(self.recall_queue) >= RECALL_DEPTH:
            raise WalkerPaused("recall queue has no free entry")
        walk.remaining.discard((bank, set_index))

        # The edge at which a walker read is counted is not visible at the
        # ports, so its error is logged in call order, which is one of the
        # outcomes that the log rule leaves open. A read forwarded from a lookup
        # of a word with a double error sees an invalid entry, so that word
        # stays in place.
        entry, _, uncorrectable, _ = self._read_set(bank, set_index)
        recall = None
        left = entry
        if uncorrectable:
            left = Entry(lost=1)
            self._write_set(bank, set_index, left)
        elif walk.matches(entry):
            recall = Recall(hashes.line_from(entry.tag, set_index), entry.owners, walk.cause)
            self.recall_queue.append(recall)
            walk.recalls.append(recall)
            left = Entry(lost=entry.lost)
            self._write_set(bank, set_index, left)
        self._leave_set(bank, set_index, left, True)

        if not walk.remaining:
            self.walk = None
        return recall

    def run_walk(self):
        """Start a walk if needed and run it to its end.

        When the recall queue is full before a read, its head is popped as the
        mesh would accept it, and kept in the walk's delivered list.
        """
        walk = self.start_walk()
        if walk is None:
            return None
        for bank, set_index in sorted(walk.remaining, key=lambda key: (key[1], key[0])):
            if len(self.recall_queue) >= RECALL_DEPTH:
                walk.delivered.append(self.recall_queue.popleft())
            self.walk_step(bank, set_index)
        return walk

    # AHB-LITE

    def ahb(self, write, addr, wdata=0, size=2, trans=NONSEQ, sel=True):
        if self.hclk_in_reset:
            raise PortNotReady("hclk domain in reset")
        if not 0 <= addr < 0x1000 or not 0 <= wdata <= 0xFFFFFFFF:
            raise ValueError("haddr is 12 bits and hwdata 32 bits")
        if not sel or trans in (IDLE, BUSY):
            return AhbResponse(OKAY)
        if self.clk_in_reset:
            return AhbResponse(ERROR)
        if size != 2 or not self._decodes(addr):
            return AhbResponse(ERROR)
        # A diagnostic command for a bank that does not exist reaches no bank
        if write and addr == reg.DIAG_CMD and wdata in (reg.DIAG_READ, reg.DIAG_WRITE) and \
                self.diag_sel >> 8 & 0xF >= self.banks:
            return AhbResponse(ERROR)
        if write:
            self._register_write(addr, wdata)
            return AhbResponse(OKAY)
        return AhbResponse(OKAY, self._register_read(addr))

    def reg_write(self, addr, data, size=2, trans=NONSEQ):
        return self.ahb(True, addr, data, size=size, trans=trans)

    def reg_read(self, addr, size=2, trans=NONSEQ):
        return self.ahb(False, addr, size=size, trans=trans)

    def _decodes(self, addr):
        if addr & 0x3:
            return False
        if addr in reg.SINGLE.values():
            return True
        for base, count in reg.ARRAYS.values():
            if base <= addr < base + 4 * count:
                return True
        return False

    def _register_read(self, addr):
        if addr >= reg.MAP:
            return self.maps[0][(addr - reg.MAP) >> 2]
        if reg.OCCUPANCY <= addr < reg.OCCUPANCY + 4 * SLICES:
            return self.occupancy[(addr - reg.OCCUPANCY) >> 2]
        if reg.CLUSTER_SUM <= addr < reg.CLUSTER_SUM + 4 * CLUSTERS:
            return self.cluster_sum((addr - reg.CLUSTER_SUM) >> 2)
        if reg.THRESHOLD <= addr < reg.THRESHOLD + 4 * CLUSTERS:
            return self.threshold[(addr - reg.THRESHOLD) >> 2]
        readers = {
            reg.ID: lambda: 0x534E0100 | self.banks,
            reg.CTRL: lambda: self.ctrl,
            reg.STATUS: self.status,
            reg.ALLOC_MASK: lambda: self.alloc_mask,
            reg.UNIQUE_MASK: lambda: self.unique_mask,
            reg.CLUSTER_SLICES: lambda: self.cluster_slices,
            reg.SEC_COUNT: lambda: self.sec_count,
            reg.DED_COUNT: lambda: self.ded_count,
            reg.MAP_ERRORS: lambda: self.map_errors,
            reg.ERR_LOG: lambda: self.err_log,
            reg.DIAG_SEL: lambda: self.diag_sel,
            reg.DIAG_CMD: lambda: 0,
            reg.DIAG_WDATA0: lambda: self.diag_wdata[0],
            reg.DIAG_WDATA1: lambda: self.diag_wdata[1],
            reg.DIAG_FLIP0: lambda: self.diag_flip[0],
            reg.DIAG_FLIP1: lambda: self.diag_flip[1],
            reg.DIAG_RDATA0: lambda: self.diag_rdata[0],
            reg.DIAG_RDATA1: lambda: self.diag_rdata[1],
        }
        return readers[addr]()

    def _register_write(self, addr, data):
        if addr >= reg.MAP:
            self._map_store((addr - reg.MAP) >> 2, data)
        elif reg.THRESHOLD <= addr < reg.THRESHOLD + 4 * CLUSTERS:
            self.threshold[(addr - reg.THRESHOLD) >> 2] = data & 0x7FF
            self._update_fallback()
        elif addr == reg.CTRL:
            if (data ^ self.ctrl) & reg.CTRL_MODE:
                self.mode_trigger = True
            self.ctrl = data & 0x1F
        elif addr == reg.ALLOC_MASK:
            self.alloc_mask = data & 0xFFFF
        elif addr == reg.UNIQUE_MASK:
            self.unique_mask = data & 0xFFFF
        elif addr == reg.CLUSTER_SLICES:
            self.cluster_slices = data
        elif addr == reg.SEC_COUNT:
            self.sec_count = 0
        elif addr == reg.DED_COUNT:
            self.ded_count = 0
        elif addr == reg.MAP_ERRORS:
            self.map_errors = 0
        elif addr == reg.ERR_LOG:
            self.err_log = 0
        elif addr == reg.DIAG_SEL:
            self.diag_sel = data & 0xFFF
        elif addr == reg.DIAG_CMD:
            self._diag_command(data)
        elif addr == reg.DIAG_WDATA0:
            self.diag_wdata[0] = data
        elif addr == reg.DIAG_WDATA1:
            self.diag_wdata[1] = data & 0x1FFFFFF
        elif addr == reg.DIAG_FLIP0:
            self.diag_flip[0] = data
        elif addr == reg.DIAG_FLIP1:
            self.diag_flip[1] = data

    # AFFINITY MAP

    def _map_store(self, index, data):
        value = data & 0x3FFF
        bit = parity(value) ^ int(bool(self.ctrl & reg.CTRL_PARITY_FLIP))
        value |= bit << 14
        self.maps[0][index] = value
        self.maps[1][index] = value

    def map_write(self, index, value):
        return self.reg_write(reg.MAP + 4 * index, value)

    def map_read(self, index):
        return self.reg_read(reg.MAP + 4 * index)

    # DIAGNOSTIC WINDOW

    def _diag_command(self, command):
        bank = self.diag_sel >> 8 & 0xF
        set_index = self.diag_sel & 0xFF
        if bank >= self.banks or command not in (reg.DIAG_READ, reg.DIAG_WRITE):
            return

        # The command waits until its bank has had no grant for three cycles,
        # so no later operation forwards from one before it, and an injected
        # error is seen by the next lookup.
        self.forward_cycle[bank] = [None] * SETS
        self.write_slot[bank] = None
        if command == reg.DIAG_READ:
            word = self.words[bank][set_index]
            self.diag_rdata = [word & 0xFFFFFFFF, word >> 32]
        else:
            data = self.diag_wdata[1] << 32 | self.diag_wdata[0]
            flip = self.diag_flip[1] << 32 | self.diag_flip[0]
            self.words[bank][set_index] = hsiao.encode(data) ^ flip

    def diag_write(self, bank, set_index, data, flip=0):
        """Program the window and write one word. Returns the last AHB response."""
        steps = [
            (reg.DIAG_SEL, bank << 8 | set_index),
            (reg.DIAG_WDATA0, data & 0xFFFFFFFF),
            (reg.DIAG_WDATA1, data >> 32 & 0x1FFFFFF),
            (reg.DIAG_FLIP0, flip & 0xFFFFFFFF),
            (reg.DIAG_FLIP1, flip >> 32 & 0xFFFFFFFF),
            (reg.DIAG_CMD, reg.DIAG_WRITE),
        ]
        for addr, value in steps:
            response = self.reg_write(addr, value)
            if not response.okay:
                return response
        return response

    def diag_read(self, bank, set_index):
        """Read one raw codeword through the window. Returns (response, word)."""
        for addr, value in ((reg.DIAG_SEL, bank << 8 | set_index), (reg.DIAG_CMD, reg.DIAG_READ)):
            response = self.reg_write(addr, value)
            if not response.okay:
                return response, None
        low = self.reg_read(reg.DIAG_RDATA0)
        high = self.reg_read(reg.DIAG_RDATA1)
        return high, high.rdata << 32 | low.rdata
