#!/usr/bin/env python3
"""Hold the clock tree to the plan's skew, insertion delay and SRAM clock lead.

Reads cts_clocks.txt (register clock arrivals by clock and corner) and cts_sram_clock.txt (each SRAM
clock pin against the lane registers' mean arrival) from one folder: the tree stage's reports on
placement estimates, or those that flow/final_clocks.tcl writes from the final layout's extraction.
"""
import argparse
import re
import sys
from pathlib import Path

MAX_SKEW_NS = 0.2               # spread of register arrivals, one clock, one corner
MAX_INSERTION_NS = {"slow": 2.5, "fast": 1.3}   # mean register arrival of clk from the clock port
LANE_LEAD_NS = (-0.7, -0.3)     # lane SRAM clock pins against the lane registers, slow corner
MAX_SRAM_OFFSET_NS = 0.05       # no SRAM clocked later than this, any corner
CLOCKS = ("clk", "reg_clk")

CLOCK_HEADER = ["clock", "corner", "sinks", "min_ns", "mean_ns", "max_ns", "spread_ns"]
SRAM_HEADER = ["sram", "pin", "tap_net", "arrival_ns", "offset_ns", "slew_ns"]
LIBRARIES = Path(__file__).resolve().parent.parent / "flow" / "libraries.tcl"


def flow_corners(path):
    match = re.search(r"^define_corners\s+(.+)$", path.read_text(), re.MULTILINE)
    if not match:
        raise ValueError(f"{path}: no define_corners line")
    return match.group(1).split()


