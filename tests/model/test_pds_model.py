import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import hash_study  # noqa: E402
import pds_model as pm  # noqa: E402
from pds_model import (  # noqa: E402
    ACK_REQUEST, CLOSE_REQUEST, COALESCE, DELIVER, DELIVER_DUP, DROP_DUP, DROP_ORDER,
    DROP_WINDOW, DUPLICATE, FINAL, GAP, IDEMPOTENT, NO_CONTEXT, ORDERED, REQUEST,
    TABLE_FULL, UNORDERED, AckRecord, CloseRecord, PdsModel,
)


# HELPERS

def key_for(slice_number, set0, set1, n=0):
    return pm.keys_with_hash(slice_number | (set0 << 2) | (set1 << 9), 1, skip=n)[0]


def colliding_keys(count, slice_number=0, set0=127, set1=127):
    return pm.keys_with_hash(slice_number | (set0 << 2) | (set1 << 9), count)


def source(key):
    return key >> 16, key & 0xFFFF


def open_header(model, key, psn=1000, mode=ORDERED, offset=0, close=False):
    return model.header(*source(key), psn, offset, mode, open_flag=True, close_flag=close)


def header(model, key, psn, close=False, mode=ORDERED):
    return model.header(*source(key), psn, 0, mode, open_flag=False, close_flag=close)


def ack(key, pdc, psn, reason, base=0, sack=0):
    return AckRecord(key >> 16, key & 0xFFFF, pdc, psn, reason, base, sack)


def fill_rows(model, slice_number, count, first=0):
    keys = [key_for(slice_number, first + n, 0) for n in range(count)]
    for key in keys:
        assert open_header(model, key).code == DELIVER
    return keys


KEY = 1                          # hash 0xf2a7: slice 3, set 41 in way 0, set 121 in way 1
PDC = (3 << 7) | 0
RETAINED = 2 * 64 * 1024 + 32    # cycles after which a closed context at reset's RETAIN is reclaimed


# HASH AND PLACEMENT

def test_hash_of_key_one_by_hand():
    assert pm.key_hash(1) == 0xF2A7
    assert PdsModel.place(0, 1) == (1, 3, 41, 121)


def test_keys_with_hash_hit_the_value():
    for key in pm.keys_with_hash(0x5A5B, 6):
        assert pm.key_hash(key) == 0x5A5B


def test_two_keys_for_one_slot():
    model = PdsModel()
    table = model.slices[0].table
    first = key_for(0, 10, 20)
    second = key_for(0, 10, 30)
    third = key_for(0, 10, 30, n=1)
    fourth = key_for(0, 11, 30)
    for key in (first, second, third, fourth):
        assert open_header(model, key).code == DELIVER
    assert table.ways[0][10] == (first, 0)
    assert table.ways[1][30] == (second, 1)
    assert table.stash[0] == (third, 2)
    assert table.ways[0][11] == (fourth, 3)


def test_two_first_packets_make_one_context():
    model = PdsModel()
    assert open_header(model, KEY) == pm.HeaderResult(DELIVER, PDC)
    repeat = open_header(model, KEY)
    assert repeat.code == DROP_DUP
    assert repeat.pdc == PDC
    assert repeat.acks == [ack(KEY, PDC, 1000, DUPLICATE)]
    assert model.counters(3)["OPENED"] == 1


# DECISIONS

def test_no_context_header():
    model = PdsModel()
    result = header(model, KEY, 7)
    assert (result.code, result.pdc, result.acks, result.closes) == (NO_CONTEXT, 0, [], [])
    assert model.counters(3)["NO_CONTEXT"] == 1
    assert model.read(0x10) == 1


def test_creation_takes_lowest_index_and_mode():
    model = PdsModel()
    second_key = key_for(3, 0, 0)
    assert open_header(model, KEY).pdc == PDC
    assert open_header(model, second_key, mode=3).pdc == PDC + 1
    assert model.slices[3].table.rows[1].mode == ORDERED
    assert model.counters(3)["OPENED"] == 2
    assert model.counters(3)["DELIVERED"] == 2


