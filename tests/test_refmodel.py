import itertools
from pathlib import Path

import pytest

from refmodel import hashes, hsiao
from refmodel import registers as reg
from refmodel.scenario import run_file
from refmodel.snc_model import (
    CAUSE_DISPLACEMENT,
    CAUSE_FALLBACK,
    CAUSE_MODE,
    ERROR,
    DWELL_CYCLES,
    IDLE,
    BUSY,
    OKAY,
    STATE_SHARED,
    STATE_UNIQUE,
    Entry,
    PortHeld,
    PortNotReady,
    Recall,
    SncModel,
    WalkerPaused,
)

CASES = Path(__file__).parent / "cases"

RD_SHARED = 0
RD_UNIQUE = 2
WRITE_BACK = 8

# Line 0x2A5 worked by hand: slice 16, chgrp 2, bank 7 of 8, set 0xA5, tag 2
LINE = 0x2A5
ADDR = LINE << 6


def map_entry(home, chgrp, slices, valid=1):
    return home | chgrp << 2 | slices << 5 | valid << 13


def enabled_model(banks=8, ctrl=reg.CTRL_ENABLE):
    model = SncModel(banks=banks)
    assert model.reg_write(reg.CTRL, ctrl).okay
    return model


def same_set_lines(line, banks=8, count=1):
    bank = hashes.bank_of(line, banks)
    found = []
    tag = 1
    while len(found) < count:
        candidate = hashes.line_from(tag, line & 0xFF)
        if candidate != line and hashes.bank_of(candidate, banks) == bank:
            found.append(candidate)
        tag += 1
    return found


def enter_fallback(model, cluster):
    assert model.reg_write(reg.THRESHOLD + 4 * cluster, model.cluster_sum(cluster)).okay
    model.decision_accepted(8 * cluster)
    assert model.fallback[cluster]


def leave_fallback(model, cluster):
    model.credit_return(1 << (8 * cluster))
    assert not model.fallback[cluster]


# HASHES

def test_fold_examples():
    assert hashes.fold(1 | 1 << 10, 5) == 0
    assert hashes.fold(0x3F | 0x3F << 6, 6) == 0
    all_ones = (1 << 46) - 1
    assert hashes.fold(all_ones, 6) == 0x30
    assert hashes.fold(all_ones, 5) == 0x1E
    assert hashes.fold(all_ones, 3) == 0x6


def test_address_hashes_on_worked_line():
    assert hashes.line_of(ADDR | 0x3F) == LINE
    assert hashes.global_slice(LINE) == 16
    assert hashes.global_chgrp(LINE) == 2
    assert hashes.bank_of(LINE, 8) == 7
    assert hashes.bank_of(LINE, 10) == 7
    assert hashes.bank_of(LINE, 6) == 5
    assert hashes.set_of(LINE) == 0xA5
    assert hashes.tag_of(LINE) == 2


def test_map_index_per_granule():
    addr = 0x5A << 30 | 0x3 << 38
    assert hashes.map_index(addr, 0) == 0x5A
    assert hashes.map_index(addr, 1) == 0xD6
    assert hashes.map_index(1 << 43 | 1 << 36, 3) == 0x81


def test_cluster_hash_start_and_wrap():
    # fold_3 of the line is 2, so the search starts at bit 2
    assert hashes.cluster_slice(LINE, 1, 0x81, 0xFF) == 15
    assert hashes.cluster_slice(LINE, 1, 0x06, 0xFF) == 10
    assert hashes.cluster_slice(LINE, 1, 0x02, 0xFF) == 9
    assert hashes.cluster_slice(LINE, 1, 0x01, 0xF0) == 12
    assert hashes.cluster_slice(LINE, 1, 0x00, 0x0C) == 10
    assert hashes.cluster_slice(LINE, 1, 0xFF, 0x00) is None


# HSIAO CODE

def test_hsiao_columns():
    columns = hsiao.COLUMNS
    assert len(columns) == 57
    assert columns[:5] == (0x07, 0x0B, 0x0D, 0x0E, 0x13)
    assert columns[34] == 0x70
    assert columns[35] == 0x1F
    assert columns[55] == 0x7C
    assert columns[56] == 0x7F
    assert len(set(columns)) == 57
    assert list(columns[:35]) == sorted(columns[:35])
    assert list(columns[35:56]) == sorted(columns[35:56])
    assert all(bin(c).count("1") == 3 for c in columns[:35])
    assert all(bin(c).count("1") == 5 for c in columns[35:56])


def test_hsiao_check_bits_follow_columns():
    assert hsiao.encode(0) == 0
    assert hsiao.encode(1) == 0x07 << 57 | 1
    assert hsiao.encode(1 << 56) == 0x7F << 57 | 1 << 56
    for bit, column in enumerate(hsiao.COLUMNS):
        assert hsiao.encode(1 << bit) >> 57 == column
    assert hsiao.encode(0b11) >> 57 == 0x07 ^ 0x0B

    # tag 2, owners 0b0001, shared: columns 0x0B, 0x3B and 0x57 give 0x67
    assert hsiao.encode(0x440_0000_0002) == 0xCE00_0440_0000_0002


SAMPLE_DATA = (0, 0x1_5A5A_5A5A_5A5A_5A5A & hsiao.DATA_MASK, hsiao.DATA_MASK, 0x0123_4567_89AB_CDEF & hsiao.DATA_MASK)


@pytest.mark.parametrize("data", SAMPLE_DATA)
def test_hsiao_corrects_every_single_flip(data):
    word = hsiao.encode(data)
    assert hsiao.decode(word) == (data, hsiao.CLEAN)
    for bit in range(64):
        assert hsiao.decode(word ^ 1 << bit) == (data, hsiao.CORRECTED), bit


@pytest.mark.parametrize("data", SAMPLE_DATA)
def test_hsiao_detects_every_double_flip(data):
    word = hsiao.encode(data)
    for first, second in itertools.combinations(range(64), 2):
        _, status = hsiao.decode(word ^ 1 << first ^ 1 << second)
        assert status == hsiao.UNCORRECTABLE, (first, second)


