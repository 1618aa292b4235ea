import bisect
from dataclasses import dataclass, field

from .frame import BINS_PER_CYCLE, HYPOTHESES, sat24, clamp
from . import registers as reg
from . import rules


@dataclass
class Slot:
    cycle: int           # input cycle in which the slot completes
    hyp: int
    number: int          # slot number in the symbol
    count: int
    error: int           # late minus early
    send: bool
    first: bool          # symbol 0 of a codeword


@dataclass
class Beat:
    cycle: int           # input cycle of its last slot
    data: int
    first: bool
    order: int
    metrics: tuple = ()

    @property
    def word(self):
        return self.data | int(self.first) << 40 | self.order << 41


@dataclass
class Trial:
    candidates: list
    offset: int
    start: int
    index: int = -1
    deadline: int = 0


class LossCounter:
    """LOCK_LOSSES over input cycles, from the cycles of the losses and of the writes."""

    def __init__(self):
        self.shown = []          # first read cycle that shows each loss
        self.clears = []

    def loss(self, cycle):
        # STATUS[2] reads 0 from the next cycle, the count one cycle later
        self.shown.append(cycle + 1 + rules.LOSS_COUNT_DELAY)

    def clear(self, cycle):
        self.clears.append(cycle)

    def value(self, cycle):
        index = bisect.bisect_right(self.clears, cycle) - 1
        cleared = self.clears[index] if index >= 0 else None
        count = bisect.bisect_right(self.shown, cycle)
        if cleared is not None:
            count -= bisect.bisect_right(self.shown, cleared)
        return min(count, reg.LOCK_LOSSES_MAX)


def metric(count, a, b):
    return clamp((count * a - b) >> 2, -512, 511)


def loop_decision(acc, t_shift):
    limit = 1 << t_shift
    return (acc >= limit) - (acc <= -limit)


def loop_update(acc, integ, error, loop):
    """One cycle of the timing loop. Returns acc, integ and the new dec."""
    previous_dec = loop_decision(acc, loop["t_shift"])
    acc = sat24(acc - (previous_dec << loop["t_shift"]) + (error << loop["kp_shift"])
                + (integ >> loop["ki_shift"]))
    integ = sat24(integ + error)
    return acc, integ, loop_decision(acc, loop["t_shift"])


def pack_beat(metrics):
    data = 0
    for position, value in enumerate(metrics):
        data |= (value & 0x3FF) << (10 * position)
    return data


