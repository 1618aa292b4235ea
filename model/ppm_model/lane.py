from dataclasses import dataclass

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from .frame import BINS_PER_CYCLE, SLOT_SUM_MAX
from . import rules


@dataclass
class Fold:
    histogram: np.ndarray  # N positions, 8 bits each
    periods: int


@dataclass
class Evaluation:
    guard: int
    energy: int
    phase: int
    guard_start: int


@dataclass
class LaneResult:
    lane: int
    hyp: int
    guard: int
    energy: int
    phase: int
    periods: int
    header: int


def slot_sums(bins, first_bin, periods, hyp):
    """Slot sums (periods x N) by position, for whole periods from first_bin."""
    count = periods * hyp.NW
    segment = np.asarray(bins[first_bin:first_bin + count], dtype=np.int32)
    if segment.size < count:
        segment = np.concatenate([segment, np.zeros(count - segment.size, np.int32)])
    sums = segment.reshape(periods, hyp.N, hyp.W).sum(axis=2)
    return np.roll(sums, (first_bin % hyp.NW) // hyp.W, axis=1)


def fold(bins, dwell_start, dwell_length, hyp):
    periods = dwell_length // hyp.T
    sums = slot_sums(bins, BINS_PER_CYCLE * dwell_start, periods, hyp)
    totals = np.cumsum(sums, axis=0)

    # saturation stop
    saturated = np.nonzero(totals.max(axis=1) >= SLOT_SUM_MAX)[0]
    if saturated.size:
        periods = int(saturated[0]) + 1
    histogram = np.minimum(totals[periods - 1], SLOT_SUM_MAX)
    return Fold(histogram.astype(np.int32), periods)


def evaluate(histogram, hyp):
    span = hyp.guard
    wrapped = np.concatenate([histogram, histogram[:span - 1]])
    running = np.concatenate([[0], np.cumsum(wrapped)])
    guards = running[span:span + hyp.N] - running[:hyp.N]
    start = int(np.argmin(guards))
    guard = int(guards[start])
    energy = int(histogram.sum()) - guard
    return Evaluation(guard, energy, (start + span) % hyp.N, start)


def symbol_peaks(bins, first_cycle, end_cycle, phase, hyp):
    """Peak data position of every symbol framed at phase inside [first_cycle, end_cycle)."""
    first = BINS_PER_CYCLE * first_cycle
    end = BINS_PER_CYCLE * end_cycle
    data = hyp.M * hyp.W
    start = first + (phase * hyp.W - first) % hyp.NW
    if start + data > end:
        return np.zeros(0, np.int32)
    count = (end - data - start) // hyp.NW + 1
    index = start + hyp.NW * np.arange(count)[:, None] + np.arange(data)[None, :]
    flat = np.asarray(bins, dtype=np.int32)
    values = np.where(index < flat.size, flat[np.minimum(index, flat.size - 1)], 0)
    sums = values.reshape(count, hyp.M, hyp.W).sum(axis=2)
    return np.argmax(sums, axis=1).astype(np.int32)


def symbol_last_cycles(first_cycle, end_cycle, phase, hyp):
    """Input cycle of the last data slot of every symbol that symbol_peaks frames."""
    first = BINS_PER_CYCLE * first_cycle
    end = BINS_PER_CYCLE * end_cycle
    data = hyp.M * hyp.W
    start = first + (phase * hyp.W - first) % hyp.NW
    if start + data > end:
        return np.zeros(0, np.int64)
    count = (end - data - start) // hyp.NW + 1
    return (start + hyp.NW * np.arange(count) + data - 1) // BINS_PER_CYCLE


def header_score(bins, dwell_start, dwell_length, phase, hyp, header_symbols):
    """header_symbols is a list of 16 symbols, or a function from input cycle to that list."""
    if phase is None:
        return 0
    first, end = rules.header_window(dwell_start, dwell_length)
    peaks = symbol_peaks(bins, first, end, phase, hyp)
    if peaks.size < 16:
        return 0
    if not callable(header_symbols):
        windows = sliding_window_view(peaks, 16)
        reference = np.asarray(header_symbols[:16], dtype=np.int32)
        return int((windows == reference).sum(axis=1).max())

    # reference of each peak
    cycles = symbol_last_cycles(first, end, phase, hyp)
    reference = np.asarray([header_symbols(int(cycle))[:16] for cycle in cycles], dtype=np.int32)
    matches = (peaks[:, None] == reference).astype(np.int32)
    scores = sum(matches[j:peaks.size - 15 + j, j] for j in range(16))
    return int(scores.max())


class Lane:
    """Lane state kept from dwell to dwell: the hypothesis and its last phase."""

    def __init__(self, index):
        self.index = index
        self.hyp = None
        self.phase = None

    def start_dwell(self, hyp):
        if hyp != self.hyp:
            self.phase = None
        self.hyp = hyp
        return self.phase

    def run_dwell(self, bins, dwell_start, dwell_length, hyp, header_phase, header_symbols):
        folded = fold(bins, dwell_start, dwell_length, hyp)
        evaluation = evaluate(folded.histogram, hyp)
        header = header_score(bins, dwell_start, dwell_length, header_phase, hyp, header_symbols)
        return LaneResult(self.index, hyp.index, evaluation.guard, evaluation.energy,
                          evaluation.phase, folded.periods, header)

    def finish_dwell(self, result):
        if result.hyp == (self.hyp.index if self.hyp else None):
            self.phase = result.phase
