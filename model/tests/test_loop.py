import ppm_model as pm
from ppm_model import registers as reg
from ppm_model.tracking import loop_update

LOOP = {"t_shift": 4, "kp_shift": 1, "ki_shift": 2}


def test_loop_formulas_by_hand():
    acc, integ = 0, 0
    expected = [(10, 20, 10, 1), (0, 6, 10, 0), (-7, -6, 3, 0), (-20, -46, -17, -1),
                (0, -35, -17, -1)]
    for error, acc_next, integ_next, dec in expected:
        acc, integ, got = loop_update(acc, integ, error, LOOP)
        assert (acc, integ, got) == (acc_next, integ_next, dec)


def test_decision_at_exact_threshold():
    assert loop_update(0, 0, 8, LOOP)[2] == 1          # acc = 16
    assert loop_update(0, 0, -8, LOOP)[2] == -1
    assert loop_update(0, 0, 7, LOOP)[2] == 0
    assert loop_update(0, 0, -7, LOOP)[2] == 0


def test_loop_saturates_at_24_bits():
    loop = {"t_shift": 15, "kp_shift": 10, "ki_shift": 0}
    acc, integ, dec = loop_update((1 << 23) - 10, (1 << 23) - 1, 100, loop)
    assert acc == (1 << 23) - 1 and integ == (1 << 23) - 1 and dec == 1
    acc, integ, dec = loop_update(-(1 << 23), -(1 << 23), -100, loop)
    assert acc == -(1 << 23) and integ == -(1 << 23) and dec == -1


def late_tracker(loop_word=0x0004_F001, ctrl=reg.RX_EN | reg.LOOP_EN):
    track = pm.Tracking(trace=True)
    track.write(0, reg.LOOP, loop_word)
    track.write(0, reg.MODE, reg.mode_word(0, 0, 0))
    track.write(0, reg.CTRL, ctrl)
    return track


def test_bins_of_cycle_i_move_the_boundary_for_cycle_i_plus_4():
    track = late_tracker()
    offsets = {}
    for cycle in range(20):
        bins = [0, 0, 7, 7] * 4 if cycle == 10 else [0] * 16
        track.step(cycle, bins)
        offsets[cycle + 1] = track.track_offset
    assert track.moves[0] == (14, 1)
    assert offsets[13] == 0 and offsets[14] == 1
    # error 56, threshold 16: acc 56, 40, 24, 8 gives three moves
    assert track.moves == [(14, 1), (15, 1), (16, 1)]
    assert offsets[17] == 3


def test_slots_below_threshold_and_loop_disabled_do_not_move():
    track = late_tracker(loop_word=0x0004_F000 | 15)
    for cycle in range(20):
        track.step(cycle, [0, 0, 7, 7] * 4 if cycle == 10 else [0] * 16)
    assert track.moves == []
    track = late_tracker(loop_word=0x0004_F000 | 14)     # count 14 is enough
    for cycle in range(20):
        track.step(cycle, [0, 0, 7, 7] * 4 if cycle == 10 else [0] * 16)
    assert track.moves[0] == (14, 1)
    track = late_tracker(ctrl=reg.RX_EN)
    for cycle in range(20):
        track.step(cycle, [0, 0, 7, 7] * 4 if cycle == 10 else [0] * 16)
    assert track.moves == [] and track.acc == 0


def test_early_error_moves_earlier():
    track = late_tracker()
    for cycle in range(12):
        track.step(cycle, [7, 7, 0, 0] * 4 if cycle == 5 else [0] * 16)
    assert track.moves[0] == (9, -1)
    assert track.track_offset == 80 - 3


def test_restart_clears_loop_and_drops_moves_in_flight():
    track = late_tracker()
    for cycle in range(12):
        track.step(cycle, [0, 0, 7, 7] * 4 if cycle == 10 else [0] * 16)
    assert track.acc > 0 and track.decisions
    track.write(12, reg.MODE, reg.mode_word(0, 0, 0))
    assert track.acc == 0 and track.integ == 0 and not track.decisions
    for cycle in range(12, 20):
        track.step(cycle, [0] * 16)
    assert track.moves == []