def test_entry_layout():
    entry = Entry(tag=(1 << 38) - 1, owners=0b1010, state=STATE_UNIQUE, fb=0b101, lost=1)
    data = entry.pack()
    assert data & ((1 << 38) - 1) == (1 << 38) - 1
    assert data >> 38 & 0xF == 0b1010
    assert data >> 42 & 0x3 == 2
    assert data >> 44 & 0x7 == 0b101
    assert data >> 47 & 0x1 == 1
    assert data >> 48 == 0
    assert Entry.unpack(data) == entry


# ROUTING

def test_flat_routing():
    model = enabled_model(ctrl=reg.CTRL_ENABLE | reg.CTRL_MODE)
    model.map_write(0, map_entry(home=1, chgrp=5, slices=0x81))
    decision = model.request(0, ADDR, core=0, opcode=RD_SHARED)
    assert (decision.slice, decision.chgrp, decision.home) == (16, 2, 2)
    assert decision.flat and decision.update and not decision.diverted


def test_snc_routing_uses_map_entry():
    model = enabled_model()
    model.map_write(0, map_entry(home=1, chgrp=5, slices=0x81))
    decision = model.request(1, ADDR, core=3, opcode=RD_SHARED)
    assert (decision.slice, decision.chgrp, decision.home) == (15, 5, 1)
    assert decision.update and decision.snoop == 0
    assert (decision.bank, decision.set_index) == (7, 0xA5)


def test_snc_routing_respects_cluster_slices():
    model = enabled_model()
    model.map_write(0, map_entry(home=1, chgrp=5, slices=0x01))
    model.reg_write(reg.CLUSTER_SLICES, 0xFFFFF0FF)
    assert model.request(0, ADDR, core=0, opcode=WRITE_BACK).slice == 12

    model.reg_write(reg.CLUSTER_SLICES, 0xFFFF00FF)
    decision = model.request(0, ADDR, core=0, opcode=WRITE_BACK)
    assert (decision.slice, decision.chgrp) == (16, 5)


def test_unusable_entry_routes_flat():
    model = enabled_model()
    model.map_write(0, map_entry(home=1, chgrp=5, slices=0x81, valid=0))
    decision = model.request(0, ADDR, core=0, opcode=RD_SHARED)
    assert (decision.slice, decision.chgrp, decision.flat) == (16, 2, True)
    assert model.reg_read(reg.MAP_ERRORS).rdata == 0


def test_map_parity_and_errors():
    model = enabled_model()
    value = map_entry(home=1, chgrp=4, slices=0x81)
    model.map_write(0, value | 0xFFFFC000)
    assert model.map_read(0).rdata == value | 1 << 14

    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_PARITY_FLIP)
    model.map_write(0, map_entry(home=1, chgrp=5, slices=0x81))
    assert model.map_read(0).rdata == map_entry(home=1, chgrp=5, slices=0x81) | 1 << 14
    for count in (1, 2):
        decision = model.request(0, ADDR, core=0, opcode=WRITE_BACK)
        assert decision.map_error and decision.flat and decision.slice == 16
        assert model.reg_read(reg.MAP_ERRORS).rdata == count

    model.reg_write(reg.MAP_ERRORS, 0x1234)
    assert model.reg_read(reg.MAP_ERRORS).rdata == 0


def test_update_rule():
    model = enabled_model()
    model.map_write(0, map_entry(home=1, chgrp=5, slices=0x81))
    assert not model.request(0, ADDR, core=8, opcode=RD_SHARED).update
    assert not model.request(0, ADDR, core=0, opcode=WRITE_BACK).update
    assert model.request(0, ADDR, core=0, opcode=RD_SHARED).update

    model.reg_write(reg.ALLOC_MASK, 0)
    assert not model.request(0, ADDR, core=0, opcode=RD_SHARED).update


def test_granule_selects_region():
    model = enabled_model(ctrl=reg.CTRL_ENABLE | 1 << reg.CTRL_GRANULE_SHIFT)
    model.map_write(0xD6, map_entry(home=3, chgrp=1, slices=0x10))
    addr = 0x5A << 30 | 0x3 << 38 | ADDR
    decision = model.request(0, addr, core=0, opcode=WRITE_BACK)
    assert (decision.home, decision.chgrp, decision.slice >> 3) == (3, 1, 3)


# MERGE TABLE

@pytest.fixture
def region_one():
    model = enabled_model()
    model.map_write(0, map_entry(home=1, chgrp=5, slices=0xFF))
    return model


def test_merge_invalid_row(region_one):
    decision = region_one.request(0, ADDR, core=0, opcode=RD_SHARED)
    assert decision.written and decision.displaced is None and not decision.hit
    assert region_one.entry(7, 0xA5) == Entry(tag=2, owners=0b0001, state=STATE_SHARED)


def test_merge_hit_rows(region_one):
    model = region_one
    model.request(0, ADDR, core=0, opcode=RD_SHARED)

    decision = model.request(1, ADDR, core=16, opcode=RD_SHARED)
    assert decision.hit and decision.snoop == 0b0001
    assert model.entry(7, 0xA5) == Entry(tag=2, owners=0b0101, state=STATE_SHARED)

    decision = model.request(0, ADDR, core=24, opcode=RD_UNIQUE)
    assert decision.snoop == 0b0101
    assert model.entry(7, 0xA5) == Entry(tag=2, owners=0b1000, state=STATE_UNIQUE)

    decision = model.request(0, ADDR, core=24, opcode=RD_SHARED)
    assert decision.written
    assert model.entry(7, 0xA5) == Entry(tag=2, owners=0b1000, state=STATE_SHARED)

    decision = model.request(0, ADDR, core=25, opcode=RD_SHARED)
    assert decision.update and not decision.written


def test_merge_displacement_row_and_queued_recall(region_one):
    model = region_one
    other = same_set_lines(LINE)[0]
    model.request(0, ADDR, core=0, opcode=RD_SHARED)
    model.request(0, ADDR, core=16, opcode=RD_SHARED)

    decision = model.request(1, other << 6, core=24, opcode=RD_UNIQUE)
    assert decision.displaced == Recall(LINE, 0b0101, CAUSE_DISPLACEMENT)
    assert decision.displaced.addr == ADDR
    assert decision.snoop == 0
    assert model.entry(7, 0xA5) == Entry(tag=other >> 8, owners=0b1000, state=STATE_UNIQUE)

    # the old line now misses but its queued recall still names its owners
    decision = model.request(0, ADDR, core=8, opcode=WRITE_BACK)
    assert not decision.hit and decision.snoop == 0b0101
    assert model.recall_pop() == Recall(LINE, 0b0101, CAUSE_DISPLACEMENT)
    assert model.request(0, ADDR, core=8, opcode=WRITE_BACK).snoop == 0
    assert model.recall_pop() is None


