#!/usr/bin/env python3
"""Hold the clock tree to the plan's skew, insertion delay and SRAM clock lead.

Reads the tree stage's reports: cts_clocks.txt (register clock arrivals by clock and corner) and
cts_sram_clock.txt (each SRAM clock pin against the lane registers' mean arrival).
"""
import argparse
import re
import sys
from pathlib import Path

MAX_SKEW_NS = 0.2               # spread of register arrivals, one clock, one corner
MAX_INSERTION_NS = {"slow": 2.5, "fast": 1.3}   # mean register arrival from the clock port
LANE_LEAD_NS = (-0.7, -0.3)     # lane SRAM clock pins against the lane registers, slow corner
MAX_SRAM_OFFSET_NS = 0.05       # no SRAM clocked later than this, any corner

CLOCK_HEADER = ["clock", "corner", "sinks", "min_ns", "mean_ns", "max_ns", "spread_ns"]


def read_clocks(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != CLOCK_HEADER:
        raise ValueError(f"{path}: no clock table")
    for line in lines[1:]:
        words = line.split()
        if not words or words[0] == "Clock":
            break
        if len(words) != 7:
            raise ValueError(f"{path}: unparsed line: {line}")
        rows.append((words[0], words[1], int(words[2]), *map(float, words[3:])))
    if not rows:
        raise ValueError(f"{path}: empty clock table")
    return rows


def read_sram_offsets(path):
    offsets = {}
    corner = None
    for line in path.read_text().splitlines():
        match = re.match(r"^(\w+) corner: lane registers' mean clock arrival", line)
        if match:
            corner = match.group(1)
            continue
        words = line.split()
        if corner and len(words) == 6 and words[0].endswith("u_macro"):
            offsets.setdefault(corner, []).append((words[0], words[1], float(words[4])))
    if "slow" not in offsets or "fast" not in offsets:
        raise ValueError(f"{path}: no SRAM clock table for both corners")
    return offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--pending", type=Path, help="signoff/pending, whose rows NAME:ITEM excuse a miss")
    parser.add_argument("--name", default="check-clocks", help="NAME of the pending rows, the make target")
    args = parser.parse_args()
    failures = 0
    excused = 0
    pending = set()
    if args.pending:
        for line in args.pending.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                pending.add(words[0])

    def judge(ok, text, item=None):
        nonlocal failures
        if not ok and item and f"{args.name}:{item}" in pending:
            nonlocal excused
            print("pending  " + text)
            excused += 1
            return
        print(("ok       " if ok else "FAIL     ") + text)
        failures += 0 if ok else 1

    try:
        for clock, corner, sinks, low, mean, high, spread in read_clocks(args.reports / "cts_clocks.txt"):
            judge(high - low <= MAX_SKEW_NS, f"{clock} {corner}: skew {high - low:.3f} ns over {sinks} registers "
                  f"(at most {MAX_SKEW_NS})", f"skew/{clock}/{corner}")
            if corner in MAX_INSERTION_NS:
                judge(mean <= MAX_INSERTION_NS[corner], f"{clock} {corner}: insertion delay {mean:.3f} ns "
                      f"(at most {MAX_INSERTION_NS[corner]})")
        offsets = read_sram_offsets(args.reports / "cts_sram_clock.txt")
        lane = [offset for name, pin, offset in offsets["slow"] if name.startswith("u_lane[")]
        if not lane:
            raise ValueError("no lane SRAM in the SRAM clock table")
        judge(LANE_LEAD_NS[0] <= min(lane) and max(lane) <= LANE_LEAD_NS[1],
              f"lane SRAM clocks, slow: {min(lane):.3f} to {max(lane):.3f} ns against the lane registers "
              f"(within {LANE_LEAD_NS[0]} to {LANE_LEAD_NS[1]})")
        for corner, rows in sorted(offsets.items()):
            name, pin, latest = max(rows, key=lambda row: row[2])
            judge(latest <= MAX_SRAM_OFFSET_NS, f"latest SRAM clock, {corner}: {name}/{pin} {latest:+.3f} ns "
                  f"(at most {MAX_SRAM_OFFSET_NS:+})")
    except (OSError, ValueError) as error:
        print(f"FAIL     {error}")
        return 1
    note = f", {excused} limits missed that signoff/pending lists" if excused else ""
    print("check_clocks: " + ("PASS" + note if failures == 0 else f"FAIL, {failures} limits missed"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
