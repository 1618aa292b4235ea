from dataclasses import dataclass, field

import numpy as np

from .frame import HYPOTHESES
from .lane import Lane
from . import registers as reg
from . import rules


@dataclass
class Dwell:
    start: int
    length: int
    hyps: list
    kind: str            # "search" or "continuous"
    search: object = None
    number: int = 0      # dwell of the search, 0 or 1
    header_phases: list = field(default_factory=list)
    header_symbols: list = field(default_factory=list)

    @property
    def end(self):
        return self.start + self.length


@dataclass
class SearchOutcome:
    request_cycle: int
    start_cycle: int
    dwells: int
    end_cycle: int = None
    results: dict = field(default_factory=dict)   # hypothesis -> LaneResult
    lane_results: list = field(default_factory=list)
    best: int = None
    candidates: list = field(default_factory=list)
    best_word: int = 0
    best_offset: int = 0
    no_signal: bool = False
    res: list = field(default_factory=lambda: [0] * 64)

    @property
    def done(self):
        return self.end_cycle is not None


def assign_hypotheses(n_lanes, manual, lane_hyp, dwell_number):
    """Hypothesis of each lane in one dwell of a search; None where a lane sits the dwell out."""
    if manual:
        return [lane_hyp[lane] & 0xF for lane in range(n_lanes)]
    if n_lanes not in (8, 12, 16):
        raise NotImplementedError("automatic hypotheses are specified for 8, 12 and 16 lanes")
    per_order = n_lanes // 4
    hyps = []
    for lane in range(n_lanes):
        width = lane % per_order + per_order * dwell_number
        hyps.append(4 * (lane // per_order) + width if width < 4 else None)
    return hyps


def search_dwells(n_lanes, manual):
    return 1 if (manual or n_lanes == 16) else 2


def beats(result_a, result_b):
    return result_a.energy * result_b.guard > result_b.energy * result_a.guard


def rank(results):
    """Best hypothesis and its candidates from results keyed by hypothesis."""
    best = None
    for hyp in sorted(results):
        result = results[hyp]
        if result.energy == 0:
            continue
        if best is None or beats(result, results[best]):
            best = hyp
    if best is None:
        return None, []
    period = HYPOTHESES[best].M * HYPOTHESES[best].W
    group = [hyp for hyp in results if HYPOTHESES[hyp].M * HYPOTHESES[hyp].W == period]
    if not rules.CANDIDATES_INCLUDE_ZERO_ENERGY:
        group = [hyp for hyp in group if results[hyp].energy > 0]
    group.sort(key=lambda hyp: (-results[hyp].header, hyp))
    return best, group


def best_word(best, candidates):
    if best is None:
        return 0
    word = best | len(candidates) << 4
    for slot, hyp in enumerate(candidates):
        word |= hyp << (8 + 4 * slot)
    return word


def res_words(results):
    words = [0] * 64
    for hyp, result in results.items():
        words[4 * hyp + 0] = result.guard & 0x1FFF
        words[4 * hyp + 1] = result.energy & 0xFFFF
        words[4 * hyp + 2] = (result.phase & 0xFF) | (result.periods & 0xFFFF) << 16
        words[4 * hyp + 3] = (result.header & 0x1F) | result.hyp << 8 | 1 << 16
    return words


def finish_search(outcome):
    results = {}
    for result in sorted(outcome.lane_results, key=lambda r: r.lane):
        if result.hyp not in results:
            results[result.hyp] = result
    outcome.results = results
    outcome.res = res_words(results)
    outcome.best, outcome.candidates = rank(results)
    outcome.no_signal = outcome.best is None
    outcome.best_word = best_word(outcome.best, outcome.candidates)
    if outcome.best is not None:
        hyp = HYPOTHESES[outcome.best]
        outcome.best_offset = results[outcome.best].phase * hyp.W


class Acquisition:
    """Lanes and search controller over a whole bin stream."""

    def __init__(self, bins, n_cycles, history, search_cycles, n_lanes=16, result_latency=0):
        self.bins = np.asarray(bins).reshape(-1)
        self.n_cycles = n_cycles
        self.history = history
        self.requests = sorted(search_cycles)
        self.n_lanes = n_lanes
        self.result_latency = result_latency
        self.lanes = [Lane(index) for index in range(n_lanes)]
        self.searches = []
        self.dropped = []
        self.dwells = []

    def ctrl(self, cycle):
        return self.history.at(reg.CTRL, cycle)

    def open_dwell(self, start, hyps, kind, search=None, number=0):
        length = reg.effective_dwell(self.history.at(reg.DWELL, start))
        dwell = Dwell(start, length, hyps, kind, search, number)
        for lane, hyp in zip(self.lanes, hyps):
            if hyp is None:
                dwell.header_phases.append(None)
                dwell.header_symbols.append(None)
                continue
            hypothesis = HYPOTHESES[hyp]
            dwell.header_phases.append(lane.start_dwell(hypothesis))
            dwell.header_symbols.append(self.header_reference(hypothesis.order_code))
        self.dwells.append(dwell)
        return dwell

    def header_reference(self, order_code):
        addresses = [reg.HDR + 4 * order_code + k for k in range(4)]

        def symbols(cycle):
            words = [0] * 16
            for k, address in enumerate(addresses):
                words[4 * order_code + k] = self.history.at(address, cycle)
            return reg.hdr_symbols(words, order_code)
        return symbols

    def close_dwell(self, dwell):
        results = []
        for lane, hyp, phase, symbols in zip(self.lanes, dwell.hyps, dwell.header_phases,
                                             dwell.header_symbols):
            if hyp is None:
                results.append(None)
                continue
            results.append(lane.run_dwell(self.bins, dwell.start, dwell.length,
                                          HYPOTHESES[hyp], phase, symbols))
        return results

    def search_hyps(self, search, number):
        ctrl = self.ctrl(search.start_cycle)
        lane_hyp = [self.history.at(reg.LANE_HYP + lane, search.start_cycle)
                    for lane in range(16)]
        return assign_hypotheses(self.n_lanes, bool(ctrl & reg.MANUAL_HYP), lane_hyp, number)

    def start_search(self, search):
        return self.open_dwell(search.start_cycle, self.search_hyps(search, 0), "search", search, 0)

    def run(self):
        dwell = None
        pending = None
        busy_until = -1
        queue = list(self.requests)
        while True:
            candidates = []
            if dwell is not None:
                candidates.append((dwell.end, 0, "end"))
            if pending is not None:
                candidates.append((pending.start_cycle, 1, "start"))
            if queue:
                candidates.append((queue[0], 2, "request"))
            if not candidates:
                break
            cycle, _, kind = min(candidates)
            if cycle > self.n_cycles:
                break

            # request
            if kind == "request":
                queue.pop(0)
                busy = pending is not None or (dwell is not None and dwell.kind == "search") \
                    or cycle < busy_until
                if busy:
                    self.dropped.append(cycle)
                    continue
                start = rules.first_dwell_start(cycle)
                manual = bool(self.ctrl(start) & reg.MANUAL_HYP)
                pending = SearchOutcome(cycle, start, search_dwells(self.n_lanes, manual))
                continue

            # search start cutting a running dwell
            if kind == "start":
                if dwell is not None:
                    self.dwells[-1].kind += " abandoned"
                dwell = self.start_search(pending)
                self.searches.append(pending)
                pending = None
                continue

            # dwell end, then the next dwell starts with its phase latched first
            ended = dwell
            next_dwell = None
            if pending is not None and pending.start_cycle == ended.end:
                next_dwell = self.start_search(pending)
                self.searches.append(pending)
                pending = None
            elif ended.kind == "search" and ended.number + 1 < ended.search.dwells:
                hyps = self.search_hyps(ended.search, ended.number + 1)
                next_dwell = self.open_dwell(ended.end, hyps, "search", ended.search,
                                             ended.number + 1)
            elif self.ctrl(ended.end) & reg.ACQ_EN:
                next_dwell = self.open_dwell(ended.end, list(ended.hyps), "continuous")

            results = self.close_dwell(ended)
            for lane, result in zip(self.lanes, results):
                if result is not None:
                    lane.finish_dwell(result)
            if ended.kind == "search":
                ended.search.lane_results += [result for result in results if result is not None]
                if ended.number + 1 == ended.search.dwells:
                    ended.search.end_cycle = ended.end
                    busy_until = ended.end + self.result_latency
                    finish_search(ended.search)
            dwell = next_dwell
        return self.searches