def test_allocating_request_held_on_full_recall_queue(region_one):
    model = region_one
    lines = [LINE] + same_set_lines(LINE, count=17)
    for line in lines[:17]:
        model.request(0, line << 6, core=0, opcode=RD_SHARED)
    assert model.recall_free() == 0
    with pytest.raises(PortHeld):
        model.request(0, lines[17] << 6, core=0, opcode=RD_SHARED)
    model.request(0, lines[17] << 6, core=0, opcode=WRITE_BACK)
    model.recall_pop()
    assert model.request(0, lines[17] << 6, core=0, opcode=RD_SHARED).displaced is not None


# FALLBACK

def test_fallback_diversion_sets_home_bit(region_one):
    model = region_one
    enter_fallback(model, 1)
    assert model.reg_read(reg.STATUS).rdata >> 4 & 0xF == 0b0010

    decision = model.request(0, ADDR, core=0, opcode=RD_SHARED)
    assert decision.diverted and decision.slice == 16 and decision.chgrp == 5
    assert decision.snoop == 0b0010
    assert model.entry(7, 0xA5).fb == 0b101

    decision = model.request(0, ADDR, core=0, opcode=WRITE_BACK)
    assert not decision.diverted and decision.slice >> 3 == 1
    assert decision.snoop == 0b0001


def test_diverted_allocation_in_own_cluster_is_tracked_and_recalled(region_one):
    model = region_one
    enter_fallback(model, 1)
    decision = model.request(0, ADDR, core=17, opcode=RD_SHARED)
    assert decision.diverted and decision.slice == 16 and decision.update
    assert decision.snoop == 0b0010
    assert model.entry(7, 0xA5) == Entry(tag=2, owners=0b0100, state=STATE_SHARED, fb=0b101)

    leave_fallback(model, 1)
    assert model.reg_read(reg.STATUS).rdata >> 16 & 0xF == 0b0010
    model.advance(DWELL_CYCLES - 1)
    assert model.cluster_triggers == 0
    model.advance(1)
    assert model.cluster_triggers == 0b0010

    walk = model.run_walk()
    assert walk.recalls == [Recall(LINE, 0b0100, CAUSE_FALLBACK)]
    assert not model.entry(7, 0xA5).valid


def test_reentering_fallback_cancels_dwell(region_one):
    model = region_one
    enter_fallback(model, 2)
    leave_fallback(model, 2)
    model.advance(300)
    model.decision_accepted(16)
    model.advance(600)
    assert model.cluster_triggers == 0
    leave_fallback(model, 2)
    model.advance(DWELL_CYCLES)
    assert model.cluster_triggers == 0b0100


def test_occupancy_saturates_and_nets_out():
    model = enabled_model()
    model.credit_return(0xFFFFFFFF)
    assert model.occupancy == [0] * 32
    model.occupancy_cycle(accepted=(3, 3))
    assert model.reg_read(reg.OCCUPANCY + 12).rdata == 2
    model.occupancy_cycle(accepted=(3,), credits=1 << 3)
    assert model.occupancy[3] == 2
    for _ in range(300):
        model.decision_accepted(9)
    assert model.occupancy[9] == 255
    assert model.reg_read(reg.CLUSTER_SUM + 4).rdata == 255
    assert model.reg_read(reg.CLUSTER_SUM).rdata == 2


def test_merge_during_fallback_takes_request_tag(region_one):
    model = region_one
    model.request(0, ADDR, core=0, opcode=RD_SHARED)
    assert model.entry(7, 0xA5).fb == 0

    enter_fallback(model, 1)
    decision = model.request(0, ADDR, core=16, opcode=RD_SHARED)
    assert decision.diverted and decision.hit
    assert model.entry(7, 0xA5) == Entry(tag=2, owners=0b0101, state=STATE_SHARED, fb=0b101)

    leave_fallback(model, 1)
    model.request(0, ADDR, core=24, opcode=RD_SHARED)
    assert model.entry(7, 0xA5) == Entry(tag=2, owners=0b1101, state=STATE_SHARED, fb=0b101)


# WALKS

def seed_walk_entries(model):
    """Entries in bank 0 set s: FB cluster 0, 2, 1, none, and an invalid one."""
    entries = {
        1: Entry(tag=0x11, owners=0b0010, state=STATE_SHARED, fb=0b100, lost=1),
        2: Entry(tag=0x22, owners=0b1000, state=STATE_UNIQUE, fb=0b110),
        3: Entry(tag=0x33, owners=0b0001, state=STATE_SHARED, fb=0b101),
        4: Entry(tag=0x44, owners=0b0100, state=STATE_SHARED),
        5: Entry(tag=0x55, owners=0b0100, fb=0b100),
    }
    for set_index, entry in entries.items():
        assert model.diag_write(0, set_index, entry.pack()).okay
    return entries


def set_cluster_trigger(model, cluster):
    enter_fallback(model, cluster)
    leave_fallback(model, cluster)
    model.advance(DWELL_CYCLES)


def test_cluster_walk_matches_fallback_tags():
    model = enabled_model()
    seed_walk_entries(model)
    set_cluster_trigger(model, 0)
    set_cluster_trigger(model, 2)
    assert model.reg_read(reg.STATUS).rdata >> 8 & 0x1F == 0b00101

    walk = model.run_walk()
    assert sorted(walk.recalls, key=lambda r: r.line) == [
        Recall(0x11 << 8 | 1, 0b0010, CAUSE_FALLBACK),
        Recall(0x22 << 8 | 2, 0b1000, CAUSE_FALLBACK),
    ]
    assert model.entry(0, 1) == Entry(lost=1)
    assert model.entry(0, 2) == Entry()
    assert model.entry(0, 3).valid and model.entry(0, 4).valid
    assert model.reg_read(reg.STATUS).rdata & 0x1F02 == 0


