#!/usr/bin/env python3
"""Write the supply results of a sign-off run at 1.25 times its measured power, and the map of its drop."""
import argparse
import csv
import json
import math
import os
import re
import sys
import textwrap
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import current_density as density  # noqa: E402

SCALE = density.POWER_SCALE             # margin over the measured peak
DROP_LIMIT_PCT = 2.0                    # static drop of each rail at SCALE times the peak
RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PHYSICAL_CELLS = re.compile(r"^sg13g2_(fill|decap)|antenna")   # draw no current of their own
SRAM_CELLS = re.compile(r"^RM_IHPSG13_")
TILE = 15.0                             # um, drop map
WORST_COUNT = 10
TAP_TOLERANCE = 0.001                   # taps of a net against its power over the supply
NODE_REACH = 0.001                      # um, a node on the edge of a tap pin is inside it


class ReportError(Exception):
    pass


# SIGN-OFF REPORT
def read_report(path):
    """Power figures, the run that gave them and the sign-off's own drop items."""
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise ReportError(f"{path} is not JSON: {error}")
    try:
        power = report["checks"]["power"]
        ir = report["checks"]["ir"]
        figures = report["figures"]
    except (KeyError, TypeError):
        raise ReportError(f"{path} has no power and ir checks")
    if power.get("status") is None or ir.get("status") is None:
        raise ReportError(f"{path}: the power or ir check has no status")

    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReportError(f"{path} has no figure {', '.join(missing)}")

    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total or "")
    if not match:
        raise ReportError(f"{path}: unparsed power item {total!r}")
    corner = match.group(4)
    volts = re.search(r"_(\d+)p(\d+)V_", corner)
    if not volts:
        raise ReportError(f"{path}: no supply voltage in the corner name {corner}")
    window = None
    for note in power.get("notes", []):
        found = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)$", note)
        if found:
            window = tuple(float(value) for value in found.groups())
    if window is None:
        raise ReportError(f"{path}: the power check gives no activity window")

    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if name.startswith("drop/"):
            found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$",
                             item.get("text", ""))
            if not found:
                raise ReportError(f"{path}: unparsed ir item {item.get('text')!r}")
            drops[name[5:]] = {"pct": float(found.group(1)), "limit_pct": float(found.group(2)),
                               "status": item.get("status")}
    absent = [rail for rail in RAILS if rail not in drops]
    if absent:
        raise ReportError(f"{path} has no drop item of {', '.join(absent)}")

    layout = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    return {
        "version": report.get("version", "?"), "verdict": report.get("verdict", "?"),
        "figures": figures, "workload": match.group(2), "mode": match.group(3), "corner": corner,
        "supply": int(volts.group(1)) + int(volts.group(2)) / 10 ** len(volts.group(2)),
        "window": window, "drops": drops, "layout": layout,
    }


