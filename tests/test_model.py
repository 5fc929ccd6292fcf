# ----------------------------------------------------------------------------
# test_model.py
# Hand-computed cases for the reference model
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import rtwt_model  # noqa: E402
from rtwt_model import RtwtModel  # noqa: E402

# ============================================================================
# Port encodings
# ============================================================================

LNK6 = 0
LNK5 = 1
LNK2 = 2

LINK_BASE = (0x100, 0x200, 0x300)

ID            = 0x000
TSF_PRESCALE  = 0x004
GATE_HOLD     = 0x008
STATUS        = 0x00C
DESC_ERRORS   = 0x010
SETUP_COUNT   = 0x014
RELEASE_COUNT = 0x018
RETRY_COUNT   = 0x01C

BA_RESPONSE   = 0x00
BEACON_INT    = 0x04
NEXT_TBTT     = 0x08
TSF_LO        = 0x0C
TSF_HI        = 0x10
QUIET_CTRL    = 0x14
SP_START      = 0x18
SP_STATUS     = 0x1C
BA_COUNT      = 0x20
MARK_COUNT    = 0x24
CUT_COUNT     = 0x28
BA_DROPS      = 0x2C
EVENT_ERRORS  = 0x30

OKAY   = 0b00
SLVERR = 0b10


def sched_write(link, row, data):
    return (0x1 << 124) | (link << 122) | (row << 115) | data


def sched_enable(link, entry, enable=1):
    return (0x2 << 124) | (link << 122) | (entry << 108) | (enable << 107)


def flow_setup(link, flow, sn):
    return (0x3 << 124) | (link << 122) | (flow << 108) | (sn << 96)


def flow_teardown(link, flow):
    return (0x4 << 124) | (link << 122) | (flow << 108)


def timing_row(wake, interval, duration):
    return wake | (interval << 32) | (duration << 48)


def start_event(tag, flow, sn, ppdu_start):
    return (0b01 << 46) | (tag << 42) | (flow << 36) | (sn << 24) | ppdu_start


def mpdu_event(offset):
    return offset


def end_event(sent):
    return (0b10 << 46) | sent


def cut_word(count, no_cut, tag):
    return count | (no_cut << 7) | (tag << 8)


def retry_fields(word):
    return {
        "sn":   word & 0xFFF,
        "flow": (word >> 12) & 0x3F,
        "link": (word >> 18) & 0x3,
        "zero": (word >> 20) & 0xFFF,
        "tsf":  word >> 32,
    }


def quiet_word(count, period, duration, offset, tbtt):
    return count | (period << 8) | (duration << 16) | (offset << 32) | (((tbtt >> 10) & 0xFFFF) << 48)


# ============================================================================
# Helpers
# ============================================================================

def link_read(model, link, offset):
    return model.read(LINK_BASE[link] + offset)[0]


def link_write(model, link, offset, value):
    assert model.write(LINK_BASE[link] + offset, value) == OKAY


def set_tsf(model, link, value):
    link_write(model, link, TSF_LO, value & 0xFFFFFFFF)
    link_write(model, link, TSF_HI, value >> 32)


def schedule(model, link, entry, wake, interval, duration, members=0):
    model.host_descriptor(sched_write(link, 2 * entry, timing_row(wake, interval, duration)))
    model.host_descriptor(sched_write(link, 2 * entry + 1, members))
    model.host_descriptor(sched_enable(link, entry))


def send_ampdu(model, link, flow, sn, offsets, sent, tag=0, ppdu_start=0):
    model.mpdu_event(link, start_event(tag, flow, sn, ppdu_start))
    for offset in offsets:
        model.mpdu_event(link, mpdu_event(offset))
    model.mpdu_event(link, end_event(sent))


def send_ba(model, link, flow, ssn, bitmap):
    beats = [flow | (ssn << 16)]
    beats += [(bitmap >> (64 * index)) & ((1 << 64) - 1) for index in range(4)]
    for index, beat in enumerate(beats):
        model.ba_beat(link, beat, index == 4)


def drained(model):
    return [retry_fields(word) for word in model.retry_drain()]


def released_sns(model):
    return [fields["sn"] for fields in drained(model)]


def pop_all_cuts(model, link):
    words = []
    while (word := model.cut_pop(link)) is not None:
        words.append(word)
    return words


# ============================================================================
# Host descriptors
# ============================================================================

def test_unknown_code_and_link_3_count_as_errors():
    model = RtwtModel()
    model.host_descriptor(0x0 << 124)
    model.host_descriptor((0x5 << 124) | (LNK5 << 122))
    model.host_descriptor((0xF << 124) | (LNK2 << 122))
    model.host_descriptor(flow_setup(3, 1, 7))
    model.host_descriptor(sched_write(3, 0, timing_row(500, 0, 10)))

    assert model.read(DESC_ERRORS) == (5, OKAY)
    assert model.read(SETUP_COUNT) == (0, OKAY)


def test_unlisted_descriptor_bits_are_ignored():
    model = RtwtModel()
    model.host_descriptor(sched_write(LNK5, 4, timing_row(700, 0, 20)) | (0x7FFFF << 64))
    model.host_descriptor(sched_write(LNK5, 5, 0))
    model.host_descriptor(sched_enable(LNK5, 2) | (0x3FFF << 64) | (1 << 114))
    assert link_read(model, LNK5, SP_START) == 700

    model.host_descriptor(flow_setup(LNK6, 9, 300) | ((1 << 96) - 1) | (0xFF << 114))
    model.host_descriptor(flow_teardown(LNK2, 4) | ((1 << 108) - 1))
    assert model.read(SETUP_COUNT) == (2, OKAY)
    assert model.read(DESC_ERRORS) == (0, OKAY)
    assert model.scoreboard.window_start[LNK6][9] == 300