def test_open_with_offset_sets_cumulative_psn():
    model = PdsModel()
    result = open_header(model, KEY, psn=1005, offset=5)
    assert result.code == DROP_ORDER
    assert result.acks == [ack(KEY, PDC, 999, GAP)]
    assert header(model, KEY, 1000).code == DELIVER
    assert model.counters(3)["OPENED"] == 1


def test_ordered_ahead_is_drop_order_and_close_flag_ignored():
    model = PdsModel()
    open_header(model, KEY)
    result = header(model, KEY, 1002, close=True)
    assert result.code == DROP_ORDER
    assert result.acks == [ack(KEY, PDC, 1000, GAP)]
    assert header(model, KEY, 1001).code == DELIVER
    result = header(model, KEY, 1002)
    assert result.code == DELIVER
    assert result.closes == []
    assert model.counters(3)["DROPPED"] == 1


def test_ordered_behind_is_drop_dup():
    model = PdsModel()
    open_header(model, KEY)
    header(model, KEY, 1001)
    result = header(model, KEY, 1000)
    assert result.code == DROP_DUP
    assert result.acks == [ack(KEY, PDC, 1001, DUPLICATE)]
    assert model.counters(3)["DUPLICATE"] == 1


def test_idempotent_duplicate_is_delivered_and_flagged():
    model = PdsModel()
    open_header(model, KEY, mode=IDEMPOTENT)
    result = header(model, KEY, 1000)
    assert result.code == DELIVER_DUP
    assert result.acks == [ack(KEY, PDC, 1000, DUPLICATE)]
    counters = model.counters(3)
    assert (counters["DELIVERED"], counters["DUPLICATE"]) == (2, 1)


def test_unordered_received_bit_is_duplicate():
    model = PdsModel()
    open_header(model, KEY, mode=UNORDERED)
    header(model, KEY, 1005)
    result = header(model, KEY, 1005)
    assert result.code == DROP_DUP
    assert result.acks == [ack(KEY, PDC, 1000, DUPLICATE, 0, 1 << 4)]


@pytest.mark.parametrize("window", [64, 128])
def test_window_edge(window):
    model = PdsModel(window=window)
    open_header(model, KEY, mode=UNORDERED)
    result = header(model, KEY, 1001 + window)
    assert result.code == DROP_WINDOW
    assert result.acks == [ack(KEY, PDC, 1000, GAP)]
    result = header(model, KEY, 1000 + window)
    assert result.code == DELIVER
    assert result.acks[0].reason == GAP
    assert model.counters(3)["DROPPED"] == 1


def test_mode_field_is_used_only_at_creation():
    model = PdsModel()
    open_header(model, KEY, mode=ORDERED)
    assert header(model, KEY, 1003, mode=UNORDERED).code == DROP_ORDER


def test_psn_wraps():
    model = PdsModel()
    assert open_header(model, KEY, psn=0xFFFF_FFFF).code == DELIVER
    assert header(model, KEY, 0).code == DELIVER
    result = header(model, KEY, 0xFFFF_FFF0)
    assert result.code == DROP_DUP
    assert result.acks == [ack(KEY, PDC, 0, DUPLICATE)]


# BITMAP AND CUMULATIVE PSN

def test_cumulative_psn_runs_over_set_bits_and_clears_them():
    model = PdsModel()
    open_header(model, KEY, mode=UNORDERED)
    assert header(model, KEY, 1002).acks == [ack(KEY, PDC, 1000, GAP, 0, 0b10)]
    assert header(model, KEY, 1003).acks == [ack(KEY, PDC, 1000, GAP, 0, 0b110)]
    assert header(model, KEY, 1001).acks == []
    assert model.event(*source(KEY), ACK_REQUEST).acks == [ack(KEY, PDC, 1003, REQUEST)]
    assert header(model, KEY, 1002 + 128).code == DELIVER


