import ppm_model as pm
from ppm_model import registers as reg


def tracker(order, width, offset, ctrl=reg.RX_EN, loop=None):
    track = pm.Tracking(trace=True)
    if loop is not None:
        track.write(0, reg.LOOP, loop)
    track.write(0, reg.MODE, reg.mode_word(order, width, offset))
    track.write(0, reg.CTRL, ctrl)
    return track


def slots_by_cycle(track):
    table = {}
    for slot in track.slots:
        table.setdefault(slot.cycle, []).append(slot)
    return table


def test_slot_split_count_and_error():
    track = tracker(0, 0, 0)
    track.step(0, [1, 2, 3, 4] * 4)
    slots = slots_by_cycle(track)[0]
    assert [s.number for s in slots] == [0, 1, 2, 3]
    assert [s.count for s in slots] == [10] * 4
    assert [s.error for s in slots] == [(3 + 4) - (1 + 2)] * 4


def test_sym_bin_from_offset_and_slot_numbers():
    # offset 77: bin 0 of cycle 0 has index 3
    track = tracker(0, 0, 77)
    assert track.index == 3
    track.step(0, [1] * 16)
    slots = slots_by_cycle(track)[0]
    assert [(s.number, s.count) for s in slots] == [(0, 1), (1, 4), (2, 4), (3, 4)]
    assert track.track_offset == 77


def test_five_slots_in_a_cycle_after_an_earlier_move():
    track = tracker(0, 0, 77)
    track.decisions[1] = -1                   # index 19, last of slot 4, is skipped
    track.step(0, [1] * 16)
    track.step(1, [1] * 16)
    slots = slots_by_cycle(track)
    assert [s.number for s in slots[0]] == [0, 1, 2, 3]
    assert [s.number for s in slots[1]] == [4, 5, 6, 7, 8]
    assert slots[1][0].count == 3
    assert slots[1][0].error == 1 - 2        # index 18 late, 16 and 17 early
    assert track.track_offset == (77 - 1) % 80


def test_later_move_repeats_last_index_and_defers_completion():
    track = tracker(0, 0, 0)
    track.decisions[1] = 1                    # index 15 repeats as bin 0 of cycle 1
    track.step(0, [1] * 16)
    track.step(1, [2] + [1] * 15)
    slots = slots_by_cycle(track)
    assert [s.number for s in slots[0]] == [0, 1, 2]
    assert [(s.number, s.count, s.error) for s in slots[1]] == [(3, 6, 2), (4, 4, 0),
                                                                 (5, 4, 0), (6, 4, 0)]
    assert track.track_offset == 1


def test_later_move_inside_a_slot_gives_five_bins():
    track = tracker(0, 0, 2)                  # bin 0 of cycle 0 has index 78
    track.decisions[1] = 1                    # index 93 mod 80 = 13 repeats
    track.step(0, [1] * 16)
    track.step(1, [1] * 16)
    slots = slots_by_cycle(track)
    assert [(s.number, s.count) for s in slots[1]] == [(3, 5), (4, 4), (5, 4), (6, 4)]


def test_skip_at_symbol_end_completes_guard_slot_next_cycle():
    # bin 15 of cycle 0 has index 78, so 79 is skipped and the symbol wraps
    track = tracker(0, 0, (16 * 0 - 63) % 80)
    track.decisions[1] = -1
    track.step(0, [1] * 16)
    track.step(1, [1] * 16)
    slots = slots_by_cycle(track)
    assert slots[1][0].number == 19 and slots[1][0].count == 3
    assert [s.number for s in slots[1][1:]] == [0, 1, 2, 3]


def test_partial_first_slot_after_restart():
    track = tracker(0, 1, 0)                  # W = 8
    track.step(0, [1] * 16)
    track.write(1, reg.MODE, reg.mode_word(0, 1, (16 - 4) % 160))  # index 4 at cycle 1
    track.step(1, [2] * 16)
    slots = slots_by_cycle(track)[1]
    assert [(s.number, s.count) for s in slots] == [(0, 8), (1, 16)]


def test_codeword_switch_continues_index_in_new_mode():
    track = tracker(0, 0, 0)
    track.locked = True
    track.sending = True
    track.symbol_in_codeword = 63
    track.write(0, reg.CW_LEN, 64)
    track.write(0, reg.MODE, reg.mode_word(1, 1, 999))
    assert track.pending is not None
    track.index = 72                          # bin 8 wraps to a new codeword
    track.step(0, [1] * 16)
    assert track.switches == [(0, 8, 5)]
    assert track.hyp.index == 5 and track.index == 8
    assert track.track_offset == 8 % track.hyp.NW
    slots = slots_by_cycle(track)[0]
    assert [(s.hyp, s.number, s.count) for s in slots] == [(0, 18, 4), (0, 19, 4), (5, 0, 8)]
    assert slots[2].first and not slots[0].first