def read_clocks(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != CLOCK_HEADER:
        raise ValueError(f"{path}: no clock table")
    for line in lines[1:]:
        words = line.split()
        if not words or words[0] == "Clock":
            break
        if len(words) != 7:
            raise ValueError(f"{path}: unparsed line: {line}")
        try:
            row = (int(words[2]), *map(float, words[3:]))
        except ValueError:
            raise ValueError(f"{path}: unparsed line: {line}") from None
        if (words[0], words[1]) in rows:
            raise ValueError(f"{path}: {words[0]} {words[1]} twice")
        rows[(words[0], words[1])] = row
    if not rows:
        raise ValueError(f"{path}: empty clock table")
    return rows


# Lines of the table are a corner's title, the column header, a pin row, the corner's summary or blank.
def read_sram_offsets(path):
    offsets = {}
    corner = None
    for line in path.read_text().splitlines():
        words = line.split()
        match = re.match(r"^(\w+) corner: lane registers' mean clock arrival [-0-9.]+ ns$", line)
        if match:
            corner = match.group(1)
            if corner in offsets:
                raise ValueError(f"{path}: corner {corner} twice")
            offsets[corner] = []
        elif not words or words == SRAM_HEADER or re.match(r"^\w+ corner: SRAM offset from ", line):
            continue
        elif corner and len(words) == 6 and words[0].endswith("u_macro"):
            try:
                offsets[corner].append((words[0], words[1], float(words[4])))
            except ValueError:
                raise ValueError(f"{path}: unparsed line: {line}") from None
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    if not offsets:
        raise ValueError(f"{path}: no SRAM clock table")
    return offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path, help="folder of cts_clocks.txt and cts_sram_clock.txt")
    parser.add_argument("--corners", nargs="+", help="corners the flow loads; default from flow/libraries.tcl")
    parser.add_argument("--pending", type=Path, help="signoff/pending, whose rows NAME/ITEM FIGURE excuse a miss up to FIGURE")
    parser.add_argument("--name", default="check-clocks", help="NAME of the pending rows, the make target")
    args = parser.parse_args()
    failures = 0
    excused = 0
    # A row of this check is "NAME/ITEM FIGURE UNIT reason". It excuses a miss of ITEM no worse than
    # FIGURE, and fails once the item is met, so that no row outlives its miss.
    pending = {}
    try:
        if args.pending:
            for line in args.pending.read_text().splitlines():
                words = line.split()
                if not words or line.startswith("#") or not words[0].startswith(args.name + "/"):
                    continue
                if len(words) < 3 or words[2] != "ns":
                    raise ValueError(f"{args.pending}: row {words[0]} gives no figure in ns")
                try:
                    pending[words[0][len(args.name) + 1:]] = float(words[1])
                except ValueError:
                    raise ValueError(f"{args.pending}: row {words[0]} gives no figure in ns") from None
    except (OSError, ValueError) as error:
        print(f"FAIL     {error}")
        return 1
    judged = set()

    # figure is the measured value that a row bounds. The lane lead is a window and has none, so a
    # row for it can excuse nothing.
    def judge(ok, text, item=None, figure=None):
        nonlocal failures, excused
        if item:
            judged.add(item)
        if item in pending:
            if ok:
                print(f"FAIL     {text}; met, but signoff/pending lists {args.name}/{item}")
                failures += 1
            elif figure is not None and round(figure, 3) <= pending[item]:
                print(f"pending  {text}; signoff/pending lists it at {pending[item]:.3f} ns")
                excused += 1
            else:
                print(f"FAIL     {text}; worse than the {pending[item]:.3f} ns that signoff/pending lists")
                failures += 1
            return
        print(("ok       " if ok else "FAIL     ") + text)
        failures += 0 if ok else 1

    print(f"reports  {args.reports}")
    try:
        corners = args.corners or flow_corners(LIBRARIES)
        for corner in MAX_INSERTION_NS:
            if corner not in corners:
                raise ValueError(f"corner {corner} of the insertion delay limit is not loaded by the flow")

        # SKEW AND INSERTION DELAY
        clocks = read_clocks(args.reports / "cts_clocks.txt")
        for clock in CLOCKS:
            for corner in corners:
                if (clock, corner) not in clocks:
                    raise ValueError(f"cts_clocks.txt: no row for {clock} at the {corner} corner")
                sinks, low, mean, high, spread = clocks[(clock, corner)]
                if sinks == 0:
                    raise ValueError(f"cts_clocks.txt: no register of {clock} at the {corner} corner")
                judge(high - low <= MAX_SKEW_NS, f"{clock} {corner}: skew {high - low:.3f} ns over {sinks} registers "
                      f"(at most {MAX_SKEW_NS})", f"skew/{clock}/{corner}", high - low)
                if clock == "clk" and corner in MAX_INSERTION_NS:
                    judge(mean <= MAX_INSERTION_NS[corner], f"{clock} {corner}: insertion delay {mean:.3f} ns "
                          f"(at most {MAX_INSERTION_NS[corner]})", f"insertion/{clock}/{corner}", mean)

        # SRAM CLOCK PINS
        offsets = read_sram_offsets(args.reports / "cts_sram_clock.txt")
        pins = None
        for corner in corners:
            rows = offsets.get(corner)
            if not rows:
                raise ValueError(f"cts_sram_clock.txt: no SRAM clock pin at the {corner} corner")
            names = sorted((name, pin) for name, pin, offset in rows)
            if pins is not None and names != pins:
                raise ValueError(f"cts_sram_clock.txt: the {corner} corner lists other SRAM clock pins")
            pins = names
        lane = [offset for name, pin, offset in offsets["slow"] if name.startswith("u_lane[")]
        if not lane:
            raise ValueError("cts_sram_clock.txt: no lane SRAM at the slow corner")
        judge(LANE_LEAD_NS[0] <= min(lane) and max(lane) <= LANE_LEAD_NS[1],
              f"lane SRAM clocks, slow: {min(lane):.3f} to {max(lane):.3f} ns against the lane registers "
              f"(within {LANE_LEAD_NS[0]} to {LANE_LEAD_NS[1]})", "lane-lead/slow")
        for corner in corners:
            name, pin, latest = max(offsets[corner], key=lambda row: row[2])
            judge(latest <= MAX_SRAM_OFFSET_NS, f"latest SRAM clock, {corner}: {name}/{pin} {latest:+.3f} ns "
                  f"(at most {MAX_SRAM_OFFSET_NS:+})", f"sram-late/{corner}", latest)
        for item in sorted(set(pending) - judged):
            print(f"FAIL     signoff/pending lists {args.name}/{item}, which this check does not judge")
            failures += 1
    except (OSError, ValueError) as error:
        print(f"FAIL     {error}")
        return 1
    note = f", {excused} limits missed that signoff/pending lists" if excused else ""
    print("check_clocks: " + ("PASS" + note if failures == 0 else f"FAIL, {failures} limits missed"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