def test_selective_field_keeps_base_at_first_gap():
    model = PdsModel()
    open_header(model, KEY, mode=UNORDERED)
    header(model, KEY, 1002)
    result = header(model, KEY, 1041)
    assert result.acks == [ack(KEY, PDC, 1000, GAP, 0, 0b10)]


def test_selective_field_base_in_steps_of_eight():
    model = PdsModel()
    open_header(model, KEY, mode=UNORDERED)
    assert header(model, KEY, 1041).acks == [ack(KEY, PDC, 1000, GAP, 5, 0b1)]
    assert header(model, KEY, 1050).acks == [ack(KEY, PDC, 1000, GAP, 5, 0x201)]


@pytest.mark.parametrize("window, offset, base, bit", [(128, 120, 12, 24), (64, 60, 4, 28)])
def test_selective_field_base_is_capped(window, offset, base, bit):
    model = PdsModel(window=window)
    open_header(model, KEY, mode=UNORDERED)
    assert header(model, KEY, 1001 + offset).acks == [ack(KEY, PDC, 1000, GAP, base, 1 << bit)]


# ACKNOWLEDGMENT REASONS

def test_coalesce_count():
    model = PdsModel()
    open_header(model, KEY)
    for psn in (1001, 1002):
        assert header(model, KEY, psn).acks == []
    assert header(model, KEY, 1003).acks == [ack(KEY, PDC, 1003, COALESCE)]
    for psn in (1004, 1005, 1006):
        assert header(model, KEY, psn).acks == []
    assert header(model, KEY, 1007).acks[0].reason == COALESCE


def test_coalesce_zero_acts_as_one():
    model = PdsModel()
    model.write(0x04, 0)
    assert open_header(model, KEY).acks == [ack(KEY, PDC, 1000, COALESCE)]
    assert header(model, KEY, 1001).acks == [ack(KEY, PDC, 1001, COALESCE)]


def test_any_record_resets_coalescing_count():
    model = PdsModel()
    open_header(model, KEY)
    header(model, KEY, 1001)
    assert model.event(*source(KEY), ACK_REQUEST).acks == [ack(KEY, PDC, 1001, REQUEST)]
    for psn in (1002, 1003, 1004):
        assert header(model, KEY, psn).acks == []
    assert header(model, KEY, 1005).acks[0].reason == COALESCE


def test_gap_wins_over_coalesce():
    model = PdsModel(ack_coalesce=1)
    open_header(model, KEY, mode=UNORDERED)
    assert header(model, KEY, 1003).acks == [ack(KEY, PDC, 1000, GAP, 0, 0b100)]


def test_final_wins_over_coalesce_in_one_packet_connection():
    model = PdsModel(ack_coalesce=1)
    result = open_header(model, KEY, close=True)
    assert result.code == DELIVER
    assert result.acks == [ack(KEY, PDC, 1000, FINAL)]
    assert result.closes == [CloseRecord(0, 1, PDC, 0)]
    counters = model.counters(3)
    assert (counters["OPENED"], counters["DELIVERED"], counters["RETIRED"]) == (1, 1, 1)


def test_final_wins_over_request_and_duplicate_on_closed_context():
    model = PdsModel()
    open_header(model, KEY, close=True)
    result = model.event(*source(KEY), ACK_REQUEST)
    assert (result.acks, result.closes) == ([ack(KEY, PDC, 1000, FINAL)], [])
    assert header(model, KEY, 999).acks == [ack(KEY, PDC, 1000, FINAL)]


# RETIREMENT

def test_retirement_clears_bitmap_in_final_record():
    model = PdsModel()
    open_header(model, KEY, mode=UNORDERED)
    header(model, KEY, 1005)
    result = header(model, KEY, 1001, close=True)
    assert result.acks == [ack(KEY, PDC, 1001, FINAL)]
    assert result.closes == [CloseRecord(0, 1, PDC, 0)]