# ============================================================================
# Schedule table
# ============================================================================

def test_next_sp_is_the_earliest_valid_entry():
    model = RtwtModel()
    assert link_read(model, LNK6, SP_STATUS) == 0

    schedule(model, LNK6, 0, 5000, 0, 100)
    schedule(model, LNK6, 1, 3000, 0, 100)
    model.host_descriptor(sched_write(LNK6, 4, timing_row(4000, 0, 100)))
    model.host_descriptor(sched_write(LNK6, 5, 0))
    assert link_read(model, LNK6, SP_START) == 3000
    assert link_read(model, LNK6, SP_STATUS) == 1

    model.host_descriptor(sched_enable(LNK6, 1, 0))
    assert link_read(model, LNK6, SP_START) == 5000

    model.host_descriptor(sched_enable(LNK6, 2))
    assert link_read(model, LNK6, SP_START) == 4000
    assert link_read(model, LNK5, SP_STATUS) == 0


def test_single_sp_entry_leaves_nothing_scheduled_when_it_ends():
    model = RtwtModel()
    schedule(model, LNK2, 7, 1000, 0, 50)

    set_tsf(model, LNK2, 1049)
    assert link_read(model, LNK2, SP_STATUS) == 1
    assert link_read(model, LNK2, SP_START) == 1000

    set_tsf(model, LNK2, 1050)
    assert link_read(model, LNK2, SP_STATUS) == 0


def test_sp_in_progress_comes_before_a_later_one():
    model = RtwtModel()
    schedule(model, LNK6, 0, 1400, 0, 10)
    schedule(model, LNK6, 1, 1000, 0, 500)
    set_tsf(model, LNK6, 1300)
    assert link_read(model, LNK6, SP_START) == 1000


def test_interval_rolls_over_when_sp_ends():
    model = RtwtModel()
    schedule(model, LNK5, 0, 1000, 500, 100)

    set_tsf(model, LNK5, 1099)
    assert link_read(model, LNK5, SP_START) == 1000

    model.advance_us(1)
    assert link_read(model, LNK5, SP_START) == 1500


def test_interval_rolls_over_past_skipped_sps():
    model = RtwtModel()
    schedule(model, LNK5, 0, 1000, 500, 100)

    # SPs 1000, 1500, 2000 and 2500 have ended by TSF 2700
    set_tsf(model, LNK5, 2700)
    assert link_read(model, LNK5, SP_START) == 3000


def test_interval_rolls_over_many_sps_in_one_write_back():
    model = RtwtModel()
    schedule(model, LNK5, 0, 1000, 500, 100)

    # 20 intervals and 250 us past the first SP
    set_tsf(model, LNK5, 11250)
    assert link_read(model, LNK5, SP_START) == 11500
    assert model.links[LNK5].table.timing(0) == (11500, 500, 100)


@pytest.mark.parametrize("tsf", [1099, 1100, 1599, 1600, 2099, 3100, 1_001_100])
def test_interval_roll_over_matches_adding_the_interval(tsf):
    table = rtwt_model.ScheduleTable()
    table.write_row(0, timing_row(1000, 500, 100))
    table.write_row(1, 0)
    table.set_enable(0, True)

    wake = 1000
    while tsf - wake - 100 >= 0:
        wake += 500
    expected = None if wake == 1000 else wake
    assert table.rolled_wake(0, tsf) == expected


def test_entry_inside_a_long_sp_is_next_when_that_sp_ends():
    model = RtwtModel()
    schedule(model, LNK6, 0, 2000, 10000, 3000)
    schedule(model, LNK6, 1, 2100, 300, 100)
    set_tsf(model, LNK6, 2000)
    assert link_read(model, LNK6, SP_START) == 2000

    model.advance_us(3000)
    assert link_read(model, LNK6, SP_START) == 5100


def test_interval_roll_over_wraps_at_32_bits():
    model = RtwtModel()
    set_tsf(model, LNK6, 0x3_FFFFFF7F)
    schedule(model, LNK6, 5, 0xFFFFFF00, 0x200, 0x80)
    assert link_read(model, LNK6, SP_START) == 0xFFFFFF00

    model.advance_us(1)
    assert link_read(model, LNK6, SP_START) == 0x100


def test_host_schedule_write_beats_engine_update():
    model = RtwtModel()
    schedule(model, LNK6, 3, 1000, 500, 100)
    set_tsf(model, LNK6, 1099)

    model.tick([sched_write(LNK6, 6, timing_row(7000, 500, 100))], microseconds=1)
    assert link_read(model, LNK6, SP_START) == 7000


def test_host_schedule_write_is_evaluated_by_the_next_walk():
    model = RtwtModel()
    schedule(model, LNK6, 3, 1000, 500, 100)
    set_tsf(model, LNK6, 1099)

    # Host value 200: SPs 200 and 700 have ended at TSF 1100, so 1200 is next.
    model.tick([sched_write(LNK6, 6, timing_row(200, 500, 100))], microseconds=1)
    assert link_read(model, LNK6, SP_START) == 1200


