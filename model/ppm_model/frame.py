from dataclasses import dataclass

BINS_PER_CYCLE = 16
FRAME_CYCLES = 320
DWELL_GRID = 64
BIN_MAX = 7
SLOT_SUM_MAX = 255


@dataclass(frozen=True)
class Hypothesis:
    order_code: int
    width_code: int

    @classmethod
    def from_index(cls, index):
        return cls(index >> 2, index & 3)

    @property
    def index(self):
        return 4 * self.order_code + self.width_code

    @property
    def M(self):
        return 16 << self.order_code

    @property
    def W(self):
        return 4 << self.width_code

    @property
    def N(self):
        return 5 * self.M // 4

    @property
    def guard(self):
        return self.M // 4

    @property
    def P(self):
        return self.N // 4

    @property
    def NW(self):
        return self.N * self.W

    @property
    def T(self):
        return self.NW // BINS_PER_CYCLE


HYPOTHESES = [Hypothesis.from_index(h) for h in range(16)]


def frame_counter(cycle):
    return cycle % FRAME_CYCLES


def position(cycle, bin_index, hyp):
    return ((BINS_PER_CYCLE * cycle + bin_index) % hyp.NW) // hyp.W


def sym_bin_for_offset(cycle, offset, hyp):
    return (BINS_PER_CYCLE * cycle - offset) % hyp.NW


def offset_for_sym_bin(cycle, sym_bin, hyp):
    return (BINS_PER_CYCLE * cycle - sym_bin) % hyp.NW


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def clamp(value, low, high):
    return max(low, min(high, value))