def test_close_psn_reached_by_run():
    model = PdsModel()
    open_header(model, KEY, mode=UNORDERED)
    assert header(model, KEY, 1003, close=True).closes == []
    header(model, KEY, 1002)
    result = header(model, KEY, 1001)
    assert result.acks == [ack(KEY, PDC, 1003, FINAL)]
    assert result.closes == [CloseRecord(0, 1, PDC, 0)]


def test_late_duplicate_of_closed_context():
    model = PdsModel()
    open_header(model, KEY)
    header(model, KEY, 1001, close=True)
    for late in (open_header(model, KEY), header(model, KEY, 1001), header(model, KEY, 1002)):
        assert (late.code, late.pdc) == (DROP_DUP, PDC)
        assert late.acks == [ack(KEY, PDC, 1001, FINAL)]
        assert late.closes == []
    counters = model.counters(3)
    assert (counters["OPENED"], counters["RETIRED"], counters["DUPLICATE"]) == (1, 1, 3)


# EVENTS

def test_events_on_open_closed_and_missing_contexts():
    model = PdsModel()
    open_header(model, KEY)
    result = model.event(*source(KEY), ACK_REQUEST)
    assert (result.acks, result.closes) == ([ack(KEY, PDC, 1000, REQUEST)], [])
    result = model.event(*source(KEY), CLOSE_REQUEST)
    assert result.acks == [ack(KEY, PDC, 1000, FINAL)]
    assert result.closes == [CloseRecord(0, 1, PDC, 1)]
    result = model.event(*source(KEY), CLOSE_REQUEST)
    assert (result.acks, result.closes) == ([ack(KEY, PDC, 1000, FINAL)], [])

    missing = key_for(2, 5, 5)
    result = model.event(*source(missing), ACK_REQUEST)
    assert (result.acks, result.closes) == ([], [])
    assert model.counters(2)["NO_CONTEXT"] == 1
    assert model.counters(3)["RETIRED"] == 1
    assert model.read(0x14) == 4


# TABLE FULL AND STASH

def test_table_full_without_index_and_nothing_closed():
    model = PdsModel()
    fill_rows(model, 0, 128)
    extra = key_for(0, 0, 1)
    result = open_header(model, extra)
    assert (result.code, result.pdc, result.acks) == (TABLE_FULL, 0, [])
    assert model.reclaim_victim(0) is None
    model.advance(RETAINED)
    assert open_header(model, extra).code == TABLE_FULL
    assert model.counters(0)["TABLE_FULL"] == 2
    assert model.counters(0)["RECLAIMED"] == 0


def test_stash_fills_and_retained_slot_holders_stay():
    model = PdsModel()
    table = model.slices[0].table
    keys = colliding_keys(35)
    for key in keys[:34]:
        assert open_header(model, key).code == DELIVER
    assert table.ways[0][127] == (keys[0], 0)
    assert table.ways[1][127] == (keys[1], 1)
    assert table.stash == [(keys[n + 2], n + 2) for n in range(32)]

    model.event(*source(keys[3]), CLOSE_REQUEST)
    assert open_header(model, keys[34]).code == TABLE_FULL
    assert model.reclaim_victim(0) is None
    model.advance(32)
    assert table.stash[1] == (keys[3], 3)
    assert model.counters(0)["TABLE_FULL"] == 1


# REOPENING A CLOSED CONTEXT

def test_identifier_reuse_reopens_context_in_place():
    model = PdsModel()
    table = model.slices[3].table
    open_header(model, KEY)
    header(model, KEY, 1001, close=True)
    assert table.rows[0].closed

    result = open_header(model, KEY, psn=1002, mode=UNORDERED)
    assert (result.code, result.pdc, result.acks, result.closes) == (DELIVER, PDC, [], [])
    assert not table.rows[0].closed
    assert table.ways[0][41] == (KEY, 0)
    result = header(model, KEY, 1004)
    assert (result.code, result.acks) == (DELIVER, [ack(KEY, PDC, 1002, GAP, 0, 0b10)])
    result = header(model, KEY, 1003, close=True)
    assert result.acks == [ack(KEY, PDC, 1004, FINAL)]
    assert result.closes == [CloseRecord(0, 1, PDC, 0)]
    counters = model.counters(3)
    assert (counters["OPENED"], counters["RETIRED"], counters["DELIVERED"]) == (2, 2, 5)