# LAYOUT
def read_layout(path, cells):
    """Die outline, supply tap pins, physical-only instances and SRAM outlines of the solved layout."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    unit = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not unit or not die:
        raise ReportError(f"{path} has no UNITS or DIEAREA")
    dbu = float(unit.group(1))
    outline = tuple(int(value) / dbu for value in die.groups())

    physical = set()
    srams = []
    words = density.def_section(text, "COMPONENTS")
    if words is None:
        raise ReportError(f"{path} has no COMPONENTS")
    for statement in " ".join(words).split(" ;"):
        parts = statement.split()
        if len(parts) < 3 or parts[0] != "-":
            continue
        name, cell = parts[1].replace("\\", ""), parts[2]
        if PHYSICAL_CELLS.search(cell):
            physical.add(name)
        elif SRAM_CELLS.match(cell):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not place or cell not in cells:
                raise ReportError(f"{path}: SRAM {name} is not placed or has no LEF")
            width, height = cells[cell][:2]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
            srams.append((name, (x, y, x + width, y + height)))

    taps = {rail: [] for rail in RAILS}
    pins = {rail: [] for rail in RAILS}
    for statement in " ".join(density.def_section(text, "PINS") or []).split(" ;"):
        net = re.search(r"\+ NET (\S+)", statement)
        if not net or net.group(1) not in taps:
            continue
        for port in re.split(r"\+ PORT\b", statement):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", port)
            if place:
                x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
                taps[net.group(1)].append((x, y))
                shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                if shape:
                    x0, y0, x1, y1 = (int(value) / dbu for value in shape.groups()[1:])
                    pins[net.group(1)].append((shape.group(1), (x, y),
                                               (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))))
    bare = [rail for rail, points in taps.items() if not points]
    if bare:
        raise ReportError(f"{path} has no supply pin of {', '.join(bare)}")
    return outline, taps, pins, physical, srams


# SUPPLY TAPS
def read_sources(path):
    """Points at which the sign-off feeds each rail, from the [power] table of its configuration."""
    try:
        config = tomllib.loads(Path(path).read_text())
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"{path} is not TOML: {error}")
    sources = config.get("power", {}).get("sources", {})
    points = {}
    for rail in RAILS:
        entries = sources.get(rail)
        if not entries:
            raise ReportError(f"{path} has no power.sources.{rail}")
        try:
            points[rail] = [(str(layer), float(x), float(y)) for layer, x, y in entries]
        except (TypeError, ValueError):
            raise ReportError(f"{path}: power.sources.{rail} is not a list of [layer, x, y]")
    return points


def tap_currents(path, rail, sources, pins, outline):
    """Current that enters the solved network at each source point, in A, on the pin that holds the point."""
    x0, y0, x1, y1 = outline
    taps = []
    for layer, x, y in sources:
        pin = next((pin for pin in pins if pin[0] == layer and inside(pin[2], x, y, 0)), None)
        if pin is None:
            raise ReportError(f"{rail} source point {layer} ({x:.3f}, {y:.3f}) lies on no {rail} pin of the layout")
        (px, py), box = pin[1], pin[2]
        edges = {"west": px - x0, "east": x1 - px, "south": py - y0, "north": y1 - py}
        taps.append({"layer": layer, "point": (x, y), "pin": (px, py), "box": box,
                     "edge": min(edges, key=edges.get), "amperes": 0.0, "rows": 0})
    unfed = [pin for pin in pins if not any(tap["box"] == pin[2] for tap in taps)]
    if unfed:
        raise ReportError(f"{rail} pin at ({unfed[0][1][0]:.3f}, {unfed[0][1][1]:.3f}) has no source point")

    def holder(layer, x, y):
        return next((number for number, tap in enumerate(taps)
                     if tap["layer"] == layer and inside(tap["box"], x, y, NODE_REACH)), None)

    try:
        rows = density.read_currents(str(path))
    except density.CheckError as error:
        raise ReportError(str(error))
    layers = {tap["layer"] for tap in taps}
    for layer0, a0, b0, layer1, a1, b1, amperes in rows:
        if layer0 not in layers and layer1 not in layers:
            continue
        first, second = holder(layer0, a0, b0), holder(layer1, a1, b1)
        if first is None and second is None:
            continue
        # A row inside one pin joins two nodes that the source holds at one voltage, so it is left out.
        if first is not None and second is not None:
            if first != second:
                raise ReportError(f"{path}: a row joins two {rail} taps, at ({a0}, {b0}) and ({a1}, {b1})")
            continue
        tap = taps[first if first is not None else second]
        tap["amperes"] += abs(amperes)
        tap["rows"] += 1

    for tap in taps:
        if not tap["rows"]:
            x, y = tap["point"]
            raise ReportError(f"{rail} source point {tap['layer']} ({x:.3f}, {y:.3f}) meets no segment or via of {path}")
    return taps


def inside(box, x, y, reach):
    return box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach


def check_taps(taps, report):
    """Taps of each rail against the rail's current from the power, in A."""
    expected = report["figures"]["power_mw"] / 1000 / report["supply"]
    sums = {}
    for rail in RAILS:
        total = sum(tap["amperes"] for tap in taps[rail])
        sums[rail] = total
        if abs(total - expected) > TAP_TOLERANCE * expected:
            raise ReportError(f"{rail}: the taps add up to {1000 * total:.3f} mA, more than {100 * TAP_TOLERANCE:g}% "
                              f"from the {1000 * expected:.3f} mA that the power draws")
    return sums, expected