def test_mode_walk_recalls_every_valid_entry():
    model = enabled_model()
    seed_walk_entries(model)
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)
    assert model.reg_read(reg.STATUS).rdata >> 12 & 1
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)

    walk = model.run_walk()
    assert {recall.line & 0xFF for recall in walk.recalls} == {1, 2, 3, 4}
    assert all(recall.cause == CAUSE_MODE for recall in walk.recalls)
    assert model.run_walk() is None


def test_triggers_during_walk_wait_for_union():
    model = enabled_model()
    seed_walk_entries(model)
    set_cluster_trigger(model, 1)
    walk = model.start_walk()
    assert (walk.mode, walk.clusters) == (False, 0b0010)
    model.walk_step(0, 0)
    assert model.reg_read(reg.STATUS).rdata & 0x2

    set_cluster_trigger(model, 0)
    set_cluster_trigger(model, 2)
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)
    first = model.run_walk()
    assert first is walk
    assert [recall.line & 0xFF for recall in first.recalls] == [3]

    second = model.run_walk()
    assert (second.mode, second.clusters) == (True, 0b0101)
    assert {recall.line & 0xFF for recall in second.recalls} == {1, 2, 4}
    assert all(recall.cause == CAUSE_MODE for recall in second.recalls)


def test_request_after_walker_read_sees_invalidated_entry_and_recall(region_one):
    model = region_one
    model.request(0, ADDR, core=0, opcode=RD_SHARED)
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)
    model.start_walk()
    model.walk_step(7, 0xA5)
    decision = model.request(0, ADDR, core=8, opcode=WRITE_BACK)
    assert not decision.hit and decision.snoop == 0b0001


def test_walker_pauses_on_full_queue():
    model = enabled_model()
    for set_index in range(20):
        model.diag_write(1, set_index, Entry(tag=7, owners=1, state=STATE_SHARED).pack())
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)
    model.start_walk()
    for set_index in range(16):
        model.walk_step(1, set_index)
    with pytest.raises(WalkerPaused):
        model.walk_step(1, 16)
    walk = model.run_walk()
    delivered = len(walk.delivered)
    assert len(walk.recalls) == 20 and delivered >= 4
    assert walk.delivered == walk.recalls[:delivered]
    assert list(model.recall_queue) == walk.recalls[delivered:]


# ERRORS AND LOST

def test_double_error_sets_lost_until_diagnostic_write(region_one):
    model = region_one
    other, third = same_set_lines(LINE, count=2)
    original = Entry(tag=2, owners=0b0001, state=STATE_SHARED)
    model.diag_write(7, 0xA5, original.pack(), flip=0b11)

    decision = model.request(0, ADDR, core=8, opcode=WRITE_BACK)
    assert decision.uncorrectable and decision.snoop == 0xF and not decision.written
    assert model.reg_read(reg.DED_COUNT).rdata == 1

    model.advance(4)
    decision = model.request(0, other << 6, core=16, opcode=RD_SHARED)
    assert decision.snoop == 0xF and decision.written and decision.displaced is None
    assert model.reg_read(reg.DED_COUNT).rdata == 2
    assert model.entry(7, 0xA5) == Entry(tag=other >> 8, owners=0b0100, state=STATE_SHARED, lost=1)
    assert model.recall_free() == 16

    model.advance(10)
    assert model.request(0, third << 6, core=8, opcode=WRITE_BACK).snoop == 0xF
    assert model.request(0, ADDR, core=8, opcode=WRITE_BACK).snoop == 0xF
    assert model.request(0, other << 6, core=8, opcode=WRITE_BACK).snoop == 0b0100

    decision = model.request(0, third << 6, core=0, opcode=RD_SHARED)
    assert decision.snoop == 0xF and decision.displaced.owners == 0b0100
    assert model.entry(7, 0xA5).lost == 1
    assert model.reg_read(reg.DED_COUNT).rdata == 2

    model.diag_write(7, 0xA5, 0)
    assert model.request(0, ADDR, core=8, opcode=WRITE_BACK).snoop == 0
    model.reg_write(reg.DED_COUNT, 0)
    assert model.reg_read(reg.DED_COUNT).rdata == 0


def test_single_error_counting_and_raw_word(region_one):
    model = region_one
    entry = Entry(tag=2, owners=0b1000, state=STATE_SHARED)
    clean = hsiao.encode(entry.pack())
    model.diag_write(7, 0xA5, entry.pack(), flip=1 << 40)

    for count in (1, 2):
        decision = model.request(0, ADDR, core=8, opcode=WRITE_BACK)
        assert decision.corrected and decision.hit and decision.snoop == 0b1000
        assert model.reg_read(reg.SEC_COUNT).rdata == count
        model.advance(4)

    # an update that leaves the entry as it was keeps the SRAM disabled
    decision = model.request(0, ADDR, core=24, opcode=RD_SHARED)
    assert decision.update and not decision.written
    assert model.reg_read(reg.SEC_COUNT).rdata == 3
    decision = model.request(0, ADDR, core=8, opcode=WRITE_BACK)
    assert decision.forwarded and not decision.corrected
    assert model.diag_read(7, 0xA5)[1] == clean ^ 1 << 40

    model.advance(4)
    assert model.request(0, ADDR, core=8, opcode=WRITE_BACK).corrected
    assert model.reg_read(reg.SEC_COUNT).rdata == 4

    # this update reads the word again, then scrubs it
    model.advance(4)
    assert model.request(0, ADDR, core=0, opcode=RD_SHARED).written
    assert model.reg_read(reg.SEC_COUNT).rdata == 5
    assert model.diag_read(7, 0xA5)[1] == hsiao.encode(Entry(tag=2, owners=0b1001, state=STATE_SHARED).pack())
    model.advance(4)
    assert not model.request(0, ADDR, core=8, opcode=WRITE_BACK).corrected
    assert model.reg_read(reg.SEC_COUNT).rdata == 5


def test_walker_writes_double_error_word_invalid_and_lost():
    model = enabled_model()
    model.diag_write(2, 9, Entry(tag=5, owners=1, state=STATE_SHARED).pack(), flip=1 << 3 | 1 << 60)
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)
    walk = model.run_walk()
    assert walk.recalls == []
    assert model.word(2, 9) == hsiao.encode(Entry(lost=1).pack())
    assert model.reg_read(reg.DED_COUNT).rdata == 1


