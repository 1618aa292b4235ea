from dataclasses import dataclass, field

import numpy as np

from .frame import BINS_PER_CYCLE, BIN_MAX, Hypothesis
from . import registers as reg

DEFAULT_CW_LEN = (3812, 3056, 2552, 2192)


@dataclass
class Segment:
    order: int
    width: int
    codewords: int = None    # None runs to the end of the stream


@dataclass
class Symbol:
    start: int               # nominal first bin of slot 0
    order: int
    width: int
    value: int
    codeword: int
    index: int               # symbol number in its codeword


@dataclass
class Stream:
    bins: np.ndarray         # cycles x 16, 0 to 7
    valid: np.ndarray        # cycles, fe_valid
    symbols: list
    markers: dict            # order code -> 32 marker symbols
    segment_starts: list     # (first bin, order, width) of each segment
    cw_len: tuple

    @property
    def cycles(self):
        return self.bins.shape[0]

    def mode_offset(self, segment=0):
        start, order, width = self.segment_starts[segment]
        return start % Hypothesis(order, width).NW

    def table_writes(self, cycle=0):
        return [(cycle, addr, word) for addr, word in
                template_words(self.markers) + hdr_words(self.markers)]

    def codeword_starts(self):
        return [symbol for symbol in self.symbols if symbol.index == 0]


def fe_words(bins):
    """fe_bins port words by cycle, bin 0 in bits 2:0."""
    weights = np.left_shift(np.int64(1), 3 * np.arange(BINS_PER_CYCLE, dtype=np.int64))
    return [int(word) for word in np.asarray(bins, np.int64) @ weights]


def make_marker(order_code, rng):
    return [int(v) for v in rng.integers(0, 16 << order_code, 32)]


def template_words(markers):
    words = []
    for order, marker in sorted(markers.items()):
        base = reg.TMPL0 + (order >> 1) * 0x100 + (order & 1) * 0x80
        for value in range(16 << order):
            word = sum(1 << j for j, symbol in enumerate(marker) if symbol == value)
            words.append((base + value, word))
    return words


def hdr_words(markers):
    words = []
    for order, marker in sorted(markers.items()):
        for k in range(4):
            word = sum((marker[4 * k + j] & 0x7F) << (8 * j) for j in range(4))
            words.append((reg.HDR + 4 * order + k, word))
    return words


def _intervals_mask(cycles, intervals):
    mask = np.zeros(cycles, bool)
    for start, end in intervals:
        mask[max(0, start):max(0, min(cycles, end))] = True
    return mask


def generate(cycles, segments, first_bin=0, signal=4.0, background=0.02, seed=0,
             cw_len=DEFAULT_CW_LEN, start_symbol=0, drift=0.0, steps=(), gaps=(),
             quiet=(), markers=None, poisson_signal=True):
    """Bin stream of PPM codewords.

    first_bin is the absolute bin of the first symbol; start_symbol its number
    in the first codeword. drift is in bins per input cycle (positive: pulses
    arrive later). steps add (cycle, bins) to the pulse positions from that
    cycle on. gaps are [start, end) cycles with fe_valid low; quiet are
    cycles without signal. signal and background are mean photons per bin.
    """
    rng = np.random.default_rng(seed)
    if markers is None:
        markers = {order: make_marker(order, rng) for order in range(4)}
    total_bins = cycles * BINS_PER_CYCLE
    means = np.full(total_bins, float(background))

    # symbol sequence
    symbols = []
    segment_starts = []
    position = first_bin
    codeword = 0
    index = start_symbol
    for segment in segments:
        hyp = Hypothesis(segment.order, segment.width)
        length = max(64, cw_len[segment.order])
        segment_starts.append((position, segment.order, segment.width))
        done = 0
        while position < total_bins and (segment.codewords is None or done < segment.codewords):
            if index < 32:
                value = markers[segment.order][index]
            else:
                value = int(rng.integers(0, hyp.M))
            symbols.append(Symbol(position, segment.order, segment.width, value, codeword, index))
            position += hyp.NW
            index += 1
            if index == length:
                index = 0
                codeword += 1
                done += 1
        if position >= total_bins:
            break

    # pulse placement with drift and steps
    starts = np.array([s.start + s.value * (4 << s.width) for s in symbols], float)
    widths = np.array([4 << s.width for s in symbols], float)
    shift = drift * starts / BINS_PER_CYCLE
    for cycle, bins in steps:
        shift += np.where(starts >= cycle * BINS_PER_CYCLE, bins, 0)
    real = starts + shift
    silent = _intervals_mask(cycles, quiet)
    keep = (real >= 0) & (real + widths < total_bins)
    keep &= ~silent[np.clip((starts // BINS_PER_CYCLE).astype(int), 0, cycles - 1)]
    for start, width in zip(real[keep], widths[keep]):
        low = int(np.floor(start))
        high = int(np.floor(start + width))
        cover = np.ones(high - low + 1)
        cover[0] = low + 1 - start
        cover[-1] = start + width - high
        means[low:high + 1] += signal * cover

    # photon counts
    if poisson_signal:
        counts = rng.poisson(means)
    else:
        counts = np.floor(means + 0.5).astype(int)
    bins = np.minimum(counts, BIN_MAX).astype(np.uint8).reshape(cycles, BINS_PER_CYCLE)
    valid = ~_intervals_mask(cycles, gaps)
    bins[~valid] = 0
    return Stream(bins, valid, symbols, markers, segment_starts,
                  tuple(max(64, v) for v in cw_len))
