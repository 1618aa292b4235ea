import numpy as np
import pytest

import ppm_model as pm
from ppm_model import registers as reg
from ppm_model.lane import LaneResult
from ppm_model.search import best_word, finish_search, SearchOutcome


def result(hyp, guard, energy, header=0, phase=3, lane=None):
    return LaneResult(hyp if lane is None else lane, hyp, guard, energy, phase, 100, header)


def test_rank_cross_multiplication_and_lower_index_on_tie():
    results = {2: result(2, 10, 50), 5: result(5, 20, 100), 9: result(9, 30, 140)}
    best, _ = pm.rank(results)
    assert best == 2                              # 50/10 = 100/20 > 140/30
    results[9] = result(9, 30, 151)
    assert pm.rank(results)[0] == 9


def test_rank_zero_energy_never_wins():
    results = {0: result(0, 0, 0), 1: result(1, 500, 1)}
    assert pm.rank(results)[0] == 1
    assert pm.rank({0: result(0, 0, 0), 1: result(1, 5, 0)}) == (None, [])


def test_rank_zero_guard_beats_any_finite_ratio():
    results = {0: result(0, 1, 1000), 7: result(7, 0, 1)}
    assert pm.rank(results)[0] == 7
    results[3] = result(3, 0, 5)                  # both infinite: lower index
    assert pm.rank(results)[0] == 3


def test_candidates_by_period_then_header_then_index():
    # M*W = 128 for hypotheses 1 (16, 8) and 4 (32, 4); 64 for hypothesis 0
    results = {0: result(0, 100, 200), 1: result(1, 10, 500, header=3),
               4: result(4, 10, 400, header=9), 6: result(6, 10, 10, header=16)}
    best, candidates = pm.rank(results)
    assert best == 1
    assert candidates == [4, 1]
    assert best_word(best, candidates) == 0x1 | 2 << 4 | 4 << 8 | 1 << 12
    results[4] = result(4, 10, 400, header=3)
    assert pm.rank(results)[1] == [1, 4]


def test_four_candidates_and_register_words():
    # M*W = 256: hypotheses 2 (16, 16), 5 (32, 8), 8 (64, 4); 3 has 512
    results = {2: result(2, 10, 90, header=1), 5: result(5, 10, 95, header=2),
               8: result(8, 10, 100, header=2, phase=45), 3: result(3, 1, 1000)}
    outcome = SearchOutcome(0, 64, 1)
    outcome.lane_results = list(results.values())
    finish_search(outcome)
    assert outcome.best == 3
    results.pop(3)
    outcome = SearchOutcome(0, 64, 1)
    outcome.lane_results = list(results.values())
    finish_search(outcome)
    assert outcome.best == 8
    assert outcome.candidates == [5, 8, 2]
    assert outcome.best_word == 8 | 3 << 4 | 5 << 8 | 8 << 12 | 2 << 16
    assert outcome.best_offset == 45 * 4
    assert outcome.res[4 * 8 + 0] == 10
    assert outcome.res[4 * 8 + 1] == 100
    assert outcome.res[4 * 8 + 2] == 45 | 100 << 16
    assert outcome.res[4 * 8 + 3] == 2 | 8 << 8 | 1 << 16
    assert outcome.res[4 * 0 + 3] == 0


def test_no_signal_gives_zero_best():
    outcome = SearchOutcome(0, 64, 1)
    outcome.lane_results = [result(h, 0, 0) for h in range(16)]
    finish_search(outcome)
    assert outcome.no_signal and outcome.best_word == 0 and outcome.best_offset == 0


def test_duplicate_hypothesis_takes_lowest_lane():
    outcome = SearchOutcome(0, 64, 1)
    outcome.lane_results = [result(0, 5, 50, lane=3), result(0, 5, 70, lane=1)]
    finish_search(outcome)
    assert outcome.results[0].lane == 1


def test_hypothesis_assignment():
    assert pm.assign_hypotheses(16, False, [0] * 16, 0) == list(range(16))
    first = pm.assign_hypotheses(8, False, [0] * 16, 0)
    second = pm.assign_hypotheses(8, False, [0] * 16, 1)
    assert first == [0, 1, 4, 5, 8, 9, 12, 13]
    assert second == [2, 3, 6, 7, 10, 11, 14, 15]
    for lane in range(8):
        assert pm.HYPOTHESES[first[lane]].P == pm.HYPOTHESES[second[lane]].P
    assert pm.assign_hypotheses(8, True, list(range(15, -1, -1)), 0) == list(range(15, 7, -1))


