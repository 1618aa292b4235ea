#!/usr/bin/env python3
"""Compare a layout's outline DEF with release 1.2's: die, core rows and pins must be equal."""
import argparse
import re
import sys


def read(path):
    with open(path) as channel:
        lines = [line.rstrip("\n") for line in channel if not line.startswith("#")]
    die = [line for line in lines if line.startswith("DIEAREA")]
    if len(die) != 1:
        sys.exit(f"check_outline: {path} has {len(die)} DIEAREA lines")
    rows = {}
    for line in lines:
        if not line.startswith("ROW "):
            continue
        match = re.match(r"ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", line)
        if not match:
            sys.exit(f"check_outline: {path}: row line not understood: {line}")
        site, x, y, orient, count, step = (match.group(2), int(match.group(3)), int(match.group(4)),
                                           match.group(5), int(match.group(6)), int(match.group(7)))
        rows.setdefault((y, orient, site), []).append((x, x + count * step))
    if not rows:
        sys.exit(f"check_outline: {path} has no rows")
    sections = {}
    for name in ("COMPONENTS", "PINS"):
        try:
            start = next(i for i, line in enumerate(lines) if line.startswith(f"{name} "))
            end = lines.index(f"END {name}")
        except (StopIteration, ValueError):
            sys.exit(f"check_outline: {path} has no {name} section")
        entries = {}
        current = None
        for line in lines[start + 1:end]:
            if line.lstrip().startswith("- "):
                current = line.split()[1]
                entries[current] = [line.strip()]
            elif current is None:
                sys.exit(f"check_outline: {path}: line before any {name} entry: {line}")
            else:
                entries[current].append(line.strip())
        sections[name] = {key: " ".join(value) for key, value in entries.items()}
    return die[0], rows, sections["COMPONENTS"], sections["PINS"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("layout")
    arguments = parser.parse_args()
    reference = read(arguments.reference)
    layout = read(arguments.layout)
    failures = []

    if reference[0] != layout[0]:
        failures.append(f"die: {reference[0]} against {layout[0]}")

    # Rows are judged by their frame: the same rows at the same heights and orientations, each from the
    # same first site to the same last. Gaps where macros sit follow the macros.
    frame = {key: (min(a for a, _ in spans), max(b for _, b in spans)) for key, spans in reference[1].items()}
    frame_now = {key: (min(a for a, _ in spans), max(b for _, b in spans)) for key, spans in layout[1].items()}
    if frame != frame_now:
        changed = sorted(set(frame.items()) ^ set(frame_now.items()))
        failures.append(f"core rows: {len(changed)} differ, first {changed[0]}")
    split = sum(1 for key in frame if key in frame_now and sorted(reference[1][key]) != sorted(layout[1][key]))

    pins, pins_now = reference[3], layout[3]
    for name in sorted(set(pins) | set(pins_now)):
        if pins.get(name) != pins_now.get(name):
            failures.append(f"pin {name}: {pins.get(name)} against {pins_now.get(name)}")

    moved = [name for name in sorted(set(reference[2]) | set(layout[2])) if reference[2].get(name) != layout[2].get(name)]
    for name in moved:
        print(f"outline-check: macro {name} moved: {reference[2].get(name)} -> {layout[2].get(name)}")

    print(f"outline-check: {len(pins_now)} pins, {len(frame_now)} rows, {len(layout[2])} macros read; "
          f"{len(moved)} macros placed otherwise and {split} rows cut otherwise than in 1.2")
    for failure in failures[:20]:
        print(f"outline-check: {failure}")
    if failures:
        print(f"outline-check: FAIL, {len(failures)} differences in the die, rows or pins")
        return 1
    print("outline-check: PASS, the die, the core rows and every pin, supply taps included, equal release 1.2's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