def test_reopen_takes_start_psn_from_offset():
    model = PdsModel()
    open_header(model, KEY, close=True)
    result = open_header(model, KEY, psn=1010, offset=9)
    assert (result.code, result.acks) == (DROP_ORDER, [ack(KEY, PDC, 1000, GAP)])
    assert header(model, KEY, 1001).code == DELIVER
    assert model.counters(3)["OPENED"] == 2


@pytest.mark.parametrize("psn, offset, open_flag", [
    (1001, 0, True),             # start PSN at the close PSN
    (1000, 0, True),
    (1010, 10, True),
    (1002, 0, False),            # beyond, without the open flag
])
def test_only_a_start_psn_beyond_close_psn_reopens(psn, offset, open_flag):
    model = PdsModel()
    open_header(model, KEY)
    header(model, KEY, 1001, close=True)
    result = model.header(*source(KEY), psn, offset, UNORDERED, open_flag=open_flag)
    assert (result.code, result.pdc) == (DROP_DUP, PDC)
    assert result.acks == [ack(KEY, PDC, 1001, FINAL)]
    assert model.slices[3].table.rows[0].closed
    assert open_header(model, KEY, psn=1002).code == DELIVER
    assert model.counters(3)["OPENED"] == 2


def test_reopen_across_psn_wrap():
    model = PdsModel()
    open_header(model, KEY, psn=0xFFFF_FFFF, close=True)
    assert open_header(model, KEY, psn=0xFFFF_FFFF).code == DROP_DUP
    result = open_header(model, KEY, psn=0)
    assert (result.code, result.pdc) == (DELIVER, PDC)


def test_reopen_after_close_request_passes_cumulative_psn():
    model = PdsModel()
    open_header(model, KEY)
    header(model, KEY, 1001)
    model.event(*source(KEY), CLOSE_REQUEST)
    assert open_header(model, KEY, psn=1001).code == DROP_DUP
    assert open_header(model, KEY, psn=1002).code == DELIVER



@pytest.mark.parametrize("mode, first", [(ORDERED, DROP_ORDER), (UNORDERED, DELIVER)])
def test_close_request_before_the_cumulative_psn_moves(mode, first):
    model = PdsModel()
    assert open_header(model, KEY, psn=1001, offset=1, mode=mode).code == first
    model.event(*source(KEY), CLOSE_REQUEST)
    assert open_header(model, KEY, psn=1000, mode=mode).code == DROP_DUP
    assert open_header(model, KEY, psn=1001, offset=1, mode=mode).code == DROP_DUP
    assert open_header(model, KEY, psn=1002, mode=mode).code == DELIVER


# RETENTION

def test_retain_register():
    model = PdsModel()
    assert model.read(0x24) == 0x40
    model.write(0x24, 0xABCD_1234)
    assert model.read(0x24) == 0x1234


@pytest.mark.parametrize("phase", [0, 1, 700, 1023])
def test_retention_bounds(phase):
    model = PdsModel()
    model.write(0x24, 1)
    keys = fill_rows(model, 0, 128)
    model.advance(phase)
    model.event(*source(keys[50]), CLOSE_REQUEST)
    model.advance(1023)
    assert model.counters(0)["RECLAIMED"] == 0
    model.advance(1025 + 32)
    assert model.counters(0)["RECLAIMED"] == 1
    assert model.slices[0].table.rows[50] is None


def test_retain_write_restarts_the_tick_period():
    model = PdsModel()
    model.write(0x24, 1)
    keys = fill_rows(model, 0, 128)
    model.advance(700)
    model.event(*source(keys[50]), CLOSE_REQUEST)
    model.write(0x24, 1)

    # Ticks now fall 1,024 and 2,048 cycles after the write, not after reset.
    model.advance(2047)
    assert model.counters(0)["RECLAIMED"] == 0
    model.advance(1 + 32)
    assert model.counters(0)["RECLAIMED"] == 1