def test_diagnostic_window_registers():
    model = enabled_model()
    data = Entry(tag=0x3_0000_0001, owners=0b0110, state=STATE_SHARED).pack()
    model.diag_write(3, 0x42, data, flip=1 << 63)
    assert model.reg_read(reg.DIAG_SEL).rdata == 0x342
    assert model.reg_read(reg.DIAG_WDATA1).rdata == data >> 32
    assert model.reg_read(reg.DIAG_FLIP1).rdata == 0x80000000

    response, word = model.diag_read(3, 0x42)
    assert response.okay and word == hsiao.encode(data) ^ 1 << 63
    assert model.reg_read(reg.DIAG_RDATA0).rdata == word & 0xFFFFFFFF
    assert model.reg_read(reg.SEC_COUNT).rdata == 0

    model.reg_write(reg.DIAG_WDATA1, 0xFFFFFFFF)
    assert model.reg_read(reg.DIAG_WDATA1).rdata == 0x1FFFFFF
    model.reg_write(reg.DIAG_SEL, 0xC << 8 | 0x42)
    model.reg_write(reg.DIAG_CMD, 2)
    assert model.word(3, 0x42) == word


# FORWARDING

def tracked_with_error(model, bank, set_index, flip, owners=0b0010):
    """Store a valid shared entry with the given flipped bits and return its line."""
    line = line_in(bank, set_index)
    entry = Entry(tag=line >> 8, owners=owners, state=STATE_SHARED)
    assert model.diag_write(bank, set_index, entry.pack(), flip=flip).okay
    return line


@pytest.mark.parametrize("ports", [(0, 0), (0, 1), (1, 0)], ids=["port0_port0", "port0_port1", "port1_port0"])
@pytest.mark.parametrize("distance, forwards", [(1, True), (2, True), (3, False), (4, False)])
def test_lookup_after_lookup_by_read_distance(ports, distance, forwards):
    model = enabled_model()
    line = tracked_with_error(model, 3, 0x21, flip=1 << 20)
    assert look_up(model, line << 6, port=ports[0]).corrected
    model.advance(distance)
    decision = look_up(model, line << 6, port=ports[1])
    assert decision.forwarded == forwards and decision.corrected != forwards
    assert decision.hit and decision.snoop == 0b0010
    assert model.reg_read(reg.SEC_COUNT).rdata == (1 if forwards else 2)
    assert read_log(model) == logged(3, 0x21)


def test_lookup_forwards_from_lookup_of_double_error():
    model = enabled_model()
    line = tracked_with_error(model, 5, 0x33, flip=1 << 2 | 1 << 61)
    assert look_up(model, line << 6).uncorrectable
    model.advance(2)
    decision = look_up(model, line << 6, port=1)
    assert decision.forwarded and not decision.uncorrectable and decision.snoop == 0xF
    assert model.reg_read(reg.DED_COUNT).rdata == 1

    # an update forwarded from that lookup writes its line with LOST set
    model.advance(1)
    decision = model.request(0, line << 6, core=0, opcode=RD_SHARED)
    assert decision.forwarded and decision.written and decision.snoop == 0xF
    assert model.entry(5, 0x33) == Entry(tag=line >> 8, owners=0b0001, state=STATE_SHARED, lost=1)
    assert model.reg_read(reg.DED_COUNT).rdata == 1


@pytest.mark.parametrize("source", ["update", "walker"])
def test_no_read_of_a_bank_in_its_write_slot(source):
    model = enabled_model()
    line = line_in(2, 0x40)
    other = line_in(2, 0x41)
    if source == "update":
        assert model.request(0, line << 6, core=0, opcode=RD_SHARED).written
    else:
        model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)
        model.start_walk()
        model.walk_step(2, 0x40)
    model.advance(3)
    with pytest.raises(PortHeld):
        look_up(model, other << 6, port=1)
    model.advance(1)
    assert not look_up(model, line << 6, port=1).forwarded


@pytest.mark.parametrize("distance, forwards", [(1, True), (2, True), (3, False)])
def test_walker_read_after_lookup_by_read_distance(distance, forwards):
    model = enabled_model()
    line = tracked_with_error(model, 6, 0x05, flip=1 << 9)
    look_up(model, line << 6, port=1)
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)
    model.start_walk()
    model.advance(distance)
    recall = model.walk_step(6, 0x05)
    assert recall == Recall(line, 0b0010, CAUSE_MODE)
    assert model.reg_read(reg.SEC_COUNT).rdata == (1 if forwards else 2)
    assert model.word(6, 0x05) == hsiao.encode(Entry().pack())


def test_walker_read_forwarded_from_lookup_of_double_error_leaves_word():
    model = enabled_model()
    line = tracked_with_error(model, 1, 0x70, flip=1 << 4 | 1 << 5)
    stored = model.word(1, 0x70)
    assert look_up(model, line << 6).uncorrectable
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)
    model.start_walk()
    model.advance(1)
    assert model.walk_step(1, 0x70) is None
    assert model.word(1, 0x70) == stored
    assert model.reg_read(reg.DED_COUNT).rdata == 1

    # the word still holds its error, so a later lookup counts it again
    model.advance(4)
    decision = look_up(model, line << 6)
    assert decision.uncorrectable and decision.snoop == 0xF
    assert model.reg_read(reg.DED_COUNT).rdata == 2


def test_lookup_after_walker_read_forwards():
    model = enabled_model()
    line = tracked_with_error(model, 4, 0x12, flip=1 << 50)
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)
    model.start_walk()
    model.walk_step(4, 0x12)
    model.advance(2)
    decision = look_up(model, line << 6, port=1)
    assert decision.forwarded and not decision.hit and decision.snoop == 0b0010
    assert model.reg_read(reg.SEC_COUNT).rdata == 1


@pytest.mark.parametrize("command", ["read", "write"])
def test_diagnostic_command_ends_forwarding_in_its_bank(command):
    model = enabled_model()
    line = tracked_with_error(model, 0, 0x90, flip=1 << 33)
    look_up(model, line << 6)
    if command == "read":
        model.diag_read(0, 0x91)
    else:
        model.diag_write(0, 0x91, 0)
    decision = look_up(model, line << 6)
    assert decision.corrected and not decision.forwarded
    assert model.reg_read(reg.SEC_COUNT).rdata == 2