class Tracking:
    """Slot former, timing loop, correlator, metric unit and mode controller."""

    def __init__(self, trace=False):
        self.registers = dict(reg.RESET)
        self.template = [0] * 512
        self.sticky = 0
        self.running = False
        self.hyp = HYPOTHESES[0]
        self.pending = None
        self.unlock_request = None
        self.trial = None
        self.auto_locked = False
        self.beats = []
        self.slots = [] if trace else None
        self.trace = [] if trace else None
        self.moves = []          # (input cycle moved, dec)
        self.switches = []       # (input cycle, bin, hypothesis)
        self.restarts = []       # (input cycle, hypothesis, offset)
        self.lock_events = []    # (input cycle, locked)
        self.losses = LossCounter()
        self.lost = LossCounter()    # STATUS[14] is set while its count is above 0
        self.cycle = 0
        self.clear(0)

    # STATE
    def clear(self, index):
        self.index = index
        self.count = 0
        self.error = 0
        self.deferred = None
        self.symbol = (self.hyp.index, False, False)
        self.acc = 0
        self.integ = 0
        self.decisions = {}
        self.counters = [0] * 32
        self.peak = (0, 0)
        self.locked = False
        self.symbol_in_codeword = 0
        self.misses = 0
        self.sending = False
        self.group = []
        self.group_coef = None

    def restart(self, cycle, hyp, offset):
        if self.locked:
            self.lock_events.append((cycle, False))
        self.hyp = hyp
        self.pending = None
        self.clear((BINS_PER_CYCLE * cycle - offset % hyp.NW) % hyp.NW)
        self.restarts.append((cycle, hyp.index, offset % hyp.NW))

    def stop(self):
        self.running = False
        self.pending = None
        self.trial = None
        if self.locked:
            self.lock_events.append((self.cycle, False))
        self.clear(0)

    @property
    def track_offset(self):
        if not self.running:
            return 0
        return (BINS_PER_CYCLE * self.cycle - self.index) % self.hyp.NW

    # REGISTER WRITES
    def write(self, cycle, addr, data):
        if reg.is_template(addr):
            if self.registers[reg.CTRL] & reg.RX_EN:
                self.sticky |= reg.ST_TMPL_REFUSED
            else:
                self.template[addr - reg.TMPL0] = data & 0xFFFFFFFF
            return
        if addr == reg.STATUS_CLR:
            self.sticky &= ~(data & reg.STICKY)
            if data & reg.ST_LOCK_LOST:
                self.lost.clear(cycle)
            return
        if addr == reg.LOCK_LOSSES:
            self.losses.clear(cycle)
            return
        if addr not in reg.RW:
            return
        old = self.registers[addr]
        value = data & reg.RW[addr][1]
        self.registers[addr] = value
        if addr == reg.CTRL:
            if value & reg.RX_EN and not old & reg.RX_EN:
                self.running = True
                order, width, offset = reg.split_mode(self.registers[reg.MODE])
                self.restart(cycle, HYPOTHESES[4 * order + width], offset)
            elif old & reg.RX_EN and not value & reg.RX_EN:
                self.stop()
        elif addr == reg.MODE:
            self.trial = None
            self.auto_locked = False
            self.request(cycle, value)

    def request(self, cycle, word):
        if not self.running:
            return
        order, width, offset = reg.split_mode(word)
        hyp = HYPOTHESES[4 * order + width]
        if self.locked:
            self.pending = hyp
        else:
            self.restart(cycle, hyp, offset)

    # AUTO MODE
    def start_trial(self, cycle, candidates, offset):
        self.trial = Trial(list(candidates), offset, cycle)
        self.auto_locked = False
        self.next_candidate(cycle)

    def next_candidate(self, cycle):
        trial = self.trial
        trial.index += 1
        if trial.index >= len(trial.candidates):
            self.sticky |= reg.ST_AUTO_FAILED
            self.trial = None
            return
        if self.running:
            self.restart(cycle, HYPOTHESES[trial.candidates[trial.index]], trial.offset)
        trial.deadline = cycle + self.registers[reg.LOCK_WAIT]

    def check_trial(self, cycle):
        if self.trial is None:
            return
        if self.locked:
            self.auto_locked = True
            self.trial = None
        elif cycle >= self.trial.deadline:
            self.next_candidate(cycle)

    # CORRELATOR
    def decide(self, cycle, hyp):
        value = self.peak[1]
        order = hyp.order_code
        mask = self.template[(order >> 1) * 256 + (order & 1) * 128 + value]
        previous = self.counters
        self.counters = [mask & 1] + [previous[j - 1] + ((mask >> j) & 1) for j in range(1, 32)]
        threshold, miss_limit = reg.split_corr(self.registers[reg.CORR])
        matched = self.counters[31] >= threshold
        if not self.locked:
            if matched:
                self.locked = True
                self.symbol_in_codeword = 31
                self.misses = 0
                self.sending = False
                self.lock_events.append((cycle, True))
        elif self.symbol_in_codeword == 31:
            self.misses = 0 if matched else self.misses + 1
            if self.misses >= miss_limit:
                self.locked = False
                self.sending = False
                self.auto_locked = False
                self.lock_events.append((cycle, False))
                self.losses.loss(cycle)
                self.lost.loss(cycle)
                if self.pending is not None and rules.PENDING_SWITCH_APPLIED_ON_UNLOCK:
                    self.unlock_request = (self.pending, self.registers[reg.MODE])
                self.pending = None

    def symbol_start(self, cycle, bin_index):
        first = False
        if self.locked:
            self.symbol_in_codeword += 1
            cw_len = reg.effective_cw_len(self.registers[reg.CW_LEN + self.hyp.order_code])
            if self.symbol_in_codeword >= cw_len:
                self.symbol_in_codeword = 0
                first = True
                self.sending = True
                if self.pending is not None:
                    self.hyp = self.pending
                    self.pending = None
                    self.switches.append((cycle, bin_index, self.hyp.index))
        self.symbol = (self.hyp.index, self.locked and self.sending, first)

    # SLOT COMPLETION
    def complete(self, cycle, number, count, error, symbol):
        hyp = HYPOTHESES[symbol[0]]
        if count >= self.threshold:
            self.cycle_error += error
        if self.slots is not None:
            self.slots.append(Slot(cycle, hyp.index, number, count, error, symbol[1], symbol[2]))
        if number >= hyp.M:
            return
        if number == 0:
            self.peak = (count, 0)
        elif count > self.peak[0]:
            self.peak = (count, number)
        if symbol[1]:
            self.send(cycle, number, count, symbol)
        if number == hyp.M - 1:
            self.decide(cycle, hyp)

    def send(self, cycle, number, count, symbol):
        if number % 4 == 0:
            self.group = []
            self.group_coef = reg.split_coef(self.registers[reg.COEF + symbol[0]])
        a, b = self.group_coef
        self.group.append(metric(count, a, b))
        if number % 4 == 3:
            metrics = tuple(self.group)
            first = symbol[2] and number == 3
            self.beats.append(Beat(cycle, pack_beat(metrics), first,
                                   HYPOTHESES[symbol[0]].order_code, metrics))

    # ONE INPUT CYCLE
    def step(self, cycle, bins):
        self.cycle = cycle
        if self.unlock_request is not None:
            hyp, word = self.unlock_request
            self.unlock_request = None
            if self.running and not self.locked:
                self.restart(cycle, hyp, reg.split_mode(word)[2])
        self.check_trial(cycle)
        if not self.running:
            self.cycle = cycle + 1
            return

        loop = reg.split_loop(self.registers[reg.LOOP])
        self.threshold = loop["threshold"]
        self.cycle_error = 0
        next_dec = self.decisions.pop(cycle + 1, 0)
        index = self.index

        # slot skipped at the end of the last cycle
        if self.deferred is not None:
            self.complete(cycle, *self.deferred)
            self.deferred = None

        # a symbol that starts with bin 0 starts in this cycle
        if index >= self.hyp.NW:
            index -= self.hyp.NW
            self.symbol_start(cycle, 0)
        start_index = index

        for bin_index in range(BINS_PER_CYCLE):
            width = self.hyp.W
            value = bins[bin_index]
            remainder = index & (width - 1)
            self.count += value
            self.error += value if remainder >= width >> 1 else -value
            last = remainder == width - 1
            step = 1
            if bin_index == BINS_PER_CYCLE - 1:
                step = 1 - next_dec
                if last and next_dec == 1 and rules.REPEATED_LAST_INDEX_DEFERS_COMPLETION:
                    last = False
                elif next_dec == -1 and index + 1 < self.hyp.NW and \
                        (index + 1) & (width - 1) == width - 1:
                    self.deferred = (index // width, self.count, self.error, self.symbol)
                    self.count = 0
                    self.error = 0
            if last:
                self.complete(cycle, index // width, self.count, self.error, self.symbol)
                self.count = 0
                self.error = 0
            index += step
            if index >= self.hyp.NW and bin_index < BINS_PER_CYCLE - 1:
                index -= self.hyp.NW
                self.symbol_start(cycle, bin_index + 1)
        self.index = index

        # timing loop
        if self.registers[reg.CTRL] & reg.LOOP_EN:
            self.acc, self.integ, dec = loop_update(self.acc, self.integ, self.cycle_error, loop)
            if dec:
                self.decisions[cycle + 4] = dec
        else:
            self.acc = 0
            self.integ = 0
        if next_dec:
            self.moves.append((cycle + 1, next_dec))
        if self.trace is not None:
            self.trace.append((cycle, start_index, self.cycle_error, self.acc, self.integ))
        self.cycle = cycle + 1

    # STATUS
    def status(self, cycle):
        word = self.sticky
        if self.lost.value(cycle):
            word |= reg.ST_LOCK_LOST
        if self.locked:
            word |= reg.ST_LOCKED
        if self.pending is not None:
            word |= reg.ST_PENDING
        if self.auto_locked:
            word |= reg.ST_AUTO_LOCKED
        word |= self.hyp.order_code << 10 | self.hyp.width_code << 12
        return word