def test_host_write_of_member_row_keeps_engine_update():
    model = RtwtModel()
    schedule(model, LNK6, 3, 1000, 500, 100)
    set_tsf(model, LNK6, 1099)

    model.tick([sched_write(LNK6, 7, 0xFF)], microseconds=1)
    assert link_read(model, LNK6, SP_START) == 1500


def test_entry_must_be_written_before_enable():
    model = RtwtModel()
    with pytest.raises(rtwt_model.ProtocolError):
        model.host_descriptor(sched_enable(LNK6, 9))


# ============================================================================
# Cut value and cut commands
# ============================================================================

def test_aggregate_longer_than_window_with_sp_far_away():
    model = RtwtModel(window=48)
    schedule(model, LNK6, 0, 1_000_000, 0, 100)
    model.mpdu_event(LNK6, start_event(5, 2, 100, 0))

    for index in range(64):
        model.mpdu_event(LNK6, mpdu_event(100 * (index + 1)))
        if index < 48:
            assert model.cut_pop(LNK6) == cut_word(index + 1, 1, 5)
        else:
            assert model.cut_pop(LNK6) is None

    assert link_read(model, LNK6, CUT_COUNT) == 48


def test_sp_between_mpdu_w_and_w_plus_1():
    model = RtwtModel(window=48)

    # limit 4898 - 0 - 48 = 4850: the 48th MPDU (4800) fits, the 49th (4900) does not
    schedule(model, LNK5, 0, 4898, 0, 1000)
    model.mpdu_event(LNK5, start_event(9, 4, 0, 0))

    for index in range(48):
        model.mpdu_event(LNK5, mpdu_event(100 * (index + 1)))
    assert pop_all_cuts(model, LNK5) == [cut_word(48, 1, 9)]

    for index in range(48, 64):
        model.mpdu_event(LNK5, mpdu_event(100 * (index + 1)))
    assert pop_all_cuts(model, LNK5) == [cut_word(48, 0, 9)]
    assert link_read(model, LNK5, CUT_COUNT) == 49


def test_sp_between_mpdu_index_w_and_w_plus_1():
    model = RtwtModel(window=48)

    # limit 4950: index 48 (4900) fits, index 49 (5000) does not
    schedule(model, LNK5, 0, 4998, 0, 1000)
    model.mpdu_event(LNK5, start_event(9, 4, 0, 0))

    for index in range(49):
        model.mpdu_event(LNK5, mpdu_event(100 * (index + 1)))
    assert model.cut_pop(LNK5) == cut_word(48, 1, 9)

    model.mpdu_event(LNK5, mpdu_event(5000))
    assert model.cut_pop(LNK5) == cut_word(48, 0, 9)
    assert link_read(model, LNK5, CUT_COUNT) == 49


def test_offset_equal_to_limit_fits():
    model = RtwtModel()

    # limit 348 - 0 - 48 = 300
    schedule(model, LNK2, 0, 348, 0, 10)
    model.mpdu_event(LNK2, start_event(1, 0, 0, 0))
    for offset in (100, 200, 300):
        model.mpdu_event(LNK2, mpdu_event(offset))
    assert pop_all_cuts(model, LNK2) == [cut_word(3, 1, 1)]

    model.mpdu_event(LNK2, mpdu_event(301))
    assert pop_all_cuts(model, LNK2) == [cut_word(3, 0, 1)]


def test_window_of_32_and_64():
    narrow = RtwtModel(window=32)
    narrow.mpdu_event(LNK6, start_event(0, 0, 0, 0))
    for index in range(40):
        narrow.mpdu_event(LNK6, mpdu_event(index))
    assert pop_all_cuts(narrow, LNK6) == [cut_word(32, 1, 0)]

    # limit 6448 - 0 - 48 = 6400: index 63 (6400) fits, index 64 does not
    wide = RtwtModel(window=64)
    schedule(wide, LNK6, 0, 6448, 0, 10)
    wide.mpdu_event(LNK6, start_event(0, 0, 0, 0))
    for index in range(70):
        wide.mpdu_event(LNK6, mpdu_event(100 * (index + 1)))
    assert pop_all_cuts(wide, LNK6) == [cut_word(64, 0, 0)]

    for window in (31, 65):
        with pytest.raises(ValueError):
            RtwtModel(window=window)


def test_every_mpdu_fits_without_sp():
    model = RtwtModel()
    model.mpdu_event(LNK6, start_event(2, 0, 0, 0))
    for offset in (60000, 65000, 65535):
        model.mpdu_event(LNK6, mpdu_event(offset))
    assert pop_all_cuts(model, LNK6) == [cut_word(3, 1, 2)]


def test_sp_already_started_cuts_everything():
    model = RtwtModel()
    set_tsf(model, LNK6, 2000)
    schedule(model, LNK6, 0, 1000, 0, 5000)

    # limit 1000 - 2000 - 48 = -1048
    model.mpdu_event(LNK6, start_event(7, 3, 0, 2000))
    model.mpdu_event(LNK6, mpdu_event(0))
    assert pop_all_cuts(model, LNK6) == [cut_word(0, 0, 7)]


def test_limit_across_a_tsf_bit_24_carry():
    model = RtwtModel()
    set_tsf(model, LNK6, 0x00FFFF00)
    schedule(model, LNK6, 0, 0x01000100, 0, 100)

    # limit 0x01000100 - 0x00FFFF00 - 48 = 0x200 - 48 = 464
    model.mpdu_event(LNK6, start_event(4, 0, 0, 0xFFFF00))
    for offset in (100, 200, 300, 400, 500, 600):
        model.mpdu_event(LNK6, mpdu_event(offset))
    assert model.cut_log(LNK6) == [
        cut_word(1, 1, 4),
        cut_word(2, 1, 4),
        cut_word(3, 1, 4),
        cut_word(4, 1, 4),
        cut_word(4, 0, 4),
    ]


