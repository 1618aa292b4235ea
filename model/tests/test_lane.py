import numpy as np
import pytest

import ppm_model as pm
from ppm_model import Hypothesis


def stream(cycles):
    return np.zeros(cycles * 16, dtype=np.int64)


def test_position_in_global_frame():
    hyp = Hypothesis(0, 0)                     # NW = 80
    assert pm.position(0, 0, hyp) == 0
    assert pm.position(0, 5, hyp) == 1
    assert pm.position(4, 15, hyp) == 19       # bin 79
    assert pm.position(5, 0, hyp) == 0         # bin 80
    wide = Hypothesis(3, 3)                    # NW = 5120, W = 32
    assert pm.position(319, 15, wide) == 159
    assert pm.position(64, 0, wide) == 32      # bin 1024
    assert pm.sym_bin_for_offset(10, 77, hyp) == 3
    assert pm.offset_for_sym_bin(10, 3, hyp) == 77
    assert pm.frame.frame_counter(641) == 1


@pytest.mark.parametrize("index, periods", [(0, 102), (1, 51), (3, 12), (12, 12), (15, 1)])
def test_whole_periods_only(index, periods):
    hyp = Hypothesis.from_index(index)
    assert pm.fold(stream(640), 64, 512, hyp).periods == periods


def test_fold_starts_at_dwell_word_and_stops_after_k_periods():
    hyp = Hypothesis(0, 0)                     # T = 5 cycles
    bins = stream(700)
    bins[16 * 63 + 15] = 7                     # before the dwell
    bins[16 * 64] = 1                          # first bin, position (1024 mod 80) / 4 = 16
    bins[16 * 64 + 80 * 101 + 5] = 3           # period 101, position 17
    bins[16 * (64 + 510)] = 7                  # cycle 510 of the dwell, past K * T = 510
    folded = pm.fold(bins, 64, 512, hyp)
    assert folded.periods == 102
    expected = np.zeros(20, int)
    expected[16] = 1
    expected[17] = 3
    assert folded.histogram.tolist() == expected.tolist()


def test_saturation_stop_after_period_n():
    hyp = Hypothesis(0, 0)
    bins = stream(600)
    for period in range(102):
        base = 16 * 64 + 80 * period
        bins[base:base + 4] = 7                # position 16 gets 28 a period
        bins[base + 8] = 1                     # position 18 gets 1
    folded = pm.fold(bins, 64, 512, hyp)
    # 28 * 10 = 280 passes 255 in period 9, so periods 0 to 9 are folded
    assert folded.periods == 10
    assert folded.histogram[16] == 255
    assert folded.histogram[18] == 10          # written later in period 9 too


def test_exact_255_stops_too():
    hyp = Hypothesis(0, 0)
    bins = stream(600)
    for period in range(102):
        base = 16 * 64 + 80 * period
        bins[base:base + 3] = 5 if period < 17 else 0
    folded = pm.fold(bins, 64, 512, hyp)
    assert folded.periods == 17                # 15 * 17 = 255 in period 16
    assert folded.histogram[16] == 255


def test_evaluate_smallest_g_on_tie_and_phase_wrap():
    hyp = Hypothesis(0, 0)                     # N = 20, guard of 4
    histogram = np.full(20, 10)
    histogram[[18, 19, 0, 1]] = 0              # g = 18, wraps
    histogram[[6, 7, 8, 9]] = 0                # g = 6, equal, smaller
    result = pm.evaluate(histogram, hyp)
    assert (result.guard, result.guard_start, result.phase) == (0, 6, 10)
    assert result.energy == 120
    histogram[[6, 7, 8, 9]] = 1
    result = pm.evaluate(histogram, hyp)
    assert (result.guard, result.guard_start, result.phase) == (0, 18, 2)