def test_event_that_finds_closed_context_restarts_retention():
    model = PdsModel()
    model.write(0x24, 1)
    keys = fill_rows(model, 0, 128)
    model.event(*source(keys[7]), CLOSE_REQUEST)
    model.advance(1500)
    assert model.event(*source(keys[7]), ACK_REQUEST).acks[0].reason == FINAL
    model.advance(1023)
    assert header(model, keys[7], 1000).code == DROP_DUP
    model.advance(1023)
    assert model.counters(0)["RECLAIMED"] == 0
    model.advance(1025 + 32)
    assert model.counters(0)["RECLAIMED"] == 1


def test_find_between_ticks_clears_the_age():
    model = PdsModel()
    model.write(0x24, 1)
    fill_rows(model, 0, 126)
    late_key = key_for(0, 126, 5)
    assert open_header(model, late_key, mode=IDEMPOTENT).code == DELIVER
    assert header(model, late_key, 1001, close=True).closes
    assert open_header(model, key_for(0, 127, 6), psn=5000).pdc == 127

    # Ticks at 1,024 and 2,048 with a find between them leave the context one tick old.
    model.advance(1536)
    assert open_header(model, late_key, mode=IDEMPOTENT).code == DROP_DUP
    model.advance(712)
    late = open_header(model, late_key, mode=IDEMPOTENT)
    assert (late.code, late.pdc) == (DROP_DUP, 126)
    assert model.counters(0)["RECLAIMED"] == 0

    model.advance(2360)
    assert model.counters(0)["RECLAIMED"] == 1
    late = open_header(model, late_key, mode=IDEMPOTENT)
    assert (late.code, late.pdc) == (DELIVER, 126)


def test_retention_blocks_double_delivery():
    model = PdsModel()
    fill_rows(model, 0, 127)
    late_key = key_for(0, 127, 5)
    first = open_header(model, late_key, close=True)
    assert (first.code, first.pdc) == (DELIVER, 127)

    # A new key finds no index, but the closed context is still retained.
    refused_key = key_for(0, 126, 9)
    assert open_header(model, refused_key).code == TABLE_FULL
    assert model.reclaim(0) is None
    model.advance(32)
    late = open_header(model, late_key)
    assert (late.code, late.pdc, late.acks) == (DROP_DUP, 127, [ack(late_key, 127, 1000, FINAL)])
    assert model.counters(0)["DELIVERED"] == 128

    model.advance(RETAINED)
    assert model.slices[0].table.rows[127] is None
    assert open_header(model, refused_key).pdc == 127


def test_retain_zero_reclaims_at_once():
    model = PdsModel()
    model.write(0x24, 0)
    fill_rows(model, 0, 127)
    late_key = key_for(0, 127, 5)
    open_header(model, late_key, close=True)
    assert model.reclaim_victim(0) == 127
    model.advance(32)
    assert model.slices[0].table.rows[127] is None
    assert open_header(model, late_key).code == DELIVER


# RESERVE REFILL

def test_all_contexts_closed_then_new_keys():
    model = PdsModel()
    table = model.slices[0].table
    keys = fill_rows(model, 0, 128)
    for key in reversed(keys):
        model.event(*source(key), CLOSE_REQUEST)
    new_keys = [key_for(0, n, 3) for n in range(17)]
    assert open_header(model, new_keys[0]).code == TABLE_FULL

    model.advance(RETAINED)
    assert sorted(table.free_indices) == list(range(8))
    assert all(table.rows[n].closed for n in range(8, 128))
    assert header(model, keys[8], 1000).acks == [ack(keys[8], 8, 1000, FINAL)]
    for n in range(8):
        assert open_header(model, new_keys[n]).pdc == n
    assert open_header(model, new_keys[8]).code == TABLE_FULL

    # The index that keys[8] held is retained again after that header found it.
    model.advance(32)
    assert sorted(table.free_indices) == list(range(9, 17))
    for n in range(8, 16):
        assert open_header(model, new_keys[n]).pdc == n + 1
    assert model.counters(0)["RECLAIMED"] == 16