# VOLTAGES
def read_voltages(path, rail, supply, physical):
    """Worst drop over the pins of cells that draw current, and every pin's drop for the map."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    pins = []
    worst = None
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise ReportError(f"{path} is empty")
        if [field.strip() for field in header] != VOLTAGE_HEADER:
            raise ReportError(f"{path}:1: unexpected columns {header}")
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != 6:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed line {','.join(fields)!r}")
            drop = supply - volts if rail == "VDD" else volts
            pins.append((x, y, drop))
            instance = fields[0].replace("\\", "")
            if instance not in physical and (worst is None or drop > worst[0]):
                worst = (drop, instance, x, y)
    if worst is None:
        raise ReportError(f"{path} has no pin of a cell that draws current")
    return worst, pins


# CURRENT DENSITY
def judge_density(ir_dir, def_file, lef, cell_lefs):
    layers, kinds, limits, fixed_vias = density.read_tech(lef)
    cells = density.read_cells(cell_lefs)
    joints = {}
    shapes, cuts = density.read_def(def_file, set(RAILS), cells, fixed_vias,
                                    {layer for layer in layers if kinds[layer] == "CUT"}, joints)
    results = {}
    for rail in RAILS:
        path = Path(ir_dir) / f"{rail}.current.csv"
        if not path.is_file():
            raise ReportError(f"cannot read {path}: no such file")
        joint_rows = []
        result = density.check_net(str(path), shapes[rail], cuts[rail], layers, kinds, limits, joints[rail],
                                   joint_rows)
        if len(result) != 4:
            raise ReportError("current_density.check_net gives no list of the items it judged")
        worst, judged, problems, rows = result
        results[rail] = {"worst": worst, "judged": judged, "problems": problems, "rows": rows,
                         "joints": joint_rows}
    return layers, cells, results


# TEXT
def repository_path(path):
    """A build folder named from the repository's root, through the build link where it lies behind it."""
    root = Path(__file__).resolve().parents[1]
    real = Path(os.path.abspath(path)).resolve()
    for base, prefix in ((root, ""), ((root / "build").resolve(), "build/")):
        try:
            return prefix + str(real.relative_to(base))
        except ValueError:
            pass
    return str(path)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def place_text(x, y, srams):
    inside = next((name for name, (x0, y0, x1, y1) in srams if x0 <= x <= x1 and y0 <= y <= y1), None)
    return f"({x:.1f}, {y:.1f})" + (f", over ``{inside}``" if inside else "")


def share(ratio):
    return f"{100 * ratio:.1f}%" + (", fails" if ratio > 1 else "")


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 100) + [""]


def heading(title):
    return [title, "~" * len(title), ""]