@pytest.mark.parametrize("tsf, ppdu_start, expected", [
    (0x00FFFFF0, 0x000010, 0x01000010),
    (0x01000010, 0xFFFFF0, 0x00FFFFF0),
    (0x12345678, 0x345000, 0x12345000),
    (0xFFFFFFF0, 0x000010, 0x00000010),
    (0x00000010, 0xFFFFF0, 0xFFFFFFF0),
], ids=["ppdu-after-carry", "ppdu-before-carry", "same-high", "ppdu-after-32-bit-wrap",
        "ppdu-before-32-bit-wrap"])
def test_ppdu_start_takes_the_tsf_upper_bits(tsf, ppdu_start, expected):
    assert rtwt_model.ppdu_time(ppdu_start, tsf) == expected


@pytest.mark.parametrize("ahead", [(1 << 23) + 5000, (1 << 24) + 1000, (1 << 31) - 1000])
def test_sp_far_ahead_cuts_nothing(ahead):
    model = RtwtModel()
    set_tsf(model, LNK6, 100)
    schedule(model, LNK6, 0, 100 + ahead, 0, 100)

    model.mpdu_event(LNK6, start_event(5, 0, 0, 100))
    for offset in (500, 1000, 1500, 2000):
        model.mpdu_event(LNK6, mpdu_event(offset))
    assert pop_all_cuts(model, LNK6) == [cut_word(4, 1, 5)]


def test_two_ampdus_with_the_same_cut_both_get_a_command():
    model = RtwtModel()
    send_ampdu(model, LNK5, 1, 0, [100], 1, tag=3)
    send_ampdu(model, LNK5, 1, 1, [100], 1, tag=3)

    assert pop_all_cuts(model, LNK5) == [cut_word(1, 1, 3), cut_word(1, 1, 3)]
    assert link_read(model, LNK5, CUT_COUNT) == 2


def test_newer_command_replaces_unaccepted_one():
    model = RtwtModel()
    model.mpdu_event(LNK2, start_event(15, 0, 0, 0))
    for offset in (10, 20, 30):
        model.mpdu_event(LNK2, mpdu_event(offset))

    assert pop_all_cuts(model, LNK2) == [cut_word(3, 1, 15)]
    assert cut_word(3, 1, 15) >> 12 == 0
    assert link_read(model, LNK2, CUT_COUNT) == 3


def test_sp_change_sends_command_only_while_open():
    model = RtwtModel()
    model.mpdu_event(LNK6, start_event(1, 0, 0, 0))
    for offset in (100, 200, 300, 400):
        model.mpdu_event(LNK6, mpdu_event(offset))
    assert pop_all_cuts(model, LNK6) == [cut_word(4, 1, 1)]

    # limit 298 - 0 - 48 = 250
    schedule(model, LNK6, 0, 298, 0, 10)
    assert pop_all_cuts(model, LNK6) == [cut_word(2, 0, 1)]

    model.mpdu_event(LNK6, end_event(2))
    model.host_descriptor(sched_enable(LNK6, 0, 0))
    assert pop_all_cuts(model, LNK6) == []
    assert link_read(model, LNK6, CUT_COUNT) == 5


def test_ba_response_change_moves_the_cut():
    model = RtwtModel()

    # limit 448 - 0 - 48 = 400, then 448 - 0 - 148 = 300
    schedule(model, LNK5, 0, 448, 0, 10)
    model.mpdu_event(LNK5, start_event(6, 0, 0, 0))
    for offset in (100, 200, 300, 400, 500):
        model.mpdu_event(LNK5, mpdu_event(offset))
    assert pop_all_cuts(model, LNK5) == [cut_word(4, 0, 6)]

    link_write(model, LNK5, BA_RESPONSE, 148)
    assert pop_all_cuts(model, LNK5) == [cut_word(3, 0, 6)]


def test_start_discards_the_open_ampdu():
    model = RtwtModel()
    model.mpdu_event(LNK6, start_event(1, 10, 0, 0))
    model.mpdu_event(LNK6, mpdu_event(10))
    model.mpdu_event(LNK6, mpdu_event(20))
    send_ampdu(model, LNK6, 11, 50, [10, 20], 0)

    assert link_read(model, LNK6, MARK_COUNT) == 1
    assert [(fields["flow"], fields["sn"]) for fields in drained(model)] == [(11, 50), (11, 51)]


def test_events_outside_an_ampdu_are_dropped():
    model = RtwtModel()
    model.mpdu_event(LNK5, mpdu_event(10))
    model.mpdu_event(LNK5, end_event(0))
    model.mpdu_event(LNK5, 0b11 << 46)
    send_ampdu(model, LNK5, 0, 0, [10], 1)
    model.mpdu_event(LNK5, mpdu_event(20))
    model.mpdu_event(LNK5, end_event(1))

    assert link_read(model, LNK5, EVENT_ERRORS) == 5
    assert link_read(model, LNK5, MARK_COUNT) == 1
    assert link_read(model, LNK5, CUT_COUNT) == 1


# ============================================================================
# MARK, BlockAck and SETUP
# ============================================================================

