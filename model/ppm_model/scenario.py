from dataclasses import dataclass, field

import numpy as np

from .frame import BINS_PER_CYCLE
from .search import Acquisition
from .tracking import Tracking
from .ebuf import elastic_buffer
from . import registers as reg

READABLE = ([reg.ID, reg.CTRL, reg.MODE, reg.DWELL, reg.LOOP, reg.CORR, reg.SEARCH,
             reg.LOCK_WAIT, reg.STATUS, reg.STATUS_CLR, reg.FE_GAPS, reg.EBUF_DROPS,
             reg.TRACK_OFFSET, reg.LOCK_LOSSES, reg.REVISION, reg.BEST, reg.BEST_OFFSET]
            + [reg.CW_LEN + k for k in range(4)]
            + [reg.COEF + k for k in range(16)]
            + [reg.LANE_HYP + k for k in range(16)]
            + [reg.HDR + k for k in range(16)]
            + [reg.RES + k for k in range(64)])


@dataclass
class ScenarioResult:
    cycles: int
    searches: list                  # SearchOutcome, one per accepted SEARCH write
    search_dropped: list            # cycles of SEARCH writes ignored while busy
    beats: list                     # Beat, in order, as the metric unit makes them
    delivered: list                 # (transfer cycle, Beat) at the dec_* port
    dropped: list                   # Beat dropped at a full elastic buffer
    reads: list                     # (cycle, address, value)
    registers: dict                 # readable registers after the last cycle
    tracking: Tracking
    acquisition: Acquisition
    fe_gaps: int = 0

    @property
    def last_search(self):
        done = [s for s in self.searches if s.done]
        return done[-1] if done else None


class _Reader:
    def __init__(self, valid, searches, dropped_cycles, result_latency):
        self.gaps = np.concatenate([[0], np.cumsum(~valid)])
        self.searches = searches
        self.dropped_cycles = dropped_cycles
        self.latency = result_latency

    def finished(self, cycle):
        done = [s for s in self.searches if s.done and s.end_cycle + self.latency <= cycle]
        return done[-1] if done else None

    def search_status(self, cycle):
        word = 0
        accepted = [s for s in self.searches if s.request_cycle <= cycle]
        if accepted:
            latest = accepted[-1]
            if latest.done and latest.end_cycle + self.latency <= cycle:
                word |= reg.ST_DONE
            else:
                word |= reg.ST_BUSY
        finished = self.finished(cycle)
        if finished is not None and finished.no_signal:
            word |= reg.ST_NO_SIGNAL
        return word

    def read(self, tracking, cycle, addr, drops=0, overflow=False):
        if reg.is_template(addr):
            if tracking.registers[reg.CTRL] & reg.RX_EN:
                tracking.sticky |= reg.ST_TMPL_REFUSED
                return 0
            return tracking.template[addr - reg.TMPL0]
        if addr == reg.ID:
            return reg.ID_VALUE
        if addr == reg.REVISION:
            return reg.REVISION_VALUE
        if addr in reg.RW:
            return tracking.registers[addr]
        if addr == reg.STATUS:
            word = tracking.status(cycle) | self.search_status(cycle)
            return word | (reg.ST_OVERFLOW if overflow else 0)
        if addr == reg.FE_GAPS:
            return int(self.gaps[min(cycle, len(self.gaps) - 1)])
        if addr == reg.EBUF_DROPS:
            return min(drops, 0xFFFFFFFF)
        if addr == reg.TRACK_OFFSET:
            return tracking.track_offset
        if addr == reg.LOCK_LOSSES:
            return tracking.losses.value(cycle)
        finished = self.finished(cycle)
        if finished is None:
            return 0
        if addr == reg.BEST:
            return finished.best_word
        if addr == reg.BEST_OFFSET:
            return finished.best_offset
        if reg.RES <= addr < reg.RES + 64:
            return finished.res[addr - reg.RES]
        return 0