def acquisition(writes, cycles=3000, n_lanes=16, bins=None):
    history = reg.History(writes)
    requests = [c for c, addr, data in writes if addr == reg.SEARCH and data & 1]
    if bins is None:
        bins = np.ones((cycles, 16), np.int64)
    run = pm.Acquisition(bins, cycles, history, requests, n_lanes)
    run.run()
    return run


def test_first_dwell_on_grid_and_busy_drop():
    run = acquisition([(0, reg.DWELL, 512), (63, reg.SEARCH, 1), (100, reg.SEARCH, 1),
                       (700, reg.SEARCH, 1)])
    assert [s.start_cycle for s in run.searches] == [64, 704]
    assert run.searches[0].end_cycle == 576
    assert run.dropped == [100]
    assert pm.rules.first_dwell_start(64) == 128


def test_eight_lanes_take_two_dwells():
    run = acquisition([(0, reg.DWELL, 512), (10, reg.SEARCH, 1)], n_lanes=8)
    search = run.searches[0]
    assert search.end_cycle == 64 + 1024
    assert sorted(search.results) == list(range(16))


def test_manual_single_dwell_and_dwell_minimum():
    writes = [(0, reg.DWELL, 100), (0, reg.CTRL, reg.MANUAL_HYP)]
    writes += [(0, reg.LANE_HYP + lane, 6) for lane in range(16)]
    run = acquisition(writes, n_lanes=8)
    assert run.searches == []
    run = acquisition(writes + [(5, reg.SEARCH, 1)], n_lanes=8)
    search = run.searches[0]
    assert search.end_cycle == 64 + 512
    assert list(search.results) == [6]


def test_continuous_dwelling_and_abandon():
    writes = [(0, reg.DWELL, 512), (0, reg.CTRL, reg.ACQ_EN), (1, reg.SEARCH, 1),
              (700, reg.SEARCH, 1)]
    run = acquisition(writes)
    kinds = [(d.start, d.kind) for d in run.dwells]
    assert kinds[:3] == [(64, "search"), (576, "continuous abandoned"), (704, "search")]
    # the continuous dwell was cut, so the second search latches the phase of the first
    assert run.searches[1].end_cycle == 1216


def test_busy_until_results():
    writes = [(0, reg.DWELL, 512), (5, reg.SEARCH, 1), (600, reg.SEARCH, 1), (700, reg.SEARCH, 1)]
    history = reg.History(writes)
    run = pm.Acquisition(np.ones((3000, 16), np.int64), 3000, history, [5, 600, 700], 16, 64)
    run.run()
    assert run.dropped == [600]
    assert [s.start_cycle for s in run.searches] == [64, 704]


@pytest.mark.parametrize("group", [[1, 4], [2, 5, 8], [3, 6, 9, 12], [7, 10, 13], [11, 14]])
def test_tie_in_each_period_group(group):
    results = {hyp: result(hyp, 40, 400) for hyp in group}
    results[0] = result(0, 40, 399)
    best, candidates = pm.rank(results)
    assert best == group[0]
    assert candidates == group
    results[group[-1]] = result(group[-1], 40, 400, header=16)
    assert pm.rank(results) == (group[0], [group[-1]] + group[:-1])


def test_period_group_folds_alike():
    # order 32 at W = 4 with its guard on an 8-bin boundary
    order32, order16 = pm.HYPOTHESES[4], pm.HYPOTHESES[1]
    bins = np.zeros(64 * 16 + 1024 * 16, np.int64)
    first = 16 * 64 + 6 * 4
    for k in range(100):
        start = first + k * 160 + (k * 7 % 32) * 4
        bins[start:start + 4] = 2
    a = pm.evaluate(pm.fold(bins, 64, 1024, order32).histogram, order32)
    b = pm.evaluate(pm.fold(bins, 64, 1024, order16).histogram, order16)
    assert (a.energy, a.guard) == (b.energy, b.guard) and a.guard == 0
    assert a.phase * 4 == b.phase * 8
    results = {4: result(4, a.guard, a.energy), 1: result(1, b.guard, b.energy)}
    assert pm.rank(results) == (1, [1, 4])