def test_reserve_refill_takes_lowest_numbered_first():
    model = PdsModel()
    keys = fill_rows(model, 0, 121)
    model.event(*source(keys[9]), CLOSE_REQUEST)
    model.event(*source(keys[5]), CLOSE_REQUEST)
    assert model.reclaim(0) is None
    model.write(0x24, 0)
    assert model.reclaim(0) == 5
    assert model.reclaim(0) is None
    assert model.slices[0].table.rows[9].closed


def test_reserve_refill_without_refusal():
    model = PdsModel()
    keys = fill_rows(model, 0, 120)
    model.event(*source(keys[30]), CLOSE_REQUEST)
    model.advance(RETAINED)
    assert model.counters(0)["RECLAIMED"] == 0
    open_header(model, key_for(0, 120, 0))
    model.advance(32)
    assert model.slices[0].table.rows[30] is None
    assert len(model.slices[0].table.free_indices) == 8


# REFUSAL FOR WANT OF A SLOT

@pytest.mark.parametrize("closed, victim, place", [
    ((0, 1, 5), 0, ("way", 0, 127)),
    ((1, 5), 1, ("way", 1, 127)),
    ((9, 5), 5, ("stash", 3)),
])
def test_slot_refusal_reclaims_a_slot_holder(closed, victim, place):
    model = PdsModel()
    model.write(0x24, 0)
    table = model.slices[0].table
    keys = colliding_keys(35)
    for key in keys[:34]:
        open_header(model, key)
    for n in closed:
        model.event(*source(keys[n]), CLOSE_REQUEST)
    assert model.reclaim_victim(0) is None

    assert open_header(model, keys[34]).code == TABLE_FULL
    assert model.reclaim_victim(0) == victim
    model.advance(32)
    assert table.rows[victim] is None
    result = open_header(model, keys[34])
    assert (result.code, result.pdc) == (DELIVER, victim)
    assert table.rows[victim].place == place
    counters = model.counters(0)
    assert (counters["TABLE_FULL"], counters["RECLAIMED"]) == (1, 1)


def test_slot_refusal_frees_nothing_while_holders_are_retained():
    model = PdsModel()
    keys = colliding_keys(35)
    for key in keys[:34]:
        open_header(model, key)
    model.event(*source(keys[0]), CLOSE_REQUEST)
    assert open_header(model, keys[34]).code == TABLE_FULL
    model.advance(32)
    assert model.counters(0)["RECLAIMED"] == 0

    # Once retained long enough, the next refusal frees the way-0 slot.
    model.advance(RETAINED)
    assert open_header(model, keys[34]).code == TABLE_FULL
    model.advance(32)
    assert open_header(model, keys[34]).pdc == 0
    assert model.counters(0)["RECLAIMED"] == 1


def test_slot_refusal_goes_before_reserve_refill():
    model = PdsModel()
    model.write(0x24, 0)
    keys = fill_rows(model, 0, 88)
    colliding = colliding_keys(35)
    for key in colliding[:34]:
        assert open_header(model, key).code == DELIVER
    model.event(*source(keys[3]), CLOSE_REQUEST)
    assert model.reclaim_victim(0) == 3
    model.event(*source(keys[4]), CLOSE_REQUEST)
    model.event(*source(colliding[0]), CLOSE_REQUEST)
    assert open_header(model, colliding[34]).code == TABLE_FULL

    # One reclaim in flight at a time, the refusal's next, then the reserve's.
    assert model.reclaim(0) == 3
    assert model.reclaim(0) == 88
    assert model.reclaim(0) is None
    assert model.slices[0].table.rows[4].closed


# RECLAIM CANCELLED