def test_completely_cut_ampdu_is_released_whole():
    model = RtwtModel()
    set_tsf(model, LNK5, 0x1234)
    model.host_descriptor(flow_setup(LNK5, 7, 200))
    send_ampdu(model, LNK5, 7, 200, [10, 20, 30, 40], 0, ppdu_start=0x1234)

    assert drained(model) == [
        {"sn": sn, "flow": 7, "link": LNK5, "zero": 0, "tsf": 0x1234} for sn in (200, 201, 202, 203)
    ]
    assert link_read(model, LNK5, MARK_COUNT) == 1
    assert model.read(RELEASE_COUNT) == (4, OKAY)
    assert model.read(RETRY_COUNT) == (4, OKAY)
    assert model.scoreboard.outstanding(LNK5, 7) == []


def test_mark_releases_the_cut_tail_and_ba_resolves_the_rest():
    model = RtwtModel()
    model.host_descriptor(flow_setup(LNK6, 2, 40))
    send_ampdu(model, LNK6, 2, 40, [10, 20, 30, 40, 50, 60], 3)
    assert released_sns(model) == [43, 44, 45]
    assert model.scoreboard.outstanding(LNK6, 2) == [40, 41, 42]

    send_ba(model, LNK6, 2, 40, 0b101)
    assert released_sns(model) == [41]
    assert link_read(model, LNK6, BA_COUNT) == 1
    assert model.scoreboard.outstanding(LNK6, 2) == []


def test_mark_clears_a_cut_mpdu_still_outstanding():
    model = RtwtModel()
    model.host_descriptor(flow_setup(LNK6, 9, 0))
    send_ampdu(model, LNK6, 9, 0, [10, 20, 30, 40], 4)
    assert released_sns(model) == []

    # SN 2 is sent again and SN 3, still outstanding, is cut with 4 and 5
    send_ampdu(model, LNK6, 9, 2, [10, 20, 30, 40], 1)
    assert released_sns(model) == [3, 4, 5]
    assert model.scoreboard.outstanding(LNK6, 9) == [0, 1, 2]

    send_ba(model, LNK6, 9, 0, 0)
    assert released_sns(model) == [0, 1, 2]


def test_ba_releases_before_ssn_then_by_bitmap():
    model = RtwtModel()
    model.host_descriptor(flow_setup(LNK2, 8, 100))
    send_ampdu(model, LNK2, 8, 100, [1] * 8, 8)

    # SN 100..102 lie before SSN 103; 103..107 use bitmap bits 0..4
    send_ba(model, LNK2, 8, 103, 0b01101)
    assert released_sns(model) == [100, 101, 102, 104, 107]


def test_bitmap_beats_in_order():
    model = RtwtModel()
    send_ampdu(model, LNK6, 5, 0, [1] * 70, 70)
    bitmap = ((1 << 256) - 1) & ~(1 << 3) & ~(1 << 64) & ~(1 << 200)
    send_ba(model, LNK6, 5, 0, bitmap)
    assert released_sns(model) == [3, 64]


def test_ba_cannot_overtake_its_mark():
    model = RtwtModel()
    model.mpdu_event(LNK5, start_event(0, 1, 10, 0))
    for offset in (10, 20, 30, 40):
        model.mpdu_event(LNK5, mpdu_event(offset))
    model.mpdu_event(LNK5, end_event(4))
    send_ba(model, LNK5, 1, 10, 0b0101)

    assert released_sns(model) == [11, 13]


def test_ba_waiting_with_its_mark_is_taken_after_it():
    model = RtwtModel()
    send_ampdu(model, LNK6, 0, 0, [1] * 256, 0)
    assert model.read(RELEASE_COUNT) == (256, OKAY)

    # The pool is full, so the MARK and the BlockAck both wait.
    send_ampdu(model, LNK5, 1, 10, [10, 20, 30, 40], 4)
    send_ba(model, LNK5, 1, 10, 0b0101)
    assert link_read(model, LNK5, MARK_COUNT) == 0
    assert link_read(model, LNK5, BA_COUNT) == 0

    retried = drained(model)
    assert [fields["sn"] for fields in retried if fields["link"] == LNK5] == [11, 13]
    assert link_read(model, LNK5, MARK_COUNT) == 1
    assert link_read(model, LNK5, BA_COUNT) == 1


def test_dropped_items_keep_their_place_while_an_operation_waits():
    model = RtwtModel()
    send_ampdu(model, LNK6, 0, 0, [1] * 256, 0)

    # The pool is full, so the MARK waits behind twenty malformed records and
    # the BlockAck behind twenty stray ENDs
    send_ampdu(model, LNK6, 1, 10, [10, 20, 30, 40], 2)
    for _ in range(20):
        model.ba_beat(LNK6, 0, False)
        model.ba_beat(LNK6, 0, True)
    send_ba(model, LNK6, 1, 10, 0b01)
    for _ in range(20):
        model.mpdu_event(LNK6, end_event(0))
    send_ampdu(model, LNK6, 1, 14, [10, 20], 2)
    assert link_read(model, LNK6, MARK_COUNT) == 1

    retried = drained(model)
    assert [fields["sn"] for fields in retried if fields["flow"] == 1] == [12, 13, 11]
    assert link_read(model, LNK6, MARK_COUNT) == 3
    assert link_read(model, LNK6, BA_COUNT) == 1
    assert link_read(model, LNK6, BA_DROPS) == 20
    assert link_read(model, LNK6, EVENT_ERRORS) == 20