def run_scenario(bins, valid=None, writes=(), reads=(), n_lanes=16, ready=None,
                 result_latency=64, ebuf_latency=4, trace=False):
    """Run the whole receiver over a bin stream.

    bins: cycles x 16 counts (input cycle 0 is the first with fe_valid high).
    writes: (cycle, address, data), taking effect for the bins of that cycle.
    reads: (cycle, address), read after the writes of that cycle.
    ready: dec_ready by cycle (sequence or function), None for always ready.
    result_latency: cycles from the end of a search's last dwell to its
    results, search done and the first auto-mode trial.
    """
    bins = np.asarray(bins, dtype=np.int64).reshape(-1, BINS_PER_CYCLE)
    cycles = bins.shape[0]
    valid = np.ones(cycles, bool) if valid is None else np.asarray(valid, bool)
    bins = np.where(valid[:, None], bins, 0)
    writes = sorted(writes, key=lambda w: w[0])

    # acquisition
    history = reg.History(writes)
    requests = [c for c, addr, data in writes if addr == reg.SEARCH and data & 1]
    acquisition = Acquisition(bins, cycles, history, requests, n_lanes, result_latency)
    searches = acquisition.run()
    reader = _Reader(valid, searches, acquisition.dropped, result_latency)

    # tracking, cycle by cycle
    tracking = Tracking(trace=trace)
    events = {}
    for order, (cycle, addr, data) in enumerate(writes):
        events.setdefault(cycle, []).append((order, "write", addr, data))
    for order, (cycle, addr) in enumerate(sorted(reads, key=lambda r: r[0])):
        events.setdefault(cycle, []).append((len(writes) + order, "read", addr, None))
    for cycle in acquisition.dropped:
        events.setdefault(cycle, []).append((-1, "dropped", None, None))
    for search in searches:
        if search.done:
            cycle = search.end_cycle + result_latency
            events.setdefault(cycle, []).append((-1, "auto", search, None))
    raw_reads = []
    clears = []
    rows = bins.tolist()
    for cycle in range(cycles + 1):
        for _, kind, addr, data in sorted(events.get(cycle, []), key=lambda e: e[0]):
            if kind == "write":
                tracking.write(cycle, addr, data)
                if addr == reg.STATUS_CLR and data & reg.ST_OVERFLOW:
                    clears.append(cycle)
            elif kind == "read":
                raw_reads.append((cycle, addr, reader.read(tracking, cycle, addr)))
            elif kind == "dropped":
                tracking.sticky |= reg.ST_SEARCH_DROPPED
            elif kind == "auto" and tracking.registers[reg.CTRL] & reg.AUTO_MODE:
                tracking.start_trial(cycle, addr.candidates, addr.best_offset)
        if cycle < cycles:
            tracking.step(cycle, rows[cycle])

    # elastic buffer and the reads that depend on it
    buffer = elastic_buffer(tracking.beats, ready, ebuf_latency)
    drop_cycles = [beat.cycle + ebuf_latency for beat in buffer.dropped]

    def drops_at(cycle):
        return sum(1 for c in drop_cycles if c < cycle)

    def overflow_at(cycle):
        cleared = max([c for c in clears if c <= cycle], default=-1)
        return any(cleared <= c < cycle for c in drop_cycles)

    reads_out = []
    for cycle, addr, value in raw_reads:
        if addr == reg.STATUS:
            value = (value & ~reg.ST_OVERFLOW) | (reg.ST_OVERFLOW if overflow_at(cycle) else 0)
        elif addr == reg.EBUF_DROPS:
            value = min(drops_at(cycle), 0xFFFFFFFF)
        reads_out.append((cycle, addr, value))

    final = {}
    for addr in READABLE:
        final[addr] = reader.read(tracking, cycles, addr, drops_at(cycles + 10 ** 9),
                                  overflow_at(cycles + 10 ** 9))
    return ScenarioResult(cycles, searches, acquisition.dropped, tracking.beats,
                          buffer.delivered, buffer.dropped, reads_out, final, tracking,
                          acquisition, int((~valid).sum()))