# REGISTERS AND AHB-LITE

RESET_VALUES = {
    reg.ID: 0x534E0108,
    reg.CTRL: 0,
    reg.STATUS: 0,
    reg.ALLOC_MASK: 0x001F,
    reg.UNIQUE_MASK: 0x001C,
    reg.CLUSTER_SLICES: 0xFFFFFFFF,
    reg.THRESHOLD + 0: 0x7FF,
    reg.THRESHOLD + 4: 0x7FF,
    reg.THRESHOLD + 8: 0x7FF,
    reg.THRESHOLD + 12: 0x7FF,
    reg.SEC_COUNT: 0,
    reg.DED_COUNT: 0,
    reg.MAP_ERRORS: 0,
    reg.ERR_LOG: 0,
    reg.DIAG_SEL: 0,
    reg.DIAG_WDATA0: 0,
    reg.DIAG_WDATA1: 0,
    reg.DIAG_FLIP0: 0,
    reg.DIAG_FLIP1: 0,
    reg.DIAG_RDATA0: 0,
    reg.DIAG_RDATA1: 0,
    reg.OCCUPANCY: 0,
    reg.OCCUPANCY + 124: 0,
    reg.CLUSTER_SUM + 12: 0,
}


def test_register_reset_values():
    model = SncModel()
    model.reset_clk()
    for addr, value in RESET_VALUES.items():
        assert model.reg_read(addr) == (OKAY, value), hex(addr)
    model.advance(260)
    assert model.reg_read(reg.STATUS).rdata == 1
    assert SncModel(banks=10).reg_read(reg.ID).rdata == 0x534E010A


@pytest.mark.parametrize("addr", [0x018, 0x01C, 0x060, 0x0FC, 0x190, 0x3FC, 0x800, 0xFFC, 0x006, 0x401])
def test_unlisted_address_gets_error(addr):
    model = SncModel()
    assert model.reg_read(addr).resp == ERROR
    assert model.reg_write(addr, 1).resp == ERROR


@pytest.mark.parametrize("size", [0, 1, 3, 4])
def test_wrong_hsize_gets_error_and_no_effect(size):
    model = SncModel()
    assert model.reg_write(reg.CTRL, 1, size=size).resp == ERROR
    assert model.reg_read(reg.ID, size=size).resp == ERROR
    assert model.ctrl == 0


def test_idle_busy_and_read_only():
    model = SncModel()
    for trans in (IDLE, BUSY):
        assert model.reg_write(reg.CTRL, 1, trans=trans).resp == OKAY
        assert model.reg_read(0x018, size=0, trans=trans).resp == OKAY
    assert model.ahb(True, 0x018, 1, size=0, sel=False).resp == OKAY
    assert model.ctrl == 0

    for addr in (reg.ID, reg.STATUS, reg.DIAG_RDATA0, reg.OCCUPANCY, reg.CLUSTER_SUM):
        before = model.reg_read(addr).rdata
        assert model.reg_write(addr, 0xFFFFFFFF).resp == OKAY
        assert model.reg_read(addr).rdata == before
    assert model.reg_read(reg.DIAG_CMD) == (OKAY, 0)

    model.reg_write(reg.CTRL, 0xFFFFFFFF)
    assert model.reg_read(reg.CTRL).rdata == 0x1F
    model.reg_write(reg.THRESHOLD + 8, 0xFFFFFFFF)
    assert model.reg_read(reg.THRESHOLD + 8).rdata == 0x7FF


def test_ctrl_write_sets_mode_trigger_only_on_change():
    model = SncModel()
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE)
    assert not model.mode_trigger
    model.reg_write(reg.CTRL, reg.CTRL_MODE)
    assert model.mode_trigger


# RESETS

def busy_model():
    model = enabled_model()
    model.map_write(0, map_entry(home=1, chgrp=5, slices=0xFF))
    model.reg_write(reg.ALLOC_MASK, 0x3F)
    model.reg_write(reg.THRESHOLD + 4, 3)
    other = same_set_lines(LINE)[0]
    model.request(0, ADDR, core=0, opcode=RD_SHARED)
    model.request(1, other << 6, core=16, opcode=RD_SHARED)
    model.diag_write(hashes.bank_of(3, 8), 3, 0, flip=1)
    assert model.request(0, 3 << 6, core=0, opcode=WRITE_BACK).corrected
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)
    assert model.recall_free() == 15 and model.mode_trigger
    return model


def test_clk_reset_alone():
    model = busy_model()
    maps = [list(copy) for copy in model.maps]

    model.assert_clk_reset()
    with pytest.raises(PortNotReady):
        model.request(0, ADDR, core=0, opcode=RD_SHARED)
    assert model.recall_pop() is None
    assert model.reg_read(reg.ID).resp == ERROR
    assert model.reg_write(reg.CTRL, 1).resp == ERROR

    model.release_clk_reset()
    assert model.reg_read(reg.CTRL) == (OKAY, 0)
    for addr, value in RESET_VALUES.items():
        assert model.reg_read(addr).rdata == value, hex(addr)
    assert model.maps == maps
    assert model.recall_free() == 16 and not model.mode_trigger and model.walk is None
    assert all(word == 0 for bank in model.words for word in bank)

    assert model.reg_write(reg.CTRL, reg.CTRL_ENABLE).okay
    with pytest.raises(PortNotReady):
        model.request(0, ADDR, core=0, opcode=RD_SHARED)
    model.advance(260)
    decision = model.request(0, ADDR, core=0, opcode=RD_SHARED)
    assert decision.home == 1 and decision.snoop == 0 and decision.displaced is None


def test_clk_reset_before_enable_refuses_requests():
    model = busy_model()
    model.reset_clk()
    model.advance(1000)
    with pytest.raises(PortNotReady):
        model.request(0, ADDR, core=0, opcode=WRITE_BACK)


def test_hclk_reset_alone():
    model = busy_model()
    registers = {addr: model.reg_read(addr).rdata for addr in RESET_VALUES}
    words = [list(bank) for bank in model.words]

    model.assert_hclk_reset()
    with pytest.raises(PortNotReady):
        model.reg_read(reg.CTRL)
    decision = model.request(0, ADDR, core=0, opcode=WRITE_BACK, accept=False)
    assert decision.flat

    model.release_hclk_reset()
    assert model.reg_read(reg.CTRL) == (OKAY, reg.CTRL_ENABLE | reg.CTRL_MODE)
    for addr, value in registers.items():
        assert model.reg_read(addr).rdata == value, hex(addr)
    assert model.words == words
    assert model.recall_free() == 15 and model.mode_trigger