def test_flow_reuse_with_bits_outstanding():
    model = RtwtModel()
    model.host_descriptor(flow_setup(LNK5, 9, 1000))
    send_ampdu(model, LNK5, 9, 1000, [10] * 50, 48)
    assert model.read(RELEASE_COUNT) == (2, OKAY)

    # SN 1048 and 1049 are still queued and go back to the free list.
    model.host_descriptor(flow_setup(LNK5, 9, 0))
    send_ampdu(model, LNK5, 9, 0, [10, 20, 30, 40], 4)
    send_ba(model, LNK5, 9, 0, 0b0111)

    assert drained(model) == [{"sn": 3, "flow": 9, "link": LNK5, "zero": 0, "tsf": 0}]
    assert model.read(SETUP_COUNT) == (2, OKAY)
    assert model.read(RELEASE_COUNT) == (3, OKAY)
    assert model.read(RETRY_COUNT) == (1, OKAY)


def test_teardown_discards_queued_retries():
    model = RtwtModel()
    model.host_descriptor(flow_setup(LNK2, 6, 500))
    send_ampdu(model, LNK2, 6, 500, [10, 20, 30], 1)
    model.host_descriptor(flow_teardown(LNK2, 6))

    assert model.retry_pop() is None
    assert model.scoreboard.outstanding(LNK2, 6) == []
    assert model.scoreboard.window_start[LNK2][6] == 0


def test_ba_for_flow_with_nothing_outstanding():
    model = RtwtModel()
    send_ba(model, LNK2, 4, 1000, 0)
    assert model.retry_pop() is None
    assert link_read(model, LNK2, BA_COUNT) == 1

    # The window start is now 1000, so the new bits read as SN 1000..1003.
    send_ampdu(model, LNK2, 4, 1000, [10, 20, 30, 40], 4)
    send_ba(model, LNK2, 4, 1004, 0)
    assert released_sns(model) == [1000, 1001, 1002, 1003]


def test_sn_wrap_in_blockack():
    model = RtwtModel()
    model.host_descriptor(flow_setup(LNK6, 3, 4090))
    send_ampdu(model, LNK6, 3, 4090, [1] * 10, 10)

    # bitmap bits 0..5 stand for SN 4094, 4095, 0, 1, 2, 3
    send_ba(model, LNK6, 3, 4094, 0b110101)
    assert released_sns(model) == [4090, 4091, 4092, 4093, 4095, 1]


def test_sn_wrap_in_mark():
    model = RtwtModel()
    model.host_descriptor(flow_setup(LNK6, 4, 4094))
    send_ampdu(model, LNK6, 4, 4094, [1] * 5, 2)
    assert released_sns(model) == [0, 1, 2]
    assert model.scoreboard.outstanding(LNK6, 4) == [4094, 4095]


def test_blockack_five_beat_rule():
    model = RtwtModel()
    send_ampdu(model, LNK5, 2, 0, [1, 2], 2)

    # last on the third beat
    for index in range(3):
        model.ba_beat(LNK5, 2, index == 2)
    assert link_read(model, LNK5, BA_DROPS) == 1

    # no last on the fifth beat, last on the eighth
    for index in range(8):
        model.ba_beat(LNK5, 2, index == 7)
    assert link_read(model, LNK5, BA_DROPS) == 2
    assert link_read(model, LNK5, BA_COUNT) == 0

    send_ba(model, LNK5, 2, 0, 0b10)
    assert link_read(model, LNK5, BA_COUNT) == 1
    assert released_sns(model) == [0]


# ============================================================================
# Retry port
# ============================================================================

def test_retry_descriptor_fields():
    model = RtwtModel()
    set_tsf(model, LNK2, 0x1_2345_6789)
    send_ampdu(model, LNK2, 63, 4095, [5], 0)
    word = model.retry_pop()
    assert word == 4095 | (63 << 12) | (LNK2 << 18) | (0x23456789 << 32)


def test_flows_are_served_round_robin():
    model = RtwtModel()
    send_ampdu(model, LNK6, 1, 10, [1, 2, 3], 0)
    send_ampdu(model, LNK6, 2, 20, [1, 2, 3], 0)
    send_ampdu(model, LNK5, 1, 30, [1, 2, 3], 0)

    retried = drained(model)
    for turn in range(3):
        served = retried[3 * turn:3 * turn + 3]
        assert sorted((fields["link"], fields["flow"]) for fields in served) == [(0, 1), (0, 2), (1, 1)]
    assert [fields["sn"] for fields in retried if fields["link"] == LNK6 and fields["flow"] == 2] == [20, 21, 22]


def test_pool_of_256_loses_nothing():
    model = RtwtModel()
    send_ampdu(model, LNK6, 0, 0, [1] * 256, 0)
    send_ampdu(model, LNK6, 1, 0, [1] * 44, 0)
    assert model.read(RELEASE_COUNT) == (256, OKAY)
    assert link_read(model, LNK6, MARK_COUNT) == 1

    retried = drained(model)
    assert [fields["sn"] for fields in retried if fields["flow"] == 0] == list(range(256))
    assert [fields["sn"] for fields in retried if fields["flow"] == 1] == list(range(44))
    assert model.read(RELEASE_COUNT) == (300, OKAY)
    assert model.read(RETRY_COUNT) == (300, OKAY)
    assert link_read(model, LNK6, MARK_COUNT) == 2


# ============================================================================
# Quiet elements
# ============================================================================

TBTT = 1_000_000
BEACON_US = 20 * 1024


