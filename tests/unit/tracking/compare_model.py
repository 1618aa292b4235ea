"""Replays random bins through the RTL slot former and timing loop and through
the reference model, and compares completed slots and the framing index."""
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ppm_model.tracking import Tracking          # noqa: E402
from ppm_model import registers as reg           # noqa: E402

BUILD = ROOT / "build" / "rtl_trk" / "replay"


def model_run(bins, order, width, offset, start, loop_word):
    track = Tracking(trace=True)
    track.write(0, reg.LOOP, loop_word)
    track.write(0, reg.MODE, (offset << 4) | (width << 2) | order)
    slots = []
    index = {}
    for cycle, cycle_bins in enumerate(bins):
        if cycle == start:
            track.write(cycle, reg.CTRL, reg.RX_EN | reg.LOOP_EN)
        if track.running:
            index[cycle] = track.index % (80 << (order + width))
        track.step(cycle, cycle_bins)
    for slot in track.slots:
        slots.append((slot.cycle, slot.number, slot.count, slot.error))
    return slots, index


def rtl_run(bins, order, width, offset, start, loop_word, name):
    case_in = BUILD / f"{name}.hex"
    case_out = BUILD / f"{name}.out"
    with open(case_in, "w") as handle:
        for cycle_bins in bins:
            word = 0
            for position, value in enumerate(cycle_bins):
                word |= value << (3 * position)
            handle.write(f"{word:012x}\n")
    subprocess.run([str(BUILD / "Vtb_replay"), f"+in={case_in}", f"+out={case_out}", f"+order={order}",
                    f"+width={width}", f"+offset={offset}", f"+start={start}", f"+cycles={len(bins)}",
                    f"+loop={loop_word:x}"], check=True, capture_output=True)
    slots = []
    index = {}
    for line in open(case_out):
        fields = line.split()
        if fields[0] == "slot":
            slots.append(tuple(int(value) for value in fields[1:]))
        else:
            index[int(fields[1])] = int(fields[2])
    return slots, index


def main():
    random.seed(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    # --skew frames the RTL one bin off, to see the comparison fail.
    skew = 1 if "--skew" in sys.argv else 0
    failures = 0
    for case in range(16):
        order, width = case // 4, case % 4
        span = 80 << (order + width)
        offset = random.randrange(span)
        start = 10
        cycles = 1500 + 3 * span // 16
        loop_word = random.choice([0x00086208, 0x00010F04, 0x00000F00, 0x00020C02])
        density = random.randint(2, 16)
        bins = [[random.randint(0, 7) if random.randrange(16) < density else 0 for _ in range(16)]
                for _ in range(cycles)]
        model_slots, model_index = model_run(bins, order, width, offset, start, loop_word)
        rtl_slots, rtl_index = rtl_run(bins, order, width, (offset + skew) % span, start, loop_word, f"case{case}")
        # The last RTL cycle has no lanes printed yet.
        last = cycles - 2
        model_slots = [slot for slot in model_slots if slot[0] <= last]
        rtl_slots = [slot for slot in rtl_slots if start <= slot[0] <= last]
        index_bad = [c for c in range(start, cycles) if model_index.get(c) != rtl_index.get(c)]
        moves = sum(1 for c in range(start + 1, cycles) if model_index.get(c) is not None and
                    model_index.get(c - 1) is not None and (model_index[c] - model_index[c - 1]) % span != 16)
        same = model_slots == rtl_slots and not index_bad
        if not same:
            failures += 1
            first = next((i for i, (a, b) in enumerate(zip(model_slots, rtl_slots)) if a != b),
                         min(len(model_slots), len(rtl_slots)))
            print(f"order {order} width {width} loop {loop_word:08x}: DIFFER at slot {first}: "
                  f"model {model_slots[first:first + 3]} rtl {rtl_slots[first:first + 3]}, "
                  f"index differs in {len(index_bad)} cycles, first {index_bad[:3]}")
        else:
            print(f"order {order} width {width} loop {loop_word:08x}: {len(rtl_slots)} slots and "
                  f"{moves} moves agree")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