# ERROR LOG

def line_in(bank, set_index, banks=8):
    tag = 1
    while hashes.bank_of(hashes.line_from(tag, set_index), banks) != bank:
        tag += 1
    return hashes.line_from(tag, set_index)


def plant_error(model, bank, set_index, double=False):
    """Store an invalid entry with one or two flipped bits and return its address."""
    flip = 0b11 if double else 0b1
    assert model.diag_write(bank, set_index, 0, flip=flip).okay
    return line_in(bank, set_index) << 6


def look_up(model, addr, port=0):
    return model.request(port, addr, core=0, opcode=WRITE_BACK)


def logged(bank, set_index, double=False):
    return reg.ERR_LOG_VALID | int(double) * reg.ERR_LOG_DOUBLE | bank << 8 | set_index


def read_log(model):
    response = model.reg_read(reg.ERR_LOG)
    assert response.okay
    return response.rdata


def test_err_log_reset_value():
    model = SncModel()
    assert model.reg_read(reg.ERR_LOG) == (OKAY, 0)
    assert model.reg_read(0x03C) == (OKAY, 0)


def test_err_log_holds_first_single_error():
    model = enabled_model()
    first = plant_error(model, 5, 0x10)
    second = plant_error(model, 2, 0x20)
    assert look_up(model, first).corrected
    assert read_log(model) == logged(5, 0x10)

    model.advance(4)
    assert look_up(model, first).corrected
    assert look_up(model, second).corrected
    assert model.reg_read(reg.SEC_COUNT).rdata == 3
    assert read_log(model) == logged(5, 0x10)


def test_err_log_logs_when_counter_saturated():
    model = enabled_model()
    model.sec_count = 0xFFFF
    addr = plant_error(model, 4, 0x33)
    assert look_up(model, addr).corrected
    assert model.reg_read(reg.SEC_COUNT).rdata == 0xFFFF
    assert read_log(model) == logged(4, 0x33)


def test_err_log_single_replaced_once_by_double():
    model = enabled_model()
    single = plant_error(model, 3, 0x40)
    first_double = plant_error(model, 6, 0x41, double=True)
    second_double = plant_error(model, 1, 0x42, double=True)

    look_up(model, single)
    assert read_log(model) == logged(3, 0x40)
    assert look_up(model, first_double).uncorrectable
    assert read_log(model) == logged(6, 0x41, double=True)
    assert look_up(model, second_double).uncorrectable
    assert read_log(model) == logged(6, 0x41, double=True)
    assert model.reg_read(reg.DED_COUNT).rdata == 2


def test_err_log_double_kept_against_any_error():
    model = enabled_model()
    double = plant_error(model, 6, 0x11, double=True)
    single = plant_error(model, 0, 0x12)
    other_double = plant_error(model, 0, 0x13, double=True)

    look_up(model, double)
    look_up(model, single)
    look_up(model, other_double)
    model.advance(4)
    with model.one_edge():
        look_up(model, single, port=0)
        look_up(model, other_double, port=1)
    assert model.reg_read(reg.DED_COUNT).rdata == 3
    assert read_log(model) == logged(6, 0x11, double=True)


@pytest.mark.parametrize("first, second, expected", [
    ((1, False), (4, True), (4, True)),
    ((4, True), (1, False), (4, True)),
    ((6, False), (2, False), (2, False)),
    ((7, True), (3, True), (3, True)),
], ids=["single_then_double", "double_then_single", "two_singles", "two_doubles"])
def test_err_log_priority_at_one_edge(first, second, expected):
    model = enabled_model()
    sets = {first[0]: 0x50, second[0]: 0x51}
    addresses = [plant_error(model, bank, sets[bank], double) for bank, double in (first, second)]
    with model.one_edge():
        look_up(model, addresses[0], port=0)
        look_up(model, addresses[1], port=1)
    bank, double = expected
    assert read_log(model) == logged(bank, sets[bank], double)


def test_err_log_single_then_two_doubles_at_one_edge():
    model = enabled_model()
    single = plant_error(model, 0, 0x60)
    high = plant_error(model, 5, 0x61, double=True)
    low = plant_error(model, 2, 0x62, double=True)
    look_up(model, single)
    with model.one_edge():
        look_up(model, high, port=0)
        look_up(model, low, port=1)
    assert read_log(model) == logged(2, 0x62, double=True)


@pytest.mark.parametrize("data", [0, 0x1, 0x80010FFF, 0xFFFFFFFF], ids=hex)
def test_err_log_cleared_by_any_write(data):
    model = enabled_model()
    double = plant_error(model, 3, 0x70, double=True)
    single = plant_error(model, 6, 0x71)
    look_up(model, double)
    assert model.reg_write(reg.ERR_LOG, data) == (OKAY, 0)
    assert read_log(model) == 0
    assert model.reg_read(reg.DED_COUNT).rdata == 1

    look_up(model, single)
    assert read_log(model) == logged(6, 0x71)

    # each counter and the log have their own clear
    model.reg_write(reg.SEC_COUNT, 0)
    model.reg_write(reg.DED_COUNT, 0)
    assert read_log(model) == logged(6, 0x71)


@pytest.mark.parametrize("write_first", [False, True], ids=["error_first", "write_first"])
def test_err_log_clear_and_error_at_one_edge(write_first):
    model = enabled_model()
    double = plant_error(model, 1, 0x80, double=True)
    singles = [plant_error(model, 5, 0x81), plant_error(model, 2, 0x82)]
    look_up(model, double)

    with model.one_edge():
        if write_first:
            model.reg_write(reg.ERR_LOG, 0)
        look_up(model, singles[0], port=0)
        look_up(model, singles[1], port=1)
        if not write_first:
            model.reg_write(reg.ERR_LOG, 0)
    assert read_log(model) == logged(2, 0x82)
    assert model.reg_read(reg.SEC_COUNT).rdata == 2


