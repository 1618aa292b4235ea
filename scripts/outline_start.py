#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import re
import sys

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")


def read_layout(path):
    digest = hashlib.sha256()
    header, diearea, rows = [], None, []
    entries = {"COMPONENTS": [], "PINS": []}
    declared = {}
    section = None
    lines = []
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            line = raw.decode("ascii").rstrip("\n")
            words = line.split()
            if section:
                if words[:2] == ["END", section]:
                    if lines:
                        sys.exit(f"outline_start: the last entry of {section} has no closing ';'")
                    section = None
                elif words:
                    if words[0] == "-" and lines:
                        sys.exit(f"outline_start: entry without its closing ';' before: {line}")
                    lines.append(line)
                    if line.endswith(";"):
                        entries[section].append(lines)
                        lines = []
                continue
            if not words:
                continue
            if words[0] in HEADER_KEYS:
                header.append(line)
            elif words[0] == "DIEAREA":
                diearea = line
            elif words[0] == "ROW":
                rows.append(line)
            elif words[0] in entries:
                section = words[0]
                declared[section] = int(words[1])
    if diearea is None or not rows:
        sys.exit(f"outline_start: {path} has no DIEAREA or no ROW")
    if [line.split()[0] for line in header] != list(HEADER_KEYS):
        sys.exit(f"outline_start: unexpected header in {path}: {header}")
    if section:
        sys.exit(f"outline_start: {path} ends inside {section}")
    for name, found in entries.items():
        if name not in declared:
            sys.exit(f"outline_start: {path} has no {name} section")
        if len(found) != declared[name]:
            sys.exit(f"outline_start: {path} declares {declared[name]} {name} and holds {len(found)}")
    return header, diearea, rows, entries, digest.hexdigest()


def entry_name(lines):
    match = re.match(r"\s*-\s+(\S+)\s", lines[0])
    if not match:
        sys.exit(f"outline_start: unparsed line: {lines[0]}")
    return match.group(1)


def row_key(line):
    words = line.split()
    return (int(words[4]), int(words[3]), words[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="a final or floorplan DEF")
    parser.add_argument("out", help="the outline DEF to write")
    parser.add_argument("--release", required=True, help="the release that the layout belongs to")
    parser.add_argument("--source", help="the layout's path as the comment names it")
    parser.add_argument("--masters", default="RM_*", help="masters of the fixed cells to keep (the SRAMs)")
    args = parser.parse_args()

    header, diearea, rows, entries, digest = read_layout(args.layout)

    # The frozen check refuses a start that holds no cell, so the fixed cells (the SRAMs) come along.
    # Pins, cells and rows are sorted, so that a floorplan and a final layout of the same outline
    # match line by line whatever order the database created them in.
    # Spare cells are fixed too, but only the macros belong to the outline.
    fixed = [lines for lines in entries["COMPONENTS"] if "FIXED" in " ".join(lines).split()
             and fnmatch.fnmatch(" ".join(lines).split()[2], args.masters)]
    if not fixed:
        sys.exit(f"outline_start: {args.layout} holds no fixed cell")
    fixed.sort(key=entry_name)
    pins = sorted(entries["PINS"], key=entry_name)

    # Every pin is written on a net of its own name. Before the scan chains are stitched the
    # floorplan ties the scan outputs to one net, and the outline holds no connectivity.
    for lines in pins:
        lines[0], count = re.subn(r"\+ NET \S+", f"+ NET {entry_name(lines)}", lines[0], count=1)
        if not count:
            sys.exit(f"outline_start: pin without a net: {lines[0]}")
    for kind, found in (("cell", fixed), ("pin", pins)):
        names = [entry_name(lines) for lines in found]
        if len(set(names)) != len(names):
            sys.exit(f"outline_start: a {kind} name occurs twice")
    rows.sort(key=row_key)

    source = args.source or args.layout
    text = [f"# Written by scripts/outline_start.py from the final layout of release {args.release} "
            f"({source}, sha256 {digest}); do not edit."]
    text += header
    text.append(diearea)
    text += rows
    text.append(f"COMPONENTS {len(fixed)} ;")
    for lines in fixed:
        text += lines
    text.append("END COMPONENTS")
    text.append(f"PINS {len(pins)} ;")
    for lines in pins:
        text += lines
    text.append("END PINS")
    text.append("END DESIGN")
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"outline_start: {len(rows)} rows, {len(fixed)} fixed cells, {len(pins)} pins, wrote {args.out}")


if __name__ == "__main__":
    main()