def quiet_model(start, duration, interval, quiet_ctrl=1):
    model = RtwtModel()
    link_write(model, LNK6, BEACON_INT, 20)
    link_write(model, LNK6, NEXT_TBTT, TBTT)
    link_write(model, LNK6, QUIET_CTRL, quiet_ctrl)
    schedule(model, LNK6, 0, start, interval, duration)
    return model


@pytest.mark.parametrize("start, duration, interval, expected", [
    (TBTT + BEACON_US, 3000, 0, quiet_word(1, 0, 3, 0, TBTT)),
    (TBTT + BEACON_US + 1023, 1, 0, quiet_word(1, 0, 1, 0, TBTT)),
    (TBTT + BEACON_US + 1024, 1, 0, quiet_word(1, 0, 1, 1, TBTT)),
    (TBTT + 2 * BEACON_US - 1, 1, 0, quiet_word(1, 0, 1, 19, TBTT)),
    (TBTT + 3 * BEACON_US + 5000, 2000, 2 * BEACON_US, quiet_word(3, 2, 3, 4, TBTT)),
    (TBTT + 3 * BEACON_US + 5000, 2000, 30000, quiet_word(3, 0, 3, 4, TBTT)),
    (TBTT + 255 * BEACON_US, 1024, 0, quiet_word(255, 0, 1, 0, TBTT)),
    (TBTT + 5000, 2000, 2 * BEACON_US, quiet_word(2, 2, 3, 4, TBTT)),
    (TBTT, 1000, BEACON_US, quiet_word(1, 1, 1, 0, TBTT)),
], ids=["next-tbtt", "last-us-of-first-tu", "second-tu", "last-us-of-interval", "period-2",
        "period-0", "count-255", "repetition-of-period-2", "repetition-of-period-1"])
def test_quiet_element(start, duration, interval, expected):
    model = quiet_model(start, duration, interval)
    assert model.quiet_pop(LNK6) == expected
    assert model.quiet_pop(LNK6) is None


@pytest.mark.parametrize("start, interval, quiet_ctrl", [
    (TBTT - 1000, 0, 1),
    (TBTT, 0, 1),
    (TBTT + BEACON_US - 1, 0, 1),
    (TBTT + 5000, 30000, 1),
    (TBTT + 256 * BEACON_US, 0, 1),
    (TBTT + BEACON_US + 5000, 0, 0),
], ids=["sp-before-tbtt", "single-sp-at-tbtt", "single-sp-in-first-interval",
        "interval-not-a-multiple", "count-256", "output-disabled"])
def test_no_quiet_element(start, interval, quiet_ctrl):
    model = quiet_model(start, 1000, interval, quiet_ctrl)
    assert model.quiet_pop(LNK6) is None


def test_no_quiet_element_without_sp():
    model = RtwtModel()
    link_write(model, LNK6, NEXT_TBTT, TBTT)
    assert model.quiet_pop(LNK6) is None


def test_quiet_element_follows_tbtt():
    model = RtwtModel()
    link_write(model, LNK6, BEACON_INT, 20)
    link_write(model, LNK6, NEXT_TBTT, 100_000)
    schedule(model, LNK6, 0, 150_000, 0, 1000)

    # 50000 us ahead: two beacon intervals, then 9040 us, offset 8 TU
    assert model.quiet_pop(LNK6) == quiet_word(2, 0, 2, 8, 100_000)

    model.advance_us(100_000)
    assert link_read(model, LNK6, NEXT_TBTT) == 120_480
    assert model.quiet_pop(LNK6) == quiet_word(1, 0, 2, 8, 120_480)


def test_newer_quiet_element_replaces_unaccepted_one():
    model = quiet_model(TBTT + BEACON_US + 5000, 1000, 0)
    assert model.quiet_offered(LNK6) == quiet_word(1, 0, 2, 4, TBTT)

    model.host_descriptor(sched_write(LNK6, 0, timing_row(TBTT + BEACON_US + 9000, 0, 1000)))
    assert model.quiet_pop(LNK6) == quiet_word(1, 0, 2, 8, TBTT)
    assert model.quiet_pop(LNK6) is None

    model.host_descriptor(sched_write(LNK6, 0, timing_row(TBTT + BEACON_US + 9000, 0, 1000)))
    assert model.quiet_pop(LNK6) is None


# ============================================================================
# Registers
# ============================================================================

def test_register_reset_values():
    model = RtwtModel()
    expected = {
        ID: 0x52545701, TSF_PRESCALE: 800, GATE_HOLD: 16,
        DESC_ERRORS: 0, SETUP_COUNT: 0, RELEASE_COUNT: 0, RETRY_COUNT: 0,
    }
    for address, value in expected.items():
        assert model.read(address) == (value, OKAY)
    assert model.read(STATUS) == (1, OKAY)

    link_expected = {
        BA_RESPONSE: 48, BEACON_INT: 100, TSF_LO: 0, TSF_HI: 0,
        QUIET_CTRL: 1, SP_START: 0, SP_STATUS: 0, BA_COUNT: 0, MARK_COUNT: 0,
        CUT_COUNT: 0, BA_DROPS: 0, EVENT_ERRORS: 0,
    }
    for base in LINK_BASE:
        for offset, value in link_expected.items():
            assert model.read(base + offset) == (value, OKAY)

        # TSF 0 has reached the reset TBTT of 0, so it has moved on by one
        # beacon interval of 100 TU.
        assert model.read(base + NEXT_TBTT) == (100 * 1024, OKAY)


