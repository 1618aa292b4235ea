#!/usr/bin/env python3
"""Trace one row of the sign-off's supply current files to the cells and rails around it."""
import argparse
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import current_density as density  # noqa: E402

SHEET_OHMS = {"Metal1": 0.135}          # the sign-off's own Metal1 resistance, ohm a square
EPS = 1e-4


# LAYOUT
def cells_near(def_file, cells, nets, box):
    """Supply pin rectangles of every cell whose outline meets box, as (name, master, orient, origin, net, rect)."""
    text = Path(def_file).read_text()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    pin_nets = {}
    for statement in " ".join(density.def_section(text, "SPECIALNETS")).split(" ;"):
        parts = statement.split()
        if len(parts) >= 2 and parts[0] == "-" and parts[1] in nets:
            for match in re.finditer(r"\( \* (\S+) \)", statement):
                pin_nets[match.group(1)] = parts[1]
    found = []
    x0, y0, x1, y1 = box
    for statement in " ".join(density.def_section(text, "COMPONENTS")).split(" ;"):
        parts = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(parts) < 3 or not place or parts[2] not in cells:
            continue
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        width, height, pins = cells[parts[2]]
        if x > x1 or y > y1 or x + max(width, height) < x0 or y + max(width, height) < y0:
            continue
        for pin, layers in pins.items():
            for rect in layers.get("Metal1", []):
                a0, b0, a1, b1 = density.orient_rect(rect, place.group(3), width, height)
                found.append((parts[1], parts[2], place.group(3), (x, y), pin_nets.get(pin, pin),
                              (x + a0, y + b0, x + a1, y + b1)))
    return found


def holders(pins, net, x, y):
    return [(name, master, orient, rect) for name, master, orient, _, pin_net, rect in pins
            if pin_net == net and rect[0] - EPS <= x <= rect[2] + EPS and rect[1] - EPS <= y <= rect[3] + EPS]


# FILES
def rows_near(path, box):
    x0, y0, x1, y1 = box
    rows = []
    for row in density.read_currents(path):
        layer0, ax, ay, layer1, bx, by, amperes = row
        if any(x0 <= px <= x1 and y0 <= py <= y1 for px, py in ((ax, ay), (bx, by))):
            rows.append(row)
    return rows


def voltages_near(path, box):
    x0, y0, x1, y1 = box
    found = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        next(reader)
        for fields in reader:
            x, y = float(fields[3]), float(fields[4])
            if x0 <= x <= x1 and y0 <= y <= y1:
                found.append((fields[0], fields[2], x, y, float(fields[5])))
    return sorted(found, key=lambda item: (item[2], item[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="the sign-off's ir folder, with layout/final.def beside it")
    parser.add_argument("--net", required=True)
    parser.add_argument("--at", nargs=2, type=float, required=True, metavar=("X", "Y"), help="midpoint of the row, um")
    parser.add_argument("--reach", type=float, default=12.0, help="um along the rail either side")
    parser.add_argument("--rail-width", type=float, default=0.44, help="um")
    parser.add_argument("--cell-lef", action="append", default=[])
    arguments = parser.parse_args()

    ir_dir = Path(arguments.ir_dir)
    x, y = arguments.at
    box = (x - arguments.reach, y - 2.0, x + arguments.reach, y + 2.0)
    rows = rows_near(ir_dir / f"{arguments.net}.current.csv", box)
    row = min(rows, key=lambda r: math.hypot((r[1] + r[4]) / 2 - x, (r[2] + r[5]) / 2 - y))
    pins = cells_near(ir_dir.parent / "layout/final.def", density.read_cells(arguments.cell_lef),
                      {arguments.net}, box)

    print(f"row {row[0]} ({row[1]:.3f}, {row[2]:.3f}) to {row[3]} ({row[4]:.3f}, {row[5]:.3f}), {row[6] * 1e6:.1f} uA")
    for node in ((row[1], row[2]), (row[4], row[5])):
        print(f"node ({node[0]:.3f}, {node[1]:.3f}) lies on:")
        for name, master, orient, rect in holders(pins, arguments.net, *node):
            print(f"  {name} ({master}, {orient}) pin rectangle x {rect[0]:.3f} to {rect[2]:.3f}, y {rect[1]:.3f} to {rect[3]:.3f}")

    print(f"rows within {arguments.reach} um (uA):")
    for r in sorted(rows, key=lambda r: (min(r[1], r[4]), r[2])):
        print(f"  {r[0]} ({r[1]:.3f}, {r[2]:.3f}) to {r[3]} ({r[4]:.3f}, {r[5]:.3f})  {r[6] * 1e6:9.1f}")

    print("cell nodes (V):")
    terminals = voltages_near(ir_dir / f"{arguments.net}.voltage.csv", box)
    for name, layer, tx, ty, volts in terminals:
        print(f"  {name:<40} ({tx:.3f}, {ty:.3f})  {volts:.6f}")

    # Metal current between neighbouring cell nodes on the rail, at the solver's own voltages
    print(f"rail metal current between neighbouring cell nodes, {arguments.rail_width} um of Metal1 (uA):")
    on_rail = [t for t in terminals if abs(t[3] - y) <= 1.0]
    for (name0, _, x0, _, v0), (name1, _, x1, _, v1) in zip(on_rail, on_rail[1:]):
        if x1 - x0 < EPS:
            continue
        ohms = SHEET_OHMS["Metal1"] * (x1 - x0) / arguments.rail_width
        print(f"  {name0} to {name1}: {x1 - x0:.3f} um, {(v0 - v1) * 1e3:.4f} mV, {abs(v0 - v1) / ohms * 1e6:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