def test_err_log_ignores_forwarded_lookup_and_diagnostic_read(region_one):
    model = region_one
    entry = Entry(tag=2, owners=0b1000, state=STATE_SHARED)
    model.diag_write(7, 0xA5, entry.pack(), flip=1 << 40)

    # an update that changes nothing leaves the error in place and forwards
    decision = model.request(0, ADDR, core=24, opcode=RD_SHARED)
    assert decision.corrected and decision.update and not decision.written
    model.reg_write(reg.ERR_LOG, 0)
    decision = look_up(model, ADDR)
    assert decision.forwarded and not decision.corrected
    assert read_log(model) == 0
    assert model.reg_read(reg.SEC_COUNT).rdata == 1

    double = plant_error(model, 4, 0x90, double=True)
    assert model.diag_read(7, 0xA5)[1] == hsiao.encode(entry.pack()) ^ 1 << 40
    assert model.diag_read(4, 0x90)[1] == 0b11
    assert read_log(model) == 0

    model.advance(4)
    look_up(model, ADDR)
    assert read_log(model) == logged(7, 0xA5)
    look_up(model, double)
    assert read_log(model) == logged(4, 0x90, double=True)


def test_err_log_walker_read_logs_double_error():
    model = enabled_model()
    model.diag_write(2, 9, Entry(tag=5, owners=1, state=STATE_SHARED).pack(), flip=1 << 3 | 1 << 60)
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)
    model.run_walk()
    assert read_log(model) == logged(2, 9, double=True)


def test_err_log_cleared_by_clk_reset():
    model = enabled_model()
    addr = plant_error(model, 3, 0xA0, double=True)
    look_up(model, addr)
    assert read_log(model) == logged(3, 0xA0, double=True)

    model.assert_clk_reset()
    assert model.reg_read(reg.ERR_LOG).resp == ERROR
    model.release_clk_reset()
    assert model.reg_read(reg.ERR_LOG) == (OKAY, 0)

    model.advance(260)
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE)
    addr = plant_error(model, 6, 0xA1)
    look_up(model, addr)
    assert read_log(model) == logged(6, 0xA1)


def test_err_log_kept_through_hclk_reset():
    model = enabled_model()
    single = plant_error(model, 3, 0xB0)
    double = plant_error(model, 5, 0xB1, double=True)
    look_up(model, single)

    model.assert_hclk_reset()
    with pytest.raises(PortNotReady):
        model.reg_read(reg.ERR_LOG)
    model.release_hclk_reset()
    assert read_log(model) == logged(3, 0xB0)

    # routing goes on while hclk is in reset, and so does the log
    model.assert_hclk_reset()
    assert look_up(model, double).uncorrectable
    model.release_hclk_reset()
    assert read_log(model) == logged(5, 0xB1, double=True)


# DIRECTED SCENARIOS

@pytest.mark.parametrize("path", sorted(CASES.glob("*.scn")), ids=lambda path: path.stem)
def test_directed_scenario(path):
    assert run_file(path) == []


def test_scenario_runner_reports_wrong_expectation(tmp_path):
    path = tmp_path / "wrong.scn"
    path.write_text("write CTRL 1\nrequest 0 0xA940 0 RD_SHARED -> slice=17\n")
    assert run_file(path) == [f"{path}:2: slice is 0x10, expected 17"]


# TEN BANKS

def test_ten_bank_hash_shares():
    counts = [0] * 10
    for folded in range(64):
        counts[folded % 10] += 1
    assert counts == [7, 7, 7, 7, 6, 6, 6, 6, 6, 6]
    assert {hashes.bank_of(line, 10) for line in range(0, 1 << 14, 7)} == set(range(10))


@pytest.mark.parametrize("distance, forwards", [(1, True), (2, True), (3, False)])
def test_ten_bank_forwarding_in_the_last_bank(distance, forwards):
    model = enabled_model(banks=10)
    line = line_in(9, 0x21, banks=10)
    entry = Entry(tag=line >> 8, owners=0b0010, state=STATE_SHARED)
    assert model.diag_write(9, 0x21, entry.pack(), flip=1 << 20).okay
    assert look_up(model, line << 6).corrected
    model.advance(distance)
    decision = look_up(model, line << 6, port=1)
    assert decision.forwarded == forwards and decision.hit and decision.snoop == 0b0010
    assert model.reg_read(reg.SEC_COUNT).rdata == (1 if forwards else 2)
    assert read_log(model) == logged(9, 0x21)


def test_ten_bank_walk_visits_every_set():
    model = enabled_model(banks=10)
    line = line_in(8, 0x7F, banks=10)
    entry = Entry(tag=line >> 8, owners=0b0100, state=STATE_SHARED)
    assert model.diag_write(8, 0x7F, entry.pack()).okay
    model.reg_write(reg.CTRL, reg.CTRL_ENABLE | reg.CTRL_MODE)
    walk = model.run_walk()
    assert walk.recalls == [Recall(line, 0b0100, CAUSE_MODE)]
    assert model.word(8, 0x7F) == hsiao.encode(Entry().pack())


def test_ten_bank_diagnostic_select_limit():
    model = enabled_model(banks=10)
    assert model.diag_write(9, 0x10, Entry(tag=3, state=STATE_SHARED).pack()).okay
    response, word = model.diag_read(9, 0x10)
    assert response.okay and word == hsiao.encode(Entry(tag=3, state=STATE_SHARED).pack())

    # a command for bank 10 or above gets ERROR and reaches no bank
    response, _ = model.diag_read(10, 0x10)
    assert not response.okay
    response, again = model.diag_read(9, 0x10)
    assert response.okay and again == word


@pytest.mark.parametrize("banks", [6, 8])
def test_diagnostic_command_for_a_missing_bank(banks):
    model = enabled_model(banks=banks)
    assert model.reg_write(reg.DIAG_SEL, banks << 8 | 0x10).okay
    assert model.reg_write(reg.DIAG_CMD, reg.DIAG_READ) == (ERROR, 0)
    assert model.reg_write(reg.DIAG_CMD, reg.DIAG_WRITE) == (ERROR, 0)
    assert model.reg_write(reg.DIAG_SEL, (banks - 1) << 8 | 0x10).okay
    assert model.reg_write(reg.DIAG_CMD, reg.DIAG_READ).okay