def test_unmapped_addresses_answer_slverr():
    model = RtwtModel()
    for address in (0x020, 0x0FC, 0x034 + 0x100, 0x3FC, 0x400, 0xFFC):
        assert model.read(address) == (0, SLVERR)
        assert model.write(address, 0xFFFFFFFF) == SLVERR


def test_read_only_writes_are_ignored():
    model = RtwtModel()
    assert model.write(ID, 0) == OKAY
    assert model.write(LINK_BASE[LNK5] + SP_STATUS, 1) == OKAY
    assert model.write(RETRY_COUNT, 7) == OKAY
    assert model.read(ID) == (0x52545701, OKAY)
    assert link_read(model, LNK5, SP_STATUS) == 0
    assert model.read(RETRY_COUNT) == (0, OKAY)


def test_write_strobes_per_byte():
    model = RtwtModel()
    assert model.write(TSF_PRESCALE, 0xFFFF1234, strobe=0b0001) == OKAY
    assert model.read(TSF_PRESCALE) == (0x0334, OKAY)

    assert model.write(LINK_BASE[LNK2] + BA_RESPONSE, 0xABCD, strobe=0b0010) == OKAY
    assert link_read(model, LNK2, BA_RESPONSE) == 0xAB30


def test_tsf_low_read_takes_high_snapshot():
    model = RtwtModel()
    set_tsf(model, LNK5, 0x5_FFFFFFF0)
    assert link_read(model, LNK5, TSF_LO) == 0xFFFFFFF0

    model.advance_us(0x20)
    assert link_read(model, LNK5, TSF_HI) == 5
    assert link_read(model, LNK5, TSF_LO) == 0x10
    assert link_read(model, LNK5, TSF_HI) == 6


def test_read_and_write_in_one_cycle_returns_old_value():
    model = RtwtModel()
    address = LINK_BASE[LNK6] + BA_RESPONSE
    assert model.access(address, address, 100) == (48, OKAY, OKAY)
    assert link_read(model, LNK6, BA_RESPONSE) == 100


def test_tsf_prescale():
    model = RtwtModel()
    model.write(TSF_PRESCALE, 4)
    model.run_core_cycles(10)
    assert link_read(model, LNK6, TSF_LO) == 2
    model.run_core_cycles(2)
    assert link_read(model, LNK2, TSF_LO) == 3

    model.write(TSF_PRESCALE, 0)
    model.run_core_cycles(3)
    assert link_read(model, LNK5, TSF_LO) == 6


# ============================================================================
# Resets
# ============================================================================

def test_ctl_reset_restores_registers_and_keeps_counters():
    model = RtwtModel()
    model.write(TSF_PRESCALE, 10)
    link_write(model, LNK5, BA_RESPONSE, 60)
    set_tsf(model, LNK5, 0x7_00000001)
    model.host_descriptor(0)

    model.ctl_reset()
    assert model.read(TSF_PRESCALE) == (800, OKAY)
    assert link_read(model, LNK5, BA_RESPONSE) == 48
    assert model.read(DESC_ERRORS) == (1, OKAY)
    assert link_read(model, LNK5, TSF_LO) == 1
    assert link_read(model, LNK5, TSF_HI) == 7


def test_core_reset_clears_core_state_and_keeps_registers():
    model = RtwtModel()
    link_write(model, LNK6, BA_RESPONSE, 60)
    set_tsf(model, LNK6, 5000)
    schedule(model, LNK6, 0, 9000, 0, 10)
    model.host_descriptor(0)
    send_ampdu(model, LNK6, 1, 0, [1, 2, 3], 2)

    model.core_reset()
    assert link_read(model, LNK6, BA_RESPONSE) == 60
    assert link_read(model, LNK6, TSF_LO) == 0
    assert link_read(model, LNK6, SP_STATUS) == 0
    assert link_read(model, LNK6, MARK_COUNT) == 0
    assert model.read(DESC_ERRORS) == (0, OKAY)
    assert model.retry_pop() is None

    # Rows were cleared, so this BlockAck releases nothing.
    send_ba(model, LNK6, 1, 0, 0)
    assert model.retry_pop() is None

    model.mpdu_event(LNK6, mpdu_event(10))
    assert link_read(model, LNK6, EVENT_ERRORS) == 1


def test_link_reset_drops_partial_state():
    model = RtwtModel()
    send_ampdu(model, LNK5, 3, 0, [1, 2], 2)
    send_ampdu(model, LNK6, 3, 0, [1, 2], 2)

    # three beats before the reset, the last two after it
    beats = [3, 0, 0, 0, 0]
    for beat in beats[:3]:
        model.ba_beat(LNK5, beat, False)
    model.mpdu_event(LNK5, start_event(0, 3, 2, 0))
    model.mpdu_event(LNK5, mpdu_event(5))

    model.link_reset(LNK5)
    model.ba_beat(LNK5, beats[3], False)
    model.ba_beat(LNK5, beats[4], True)
    assert link_read(model, LNK5, BA_DROPS) == 1

    model.mpdu_event(LNK5, mpdu_event(6))
    model.mpdu_event(LNK5, end_event(1))
    assert link_read(model, LNK5, EVENT_ERRORS) == 2
    assert link_read(model, LNK5, MARK_COUNT) == 1

    send_ba(model, LNK5, 3, 0, 0b01)
    send_ba(model, LNK6, 3, 0, 0b10)
    assert sorted((fields["link"], fields["sn"]) for fields in drained(model)) == [(LNK6, 0), (LNK5, 1)]