@pytest.mark.parametrize("order", range(4))
@pytest.mark.parametrize("offset", range(4))
def test_guard_at_every_offset_inside_a_word(order, offset):
    hyp = Hypothesis(order, 0)
    rng = np.random.default_rng(order * 4 + offset)
    histogram = rng.integers(20, 40, hyp.N)
    start = 4 * (hyp.P // 2) + offset
    for t in range(hyp.guard):
        histogram[(start + t) % hyp.N] = 1
    histogram[(start - 1) % hyp.N] = 60
    histogram[(start + hyp.guard) % hyp.N] = 60
    result = pm.evaluate(histogram, hyp)
    assert result.guard_start == start
    assert result.guard == hyp.guard
    assert result.phase == (start + hyp.guard) % hyp.N


@pytest.mark.parametrize("order", range(4))
@pytest.mark.parametrize("offset", range(4))
def test_folded_stream_phase_at_every_offset(order, offset):
    hyp = Hypothesis(order, 0)
    phase = 4 * 3 + offset
    cycles = 64 + hyp.T * (hyp.M + 2)
    bins = stream(cycles)
    for k in range(cycles * 16 // hyp.NW):
        start = phase * hyp.W + k * hyp.NW + (k % hyp.M) * hyp.W
        bins[start:start + hyp.W] = 1
    result = pm.evaluate(pm.fold(bins, 64, cycles - 64, hyp).histogram, hyp)
    assert result.phase == phase
    assert result.guard == 0


def header_stream(hyp, peaks, phase, cycles, tie_at=None):
    bins = stream(cycles)
    first = 16 * 64 + (phase * hyp.W - 16 * 64) % hyp.NW
    for k, peak in enumerate(peaks):
        start = first + k * hyp.NW
        bins[start + peak * hyp.W] = 2
        if tie_at is not None:
            bins[start + tie_at * hyp.W] = 2
    return bins


def test_header_counts_last_16_peaks():
    hyp = Hypothesis(0, 0)
    hdr = list(range(16))
    peaks = [5, 5, 5] + hdr + [9, 9]
    bins = header_stream(hyp, peaks, 7, 1200)
    assert pm.header_score(bins, 64, 512, 7, hyp, hdr) == 16
    peaks[3 + 4] = 15
    bins = header_stream(hyp, peaks, 7, 1200)
    assert pm.header_score(bins, 64, 512, 7, hyp, hdr) == 15


def test_header_written_during_dwell_applies_to_later_peaks():
    hyp = Hypothesis(0, 0)
    hdr = list(range(16))
    higher = [symbol + 1 for symbol in hdr]
    peaks = [5, 5, 5] + hdr + [9, 9]
    bins = header_stream(hyp, peaks, 7, 1200)
    last = pm.lane.symbol_last_cycles(64, 576, 7, hyp)
    assert len(last) == len(pm.symbol_peaks(bins, 64, 576, 7, hyp))

    # Written as header symbol 7 is taken, so symbols 0 to 6 match the old words and,
    # one window later, symbols 7 to 15 match the new ones, nine in all.
    written = int(last[3 + 7])

    def reference(cycle):
        return hdr if cycle < written else higher
    assert pm.header_score(bins, 64, 512, 7, hyp, reference) == 9
    assert pm.header_score(bins, 64, 512, 7, hyp, higher) == 15
    assert pm.header_score(bins, 64, 512, 7, hyp, lambda cycle: hdr) == 16


def test_header_lowest_position_on_tie():
    hyp = Hypothesis(0, 0)
    hdr = [3] * 16
    bins = header_stream(hyp, [3] * 20, 2, 1200, tie_at=9)
    assert pm.header_score(bins, 64, 512, 2, hyp, hdr) == 16
    bins = header_stream(hyp, [12] * 20, 2, 1200, tie_at=3)
    assert pm.header_score(bins, 64, 512, 2, hyp, hdr) == 16


def test_header_zero_without_phase_or_with_few_peaks():
    hyp = Hypothesis(3, 3)                     # one period spans 320 cycles
    bins = stream(1200)
    assert pm.header_score(bins, 64, 512, None, hyp, [0] * 16) == 0
    assert pm.header_score(bins, 64, 512, 5, hyp, [0] * 16) == 0
    small = Hypothesis(0, 0)
    assert pm.header_score(stream(1200), 64, 512, 5, small, [0] * 16) == 16
    assert pm.header_score(stream(1200), 64, 512, None, small, [0] * 16) == 0


def test_header_symbols_inside_the_dwell_only():
    hyp = Hypothesis(0, 0)
    hdr = list(range(16))
    # dwell of 80 cycles holds symbols 0 to 15 only when phase 0 frames them
    bins = header_stream(hyp, hdr, 0, 400)
    assert len(pm.symbol_peaks(bins, 64, 144, 0, hyp)) == 16
    assert len(pm.symbol_peaks(bins, 64, 143, 0, hyp)) == 15


def test_lane_keeps_phase_per_hypothesis_until_changed():
    lane = pm.Lane(0)
    a, b = Hypothesis(0, 0), Hypothesis(0, 1)
    assert lane.start_dwell(a) is None
    lane.finish_dwell(pm.lane.LaneResult(0, a.index, 0, 1, 7, 1, 0))
    assert lane.start_dwell(a) == 7
    # evaluation of a finished dwell after a change of hypothesis is not kept
    assert lane.start_dwell(b) is None
    lane.finish_dwell(pm.lane.LaneResult(0, a.index, 0, 1, 9, 1, 0))
    assert lane.start_dwell(b) is None
    assert lane.start_dwell(a) is None


def test_order_128_width_32_folds_whole_periods():
    hyp = Hypothesis(3, 3)                     # T = 320 cycles
    bins = np.ones(16 * 8300, np.int64)
    folded = pm.fold(bins, 64, 896, hyp)       # 2.8 periods
    assert folded.periods == 2
    assert folded.histogram.tolist() == [64] * 160
    folded = pm.fold(bins, 64, 8192, hyp)      # saturates in period 7
    assert folded.periods == 8
    assert set(folded.histogram.tolist()) == {255}
