#!/usr/bin/env python3
"""List the spare-cell islands of a layout and hold them to the plan's table.

Reads the final DEF and the DEF of the spare stage (where the islands were placed). Every island
must hold the plan's cells, stand where the spare stage put it, keep each cell's inputs on its own tie
cell and each gate output open, and clock its flops from the tree with the reset, scan enable and a
scan input connected. The tie pairs of the metal revision field must stand where they were placed,
each tie-low output reaching exactly one gate. After a metal-only change, --used names the spares
that it took into use (the ECO's list) and --metal-revision the field it set: a used cell must have
left its tie on every input it uses, and a set bit's tie-high output reaches the gate in place of
the tie-low one.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Cells of one island by kind, as doc/plan.rst (Spare cells) gives them.
SMALL = {"flop": 8, "inv": 4, "nand": 6, "nor": 6, "and": 2, "or": 2, "xor": 2, "mux": 10,
         "buf2": 4, "buf4": 2, "buf8": 2}
PLAN = {
    "u_spare_regs": {"flop": 36, "inv": 24, "nand": 72, "nor": 64, "and": 32, "or": 32, "xor": 16, "mux": 24,
                     "buf2": 30, "buf4": 16, "buf8": 6, "delay": 4},
    "u_spare_corr": {"flop": 16, "inv": 8, "nand": 12, "nor": 12, "and": 4, "or": 4, "xor": 4, "mux": 20,
                     "buf2": 8, "buf4": 4, "buf8": 4, "delay": 2},
    "u_spare_port": SMALL,
    "u_spare_metric": SMALL,
    "u_spare_ebuf": SMALL,
    "u_spare_fbus": SMALL,
}
LANE_ROW_ISLANDS = ("u_west", "u_east", "u_table")
MASTERS = {"flop": "sg13g2_sdfrbpq_1", "inv": "sg13g2_inv_1", "nand": "sg13g2_nand2_1", "nor": "sg13g2_nor2_1",
           "and": "sg13g2_and2_1", "or": "sg13g2_or2_1", "xor": "sg13g2_xor2_1", "mux": "sg13g2_mux2_1",
           "buf2": "sg13g2_buf_2", "buf4": "sg13g2_buf_4", "buf8": "sg13g2_buf_8", "delay": "sg13g2_dlygate4sd3_1"}
INPUTS = {"inv": ["A"], "nand": ["A", "B"], "nor": ["A", "B"], "and": ["A", "B"], "or": ["A", "B"],
          "xor": ["A", "B"], "mux": ["A0", "A1", "S"], "buf2": ["A"], "buf4": ["A"], "buf8": ["A"], "delay": ["A"]}
OUTPUTS = {"inv": "Y", "nand": "Y", "nor": "Y", "and": "X", "or": "X", "xor": "X", "mux": "X",
           "buf2": "X", "buf4": "X", "buf8": "X", "delay": "X"}
FILL = re.compile(r"^sg13g2_(fill|decap)_")
SPARE = re.compile(r"^(u_spare_\w+|u_spare_row\[\d+\]\.u_\w+)\.g_([a-z]+?)(\d?)\[(\d+)\]\.u_(cell|tie)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_nets):
    """Components (name: master, status, x, y, orient), the nets on each instance's pins, the pins on
    each net, units."""
    components = {}
    pins = defaultdict(dict)
    net_pins = Counter()
    units = None
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif with_nets and line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[unescape(name)] = (master, status, int(x), int(y), orient)
                elif line.lstrip().startswith("- "):
                    words = line.split()
                    components[unescape(words[1])] = (words[2], "UNPLACED", 0, 0, "")
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    net = unescape(text.split()[1])
                    text = text[len(text.split()[0]) + len(text.split()[1]) + 2:]
                if net is None:
                    continue
                head = text.split("+")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    net_pins[net] += 1
                    if inst != "PIN":
                        pins[unescape(inst)][pin] = net
                if "+" in text or text.endswith(";"):
                    net = None
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    return components, pins, net_pins, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="final", required=True, type=Path, help="final DEF")
    parser.add_argument("--placed", required=True, type=Path, help="DEF of the spare stage")
    parser.add_argument("--macro-lef", nargs="*", type=Path, default=[])
    parser.add_argument("--cell-lef", required=True, type=Path)
    parser.add_argument("--lane-rows", type=int, default=3)
    parser.add_argument("--used", type=Path, help="the metal-only ECO's list of spares taken into use")
    parser.add_argument("--metal-revision", type=int, default=0, help="the metal field that the layout sets")
    args = parser.parse_args()
    failures = []
    used = set()
    if args.used:
        try:
            for line in args.used.read_text().splitlines():
                words = [word for word in line.split() if word.startswith("u_spare")]
                if len(words) != 1:
                    raise ValueError(f"{args.used}: unparsed line: {line}")
                used.add(words[0])
        except (OSError, ValueError) as error:
            print(f"FAIL     {error}")
            return 1
        if not used:
            print(f"FAIL     {args.used}: no spare listed")
            return 1

    try:
        final, pins, net_pins, units = read_def(args.final, True)
        placed, _, _, _ = read_def(args.placed, False)
    except (OSError, ValueError) as error:
        print(f"FAIL     {error}")
        return 1

    sizes = {}
    for lef in [args.cell_lef, *args.macro_lef]:
        master = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = float(words[1]) * float(words[3])

    plan = dict(PLAN)
    for row in range(args.lane_rows):
        for side in LANE_ROW_ISLANDS:
            plan[f"u_spare_row[{row}].{side}"] = SMALL

    islands = defaultdict(list)
    for name, (master, status, x, y, orient) in final.items():
        match = SPARE.match(name)
        if match:
            island, kind, strength, index, part = match.groups()
            islands[island].append((kind + strength, int(index), part, name, master, status, x, y))
        elif name.startswith("u_spare"):
            failures.append(f"{name}: a spare cell outside every island")

    print(f"{'island':26s} {'flops':>5s} {'gates':>5s} {'bufs':>5s} {'ties':>5s} {'x_um':>8s} {'y_um':>8s} "
          f"{'w_um':>6s} {'h_um':>6s} {'used':>5s} {'left':>5s}")
    totals = Counter()
    for island in sorted(plan):
        cells = islands.get(island, [])
        if not cells:
            failures.append(f"{island}: missing")
            continue
        counts = Counter(kind for kind, index, part, *rest in cells if part == "cell")
        ties = sum(1 for cell in cells if cell[2] == "tie")
        for kind, count in sorted(plan[island].items()):
            if counts[kind] != count:
                failures.append(f"{island}: {counts[kind]} {kind} cells, the plan has {count}")
            totals[kind] += counts[kind]
        if ties != sum(counts.values()):
            failures.append(f"{island}: {ties} tie cells for {sum(counts.values())} spare cells")
        totals["tie"] += ties
        xs = [cell[6] for cell in cells]
        ys = [cell[7] for cell in cells]
        flops = counts["flop"]
        buffers = counts["buf2"] + counts["buf4"] + counts["buf8"]
        gates = sum(counts.values()) - flops - buffers
        taken = sum(1 for cell in cells if cell[3] in used)
        totals["used"] += taken
        print(f"{island:26s} {flops:5d} {gates:5d} {buffers:5d} {ties:5d} {min(xs) / units:8.1f} "
              f"{min(ys) / units:8.1f} {(max(xs) - min(xs)) / units:6.1f} {(max(ys) - min(ys)) / units + 3.78:6.1f} "
              f"{taken:5d} {sum(counts.values()) - taken:5d}")

        for kind, index, part, name, master, status, x, y in cells:
            expected = MASTERS[kind] if part == "cell" else "sg13g2_tielo"
            if master != expected:
                failures.append(f"{name}: {master}, where the plan has {expected}")
            if status != "FIXED":
                failures.append(f"{name}: {status}, not fixed in its island")
            if name not in placed:
                failures.append(f"{name}: not in the spare stage's layout")
            elif placed[name][1:] != final[name][1:]:
                failures.append(f"{name}: moved from {placed[name][2:4]} to {(x, y)} after the spare stage")
            if part != "cell":
                continue
            tie = pins.get(name.rsplit(".", 1)[0] + ".u_tie", {}).get("L_LO")
            cell_pins = pins.get(name, {})
            if name in used:
                # A used cell joins the design: its output drives a load and no used input stays on
                # the tie; a flop also keeps its clock, reset and scan pins.
                output = cell_pins.get("Q" if kind == "flop" else OUTPUTS[kind])
                if output is None or net_pins[output] < 2:
                    failures.append(f"{name}: used, but its output drives nothing")
                inputs = ["D"] if kind == "flop" else INPUTS[kind]
                if all(cell_pins.get(pin) == tie for pin in inputs):
                    failures.append(f"{name}: used, but every input is still on its tie cell")
                if kind == "flop" and any(cell_pins.get(pin) is None for pin in ("CLK", "RESET_B", "SCE", "SCD")):
                    failures.append(f"{name}: used, but a clock, reset or scan pin is open")
                used.discard(name)
                continue
            if kind == "flop":
                if cell_pins.get("D") is None or cell_pins.get("D") != tie:
                    failures.append(f"{name}: D is not on its tie cell")
                for pin in ("CLK", "RESET_B", "SCE", "SCD"):
                    if cell_pins.get(pin) is None:
                        failures.append(f"{name}: {pin} is open")
                if cell_pins.get("CLK") in (None, tie):
                    failures.append(f"{name}: no clock")
                continue
            for pin in INPUTS[kind]:
                if tie is None or cell_pins.get(pin) != tie:
                    failures.append(f"{name}: input {pin} is not on its tie cell")
            output = cell_pins.get(OUTPUTS[kind])
            if output is not None and net_pins[output] > 1:
                failures.append(f"{name}: output {OUTPUTS[kind]} drives {net_pins[output] - 1} pins on {output}")
    for name in sorted(used):
        failures.append(f"{name}: listed as used but is no spare cell of the layout")
    for island in sorted(set(islands) - set(plan)):
        failures.append(f"{island}: an island that the plan does not list")

    # METAL REVISION
    # Each bit's tie pair stands fixed where the spare stage put it, and the net on the tie-low pin
    # reaches exactly one other pin, so that the bit flips by moving that one connection.
    for bit in range(8):
        pair = [f"u_metal_revision[{bit}].u_bit.u_{part}" for part in ("high", "low")]
        for name in pair:
            if name not in final:
                failures.append(f"{name}: missing")
            elif final[name][1] != "FIXED" or name not in placed or placed[name][1:] != final[name][1:]:
                failures.append(f"{name}: not fixed where the spare stage put it")
        # The tie that gives the bit reaches exactly one gate, and the other drives nothing.
        given, other = (pair[0], pair[1]) if (args.metal_revision >> bit) & 1 else (pair[1], pair[0])
        given_pin = "L_HI" if given == pair[0] else "L_LO"
        other_pin = "L_LO" if given_pin == "L_HI" else "L_HI"
        given_net = pins.get(given, {}).get(given_pin)
        if given_net is None or net_pins[given_net] != 2:
            failures.append(f"{given}: its {given_pin} net has {net_pins[given_net] if given_net else 0} pins, not 2")
        other_net = pins.get(other, {}).get(other_pin)
        if other_net is not None and net_pins[other_net] > 1:
            failures.append(f"{other}: {other_pin} drives {net_pins[other_net] - 1} pins")
    print(f"metal revision: 8 tie pairs checked, field 0x{args.metal_revision:02X}")

    flops = totals["flop"]
    buffers = totals["buf2"] + totals["buf4"] + totals["buf8"]
    gates = sum(totals.values()) - flops - buffers - totals["tie"] - totals["used"]
    print(f"{'total':26s} {flops:5d} {gates:5d} {buffers:5d} {totals['tie']:5d} {'':8s} {'':8s} {'':6s} {'':6s} "
          f"{totals['used']:5d} {flops + gates + buffers - totals['used']:5d}")

    # CELLS AND UTILIZATION
    cells = spares = 0
    cell_area = spare_area = macro_area = 0.0
    for name, (master, *rest) in final.items():
        if FILL.match(master) or master not in sizes:
            if master not in sizes and not FILL.match(master):
                failures.append(f"{name}: master {master} has no LEF size")
            continue
        area = sizes[master]
        if master.startswith("RM_"):
            macro_area += area
            continue
        cells += 1
        cell_area += area
        if SPARE.match(name):
            spares += 1
            spare_area += area
    print(f"placed cells {cells} with spares, {cells - spares} without ({spares} spare and tie cells)")
    print(f"cell area {cell_area:.0f} um2 with spares, {cell_area - spare_area:.0f} um2 without; macros {macro_area:.0f} um2")

    for failure in failures[:40]:
        print(f"FAIL     {failure}")
    if len(failures) > 40:
        print(f"FAIL     and {len(failures) - 40} more")
    print("spare_report: " + ("PASS" if not failures else f"FAIL, {len(failures)} faults"))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
