from collections import deque
from dataclasses import dataclass, field

from . import rules


@dataclass
class BufferOutcome:
    delivered: list = field(default_factory=list)   # (transfer cycle, beat)
    dropped: list = field(default_factory=list)     # beats in production order
    peak: int = 0

    @property
    def drops(self):
        return len(self.dropped)


def elastic_buffer(beats, ready=None, latency=4, capacity=rules.EBUF_CAPACITY,
                   patience=1 << 20):
    """Ideal buffer: a beat arrives latency cycles after its last slot and
    leaves on a cycle where ready is high. ready is a sequence of 0/1 by cycle
    (high after its end) or a function of the cycle. Beats still held
    patience cycles after the last arrival stay undelivered."""
    if ready is None:
        ready_at = lambda cycle: True
    elif callable(ready):
        ready_at = ready
    else:
        pattern = list(ready)
        ready_at = lambda cycle: cycle >= len(pattern) or bool(pattern[cycle])

    outcome = BufferOutcome()
    held = deque()
    arrivals = deque(sorted(beats, key=lambda beat: beat.cycle))
    cycle = arrivals[0].cycle + latency if arrivals else 0
    stop = arrivals[-1].cycle + latency + patience if arrivals else 0
    while (arrivals or held) and cycle < stop:
        # transfer at this edge, then the new beat
        if held and ready_at(cycle):
            outcome.delivered.append((cycle, held.popleft()))
        while arrivals and arrivals[0].cycle + latency <= cycle:
            beat = arrivals.popleft()
            if len(held) >= capacity:
                outcome.dropped.append(beat)
            else:
                held.append(beat)
        outcome.peak = max(outcome.peak, len(held))
        cycle += 1
        if not held and arrivals:
            cycle = max(cycle, arrivals[0].cycle + latency)
    return outcome