def test_reclaim_cancelled_when_an_event_finds_its_context():
    model = PdsModel()
    model.write(0x24, 1)
    keys = fill_rows(model, 0, 120)
    model.event(*source(keys[3]), CLOSE_REQUEST)
    model.event(*source(keys[5]), CLOSE_REQUEST)
    model.advance(2048 + 32)
    open_header(model, key_for(0, 120, 0))
    assert model.reclaim_victim(0) == 3

    assert header(model, keys[3], 1000).code == DROP_DUP
    assert model.reclaim(0) is None
    assert model.reclaim(0) == 5
    assert model.slices[0].table.rows[3].closed
    assert model.counters(0)["RECLAIMED"] == 1


def test_late_packet_ahead_of_reserve_reclaim():
    model = PdsModel()
    model.write(0x24, 1)
    fill_rows(model, 0, 119)
    late_key = key_for(0, 119, 5)
    assert open_header(model, late_key).pdc == 119
    assert header(model, late_key, 1001, close=True).closes
    model.advance(2560)
    assert model.reclaim_victim(0) is None

    assert open_header(model, key_for(0, 120, 6), psn=5000, mode=UNORDERED).pdc == 120
    assert model.reclaim_victim(0) == 119
    late = open_header(model, late_key)
    assert (late.code, late.pdc) == (DROP_DUP, 119)
    assert model.reclaim(0) is None
    model.advance(57)
    assert open_header(model, late_key).code == DROP_DUP
    assert model.counters(0)["RECLAIMED"] == 0

    model.advance(2340)
    assert model.counters(0)["RECLAIMED"] == 1
    assert open_header(model, late_key).code == DELIVER


def test_reclaim_cancelled_when_its_context_reopens():
    model = PdsModel()
    model.write(0x24, 0)
    keys = fill_rows(model, 0, 128)
    model.event(*source(keys[40]), CLOSE_REQUEST)
    assert model.reclaim_victim(0) == 40

    result = open_header(model, keys[40], psn=1001)
    assert (result.code, result.pdc) == (DELIVER, 40)
    assert model.reclaim(0) is None
    assert model.reclaim_victim(0) is None
    assert model.counters(0)["RECLAIMED"] == 0
    assert model.counters(0)["OPENED"] == 129


# RECORDS AND REGISTERS

def test_ack_record_packing():
    record = AckRecord(0x1234_5678, 0x9ABC, 0x1FF, 0xDEAD_BEEF, FINAL, 0xC, 0x0F0F_0F0F)
    assert record.pack() == 0x1234_5678_9ABC_FFEF_56DF_77BC_0F0F_0F0F


def test_registers():
    model = PdsModel()
    assert model.read(0x00) == 0x5044_5301
    assert model.read(0x04) == 0x04
    assert model.read(0x0C) == 0x0020_8080
    assert PdsModel(window=64).read(0x0C) == 0x0020_8040
    assert model.read(0xFC) == 0
    open_header(model, KEY)
    header(model, KEY, 1000)
    assert model.read(0x40 + 0x20 * 3 + 4 * 0) == 1
    assert model.read(0x40 + 0x20 * 3 + 4 * 1) == 1
    assert model.read(0x40 + 0x20 * 3 + 4 * 5) == 1
    model.write(0x40 + 0x20 * 3 + 4 * 5, 0xFFFF_FFFF)
    open_header(model, key_for(3, 1, 1))
    assert model.read(0x40 + 0x20 * 3 + 4 * 5) == 0
    with pytest.raises(KeyError):
        model.read(0x08)


# HASH STUDY

def test_study_hash_matches_model():
    keys = pm.keys_with_hash(0x1234, 20) + [1, 0xFFFF_FFFF_FFFF, 0x8000_0000_0001]
    hashes = hash_study.hash_keys(np.array(keys, dtype=np.uint64)).tolist()
    assert hashes == [pm.key_hash(key) for key in keys]


def test_study_churn_keeps_closed_contexts_in_the_table():
    refused, counted, held = hash_study.run_trial((64, 0, 2000, 500, [7]))
    assert counted == 2000
    assert held == 127 * counted
    assert 0.15 < refused / counted < 0.35