def write_text(path, run, ir_dir, report, drops, layers, results, srams, picture, feeds, config):
    figures = report["figures"]
    total = figures["power_mw"]
    macro = figures["macro_power_mw"]
    folder = repository_path(Path(ir_dir).parent)
    layout = ", ".join(f"``{name}`` sha256 {digest[:12]}" for name, digest in report["layout"]) or "not listed"
    start, end, length = report["window"]
    out = [f".. Generated by scripts/supply_report.py from {folder} (report.json, ir/ and layout/final.def).",
           ".. Do not edit by hand: run make supply-report after the sign-off.", ""]
    out += paragraph(
        f"These are the results of {'run ' + run + ', ' if run else ''}the sign-off in ``{folder}`` "
        f"(sign-off {report['version']}), on the layout {layout}.",
        f"Its power check ran ``{report['workload']}`` from {start:,.0f} to {end:,.0f} ns of the run's "
        f"{length:,.0f} ns, in mode ``{report['mode']}`` at corner ``{report['corner']}`` ({report['supply']:.2f} V),"
        " and its IR-drop check solved both rails at that power.",
        f"Static drop and supply current are linear in the power, so every figure at {SCALE} times is the solved"
        f" one multiplied by {SCALE}.")
    out += paragraph(
        f"The SRAM macros draw {macro:.1f} mW ({100 * macro / total:.1f}%) of the power, and that share comes from"
        " the SRAMs' Liberty power, an abstract model of the macros.",
        "Every figure marked *estimate* rests on it, which is the macro power, the total, both drops and every"
        " current.",
        "Places that lie over an SRAM are named, because their currents rest on it most.")

    out += heading("Power of the run")
    out += table(["Figure", "Power (mW)", "Basis"], [
        ["Total", f"{total:.1f}", "cell and SRAM Liberty, *estimate*"],
        ["SRAM macros", f"{macro:.1f}", "SRAM Liberty, *estimate*"],
        ["Registers", f"{figures['sequential_power_mw']:.1f}", "cell Liberty"],
        ["Logic", f"{figures['combinational_power_mw']:.1f}", "cell Liberty"],
        ["Clock", f"{figures['clock_power_mw']:.1f}", "cell Liberty"],
        ["Internal, switching, leakage", f"{figures['internal_power_mw']:.1f}, {figures['switching_power_mw']:.1f}, "
         f"{figures['leakage_power_mw']:.2f}", "all of the above"],
        [f"Total at {SCALE} times", f"{SCALE * total:.1f}", "*estimate*"],
    ])

    out += heading("Static drop of each rail")
    out += paragraph("The worst pin of each rail is taken over the cells that draw current, so fillers and antenna"
                     f" diodes are left out. Percentages are of the {report['supply']:.2f} V supply.")
    rows = []
    for rail in RAILS:
        drop, instance, x, y = drops[rail]
        peak_pct = 100 * drop / report["supply"]
        scaled_pct = SCALE * peak_pct
        rows.append([rail, f"``{instance}`` {place_text(x, y, srams)}",
                     f"{1000 * drop:.2f} mV ({peak_pct:.3f}%), *estimate*",
                     f"{1000 * SCALE * drop:.2f} mV ({scaled_pct:.3f}%), *estimate*",
                     f"{DROP_LIMIT_PCT:g}% ({DROP_LIMIT_PCT * 10 * report['supply']:.1f} mV)",
                     share(scaled_pct / DROP_LIMIT_PCT)])
    out += table(["Rail", "Worst pin (um)", "Measured peak", f"At {SCALE} times", "Limit", "Share of the limit"], rows)

    out += heading("Current of each supply tap")
    taps, sums, expected = feeds
    out += paragraph(
        f"The sign-off feeds each rail at the points of ``power.sources`` in ``{config}``, and every point lies on"
        " a tap pin of the solved layout.",
        "A tap's current is the sum over the solved segments and vias that join the nodes inside its pin to the"
        " rest of the network. Rows between two nodes of one pin are left out, because the source holds both at"
        " one voltage.",
        f"The taps add up to {1000 * sums['VDD']:.2f} mA of VDD and {1000 * sums['VSS']:.2f} mA of VSS, against the"
        f" {1000 * expected:.2f} mA that the power draws at {report['supply']:.2f} V. The generator fails when a"
        f" rail's taps differ from that by more than {100 * TAP_TOLERANCE:g}%.")
    out += table(["Net", "Edge", "x (um)", "y (um)", "Measured peak (mA)", f"At {SCALE} times (mA)"], [
        [rail, tap["edge"], f"{tap['pin'][0]:.3f}", f"{tap['pin'][1]:.3f}", f"{1000 * tap['amperes']:.2f}",
         f"{1000 * SCALE * tap['amperes']:.2f}"]
        for rail in RAILS for tap in taps[rail]])

    out += heading("Current density of the supply wires and vias")
    unjudged = sum(len(results[rail]["problems"]) for rail in RAILS)
    counted = ", ".join(f"{results[rail]['rows']:,} of {rail}" for rail in RAILS)
    out += paragraph(
        f"Every segment and via row of the solved networks ({counted}) is judged at {SCALE} times its current"
        f" against {100 * density.LIMIT_SHARE:.0f}% of its layer's ``DCCURRENTDENSITY`` in the technology LEF,"
        " with widths and cuts from the solved layout, as ``make current-density`` does.",
        "All currents are *estimates*.")
    joint_rows = [(row, rail) for rail in RAILS for row in results[rail]["joints"]]
    joint_rows.sort(key=lambda entry: -entry[0][0])
    counts = ", ".join(f"{len(results[rail]['joints']):,} of {rail}" for rail in RAILS)
    out += paragraph(
        "A Metal1 row from inside a cell's pin tab into the rail that the tab joins is judged on the rail's"
        " cross-section there. The sign-off's IR solver joins every rectangle of a cell's supply pin to one node,"
        " so its current files pass rail current through such a tab, which in the metal carries its own cell's"
        " current only (``doc/power.rst``, Metal1 rows beside the south taps).",
        f"There are {counts} such joints. On the tab's own width {sum(row[1] > 1 for row, _ in joint_rows)} of them"
        f" would exceed the share, and on the rail {sum(row[0] > 1 for row, _ in joint_rows)} do.",
        "The five worst are these.")
    out += table(["Rail", "Place (um)", f"Current x {SCALE} (mA)", "Share on the rail", "Share on the tab", "Cells"], [
        [rail, place_text(row[4], row[5], srams), f"{row[2]:.3f}", share(row[0]), share(row[1]),
         f"``{row[8].replace(chr(92), '')}``"]
        for row, rail in joint_rows[:5]])
    if unjudged:
        first = next(problem for rail in RAILS for problem in results[rail]["problems"])
        out += paragraph(f"{unjudged} rows could not be judged, which fails the check. The first is this: {first}.")
    rows = []
    for layer in layers:
        entries = [(results[rail]["worst"][layer], rail) for rail in RAILS if layer in results[rail]["worst"]]
        if not entries:
            continue
        (ratio, current, allowed, x, y, what), rail = max(entries, key=lambda entry: entry[0][0])
        items = sum(len(results[name]["judged"].get(layer, [])) for name in RAILS)
        rows.append([layer, f"{rail}, {what} at {place_text(x, y, srams)}", f"{current:.3f}", f"{allowed:.3f}",
                     share(ratio), f"{items:,}"])
    out += table(["Layer", "Worst place (um)", f"Current x {SCALE} (mA)", "Allowed (mA)", "Share", "Items judged"],
                 rows)

    everything = [(item, rail, layer) for rail in RAILS for layer, items in results[rail]["judged"].items()
                  for item in items]
    everything.sort(key=lambda entry: -entry[0][0])
    out += paragraph(f"The {WORST_COUNT} worst places over both rails are these.")
    out += table(["Rank", "Rail and layer", "Place (um)", f"Current x {SCALE} (mA)", "Allowed (mA)", "Share"], [
        [str(rank), f"{rail} {layer}, {item[5]}", place_text(item[3], item[4], srams), f"{item[1]:.3f}",
         f"{item[2]:.3f}", share(item[0])]
        for rank, (item, rail, layer) in enumerate(everything[:WORST_COUNT], start=1)])

    over = sorted({layer for item, rail, layer in everything if item[0] > 1}, key=layers.index)
    drop_over = [rail for rail in RAILS if SCALE * drops[rail][0] / report["supply"] * 100 > DROP_LIMIT_PCT]
    verdict = [f"The static drop at {SCALE} times is within {DROP_LIMIT_PCT:g}% on both rails." if not drop_over
               else f"The static drop at {SCALE} times exceeds {DROP_LIMIT_PCT:g}% on {' and '.join(drop_over)}."]
    if over:
        count = sum(1 for item, _, _ in everything if item[0] > 1)
        verdict.append(f"The current density exceeds its share at {count} places, on {', '.join(over)}.")
    elif not unjudged:
        verdict.append("Every wire and via stays within its current-density share.")
    out += paragraph(*verdict)
    out += paragraph(f"The drop map ``{Path(picture).name}`` shows the worst pin of each {TILE:g} um tile at the"
                     f" measured {total:.1f} mW, fillers included.")
    Path(path).write_text("\n".join(out))
    return not drop_over and not over and not unjudged


# PICTURE
COLOURS = [(0x1a, 0x23, 0x7e), (0x1e, 0x88, 0xe5), (0x26, 0xc6, 0xda), (0x9c, 0xcc, 0x65), (0xff, 0xee, 0x58),
           (0xff, 0x98, 0x00), (0xd3, 0x2f, 0x2f)]
STEPS = 24


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    low = min(int(fraction), len(COLOURS) - 2)
    part = fraction - low
    mixed = [round(a + (b - a) * part) for a, b in zip(COLOURS[low], COLOURS[low + 1])]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def draw_map(path, run, total, outline, taps, srams, pins, drops):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    x0, y0, x1, y1 = outline
    width, height = x1 - x0, y1 - y0
    gap = 0.08 * width
    full = math.ceil(max(1000 * max(drop for _, _, drop in pins[rail]) for rail in RAILS))
    units = lambda value: round(value / layout.dbu)
    box = lambda a, b, c, d: db.Box(units(a), units(b), units(c), units(d))
    bins = [layout.layer(index + 1, 0) for index in range(STEPS)]
    frame, sram_layer, tap_layer, worst_layer, label = (layout.layer(number, 0) for number in range(100, 105))

    def text(string, x, y, size, centred=False):
        shape = db.Text(string, db.Trans(db.Vector(units(x), units(y))))
        shape.size = units(size)
        if centred:
            shape.halign = db.HAlign.HAlignCenter
        top.shapes(label).insert(shape)

    # PANELS
    for panel, rail in enumerate(RAILS):
        offset = panel * (width + gap)
        tiles = {}
        for x, y, drop in pins[rail]:
            key = (int((x - x0) // TILE), int((y - y0) // TILE))
            tiles[key] = max(tiles.get(key, drop), drop)
        for (i, j), drop in tiles.items():
            index = min(int(1000 * drop / full * STEPS), STEPS - 1)
            top.shapes(bins[index]).insert(box(x0 + offset + i * TILE, y0 + j * TILE,
                                               x0 + offset + (i + 1) * TILE, y0 + (j + 1) * TILE))
        top.shapes(frame).insert(box(x0 + offset, y0, x1 + offset, y1))
        for _, (a, b, c, d) in srams:
            top.shapes(sram_layer).insert(box(a + offset, b, c + offset, d))
        for x, y in taps[rail]:
            top.shapes(tap_layer).insert(box(x + offset - 30, y - 30, x + offset + 30, y + 30))
        drop, _, x, y = drops[rail]
        top.shapes(worst_layer).insert(box(x + offset - 40, y - 40, x + offset + 40, y + 40))
        text(f"{rail}, worst {1000 * drop:.2f} mV at ({x:.0f}, {y:.0f}) um", x0 + offset, y1 + 0.04 * height,
             0.045 * height)

    # COLOUR SCALE
    bar_y = y0 - 0.16 * height
    bar_width = 2 * width + gap
    for index in range(STEPS):
        top.shapes(bins[index]).insert(box(x0 + index * bar_width / STEPS, bar_y,
                                           x0 + (index + 1) * bar_width / STEPS, bar_y + 0.05 * height))
    for tick in range(0, full + 1, max(1, full // 6)):
        text(f"{tick} mV", x0 + tick / full * bar_width, bar_y - 0.07 * height, 0.035 * height, centred=True)
    text(f"Static drop at {total:.1f} mW" + (f", run {run}" if run else "") + ", tap pins white, worst pin framed",
         x0, y1 + 0.13 * height, 0.05 * height)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                        ("apply-text-trans", "true"), ("text-color", "#000000"), ("text-point-mode", "false")):
        view.set_config(name, value)

    def show(number, fill, outline_colour, pattern, line=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = outline_colour
        node.dither_pattern = pattern
        node.width = line
        view.insert_layer(view.end_layers(), node)

    for index in range(STEPS):
        shade = colour((index + 0.5) / STEPS)
        show(index + 1, shade, shade, 0)
    show(101, 0x000000, 0x808080, 1)
    show(100, 0x000000, 0x000000, 1, 2)
    show(102, 0xffffff, 0x000000, 0)
    show(103, 0x000000, 0x000000, 1, 2)
    # The label layer's frame is white so that the origin mark of each text does not show.
    show(104, 0xffffff, 0xffffff, 1)
    view.max_hier()
    # Texts have no extent in the layout, so the view is framed by hand.
    view.zoom_box(db.DBox(x0 - 0.06 * width, bar_y - 0.12 * height, x0 + bar_width + 0.06 * width, y1 + 0.2 * height))
    view.save_image(str(path), 1600, 720)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", default="build/signoff/ppmrx/ir", help="the sign-off's ir folder")
    parser.add_argument("--report", help="default: report.json beside the ir folder")
    parser.add_argument("--def", dest="def_file", help="default: layout/final.def beside the ir folder")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", action="append", default=[], help="standard cell and macro LEF files")
    parser.add_argument("--config", default="signoff/ppmrx.toml", help="sign-off configuration with the power sources")
    parser.add_argument("--run", default="", help="name of the run, for the text and the picture")
    parser.add_argument("--out", default="doc/supply_results.rst")
    parser.add_argument("--picture", default="doc/ir_map.png")
    args = parser.parse_args()

    folder = Path(args.ir_dir).parent
    report_file = args.report or str(folder / "report.json")
    def_file = args.def_file or str(folder / "layout/final.def")
    try:
        report = read_report(report_file)
        cells = density.read_cells(args.cell_lef)
        outline, taps, tap_pins, physical, srams = read_layout(def_file, cells)
        sources = read_sources(args.config)
        feeds = {rail: tap_currents(Path(args.ir_dir) / f"{rail}.current.csv", rail, sources[rail], tap_pins[rail],
                                    outline) for rail in RAILS}
        fed, expected = check_taps(feeds, report)
        drops, pins = {}, {}
        for rail in RAILS:
            drops[rail], pins[rail] = read_voltages(Path(args.ir_dir) / f"{rail}.voltage.csv", rail,
                                                    report["supply"], physical)
            solved = 100 * drops[rail][0] / report["supply"]
            quoted = report["drops"][rail]["pct"]
            if abs(solved - quoted) > 0.001:
                raise ReportError(f"{rail}: the voltage file gives {solved:.5f}% and {report_file} {quoted}%")
        layers, _, results = judge_density(args.ir_dir, def_file, args.lef, args.cell_lef)
    except (ReportError, density.CheckError) as error:
        print(f"supply-report: FAIL, {error}; nothing written")
        return 1

    met = write_text(args.out + ".new", args.run, args.ir_dir, report, drops, layers, results, srams, args.picture,
                     (feeds, fed, expected), args.config)
    draw_map(args.picture + ".new.png", args.run, report["figures"]["power_mw"], outline, taps, srams, pins, drops)
    os.replace(args.out + ".new", args.out)
    os.replace(args.picture + ".new.png", args.picture)
    for rail in RAILS:
        drop = drops[rail][0]
        print(f"supply-report: {rail} drop {1000 * drop:.2f} mV at the peak, {100 * SCALE * drop / report['supply']:.3f}% "
              f"at {SCALE} times (at most {DROP_LIMIT_PCT:g}%)")
    for rail in RAILS:
        currents = ", ".join(f"{1000 * tap['amperes']:.2f}" for tap in feeds[rail])
        print(f"supply-report: {rail} taps {currents} mA, {1000 * fed[rail]:.2f} mA in all against "
              f"{1000 * expected:.2f} mA from the power")
    print(f"supply-report: wrote {args.out} and {args.picture} from {folder}")
    print("supply-report: PASS" if met else "supply-report: FAIL, a limit is missed (see the results)")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
