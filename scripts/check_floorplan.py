#!/usr/bin/env python3
"""Hold the placed layout of ppmrx to its floorplan, pin, routing-layer and scan targets."""
import argparse
import math
import os
import re
import sys

LAYERS_ALLOWED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION = (0.62, 0.03)
ASPECT = (1.6, 0.1)
DIE_AREA_MAX_MM2 = 7.0
SCAN_CHAINS = 16
REG_CLK_CHAIN = 15

# Expected orientation of each macro group: R0 is N in DEF, MX is FS.
MACRO_ORIENT = [
    (r"u_lane\[\d+\]\.u_hist\.u_macro", "N"),
    (r"u_ebuf\.u_mem_(lo|hi)\.u_macro", "N"),
    (r"u_corr\.u_tmpl[01]\.u_macro", "FS"),
]


def unescape(name):
    return name.replace("\\", "")


# SETTINGS
def read_settings(path):
    """The plain 'set name value' lines of the flow settings, with $name and $::env(NAME) expanded."""
    values = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        line = line.split(";#")[0].strip()
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
        value = re.sub(r"\$(\w+)", lambda m: str(values.get(m.group(1), "")), value)
        value = value.strip()
        if value.startswith("[list ") and value.endswith("]"):
            value = value[6:-1].split()
        elif value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        values[name] = value
    return values


def number(settings, name):
    if name not in settings:
        raise SystemExit(f"check_floorplan: the settings have no {name}")
    return float(settings[name])


# LEF
def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit(f"check_floorplan: LEF {path} is missing")
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "block": False, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF
def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    if not os.path.exists(path):
        raise SystemExit(f"check_floorplan: DEF {path} is missing")
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                x, y, count_x, count_y, step_x, step_y = (float(words[i]) for i in (3, 4, 7, 9, 11, 12))
                design["rows"].append((x, y, count_x, count_y, step_x, step_y, words[5]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
            continue
        body.append(line)
    for key in ("units", "die"):
        if design[key] is None:
            raise SystemExit(f"check_floorplan: {path} has no {key.upper()}")
    if not design["rows"] or not design["components"]:
        raise SystemExit(f"check_floorplan: {path} has no rows or no components")
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if not words or words[0] != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            item = {"master": words[2], "status": None, "at": None, "orient": None, "halo": None}
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    item["status"] = word
                    item["at"] = (float(words[i + 2]), float(words[i + 3]))
                    item["orient"] = words[i + 5]
                elif word == "HALO":
                    item["halo"] = tuple(float(w) for w in words[i + 1:i + 5])
            design["components"][name] = item
        elif section == "PINS":
            item = {"net": None, "direction": None, "layers": [], "at": None, "shapes": []}
            pending = []
            i = 2
            while i < len(words):
                word = words[i]
                if word == "NET":
                    item["net"] = unescape(words[i + 1])
                elif word == "DIRECTION":
                    item["direction"] = words[i + 1]
                elif word == "LAYER":
                    item["layers"].append(words[i + 1])
                    coords = [float(w) for w in words[i + 2:i + 12] if re.match(r"^-?\d+$", w)][:4]
                    pending.append((words[i + 1], coords))
                elif word in ("PLACED", "FIXED"):
                    item["at"] = (float(words[i + 2]), float(words[i + 3]))
                    item["shapes"].extend((layer, coords, item["at"]) for layer, coords in pending)
                    pending = []
                i += 1
            design["pins"].setdefault(name, []).append(item)
        elif section == "NETS":
            terms = []
            layers = set()
            i = 2
            while i < len(words):
                if words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")" and not re.match(r"^-?\d+$", words[i + 1]):
                    terms.append((unescape(words[i + 1]), words[i + 2]))
                    i += 4
                    continue
                if words[i] in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                    layers.add(words[i + 1])
                i += 1
            design["nets"][name] = {"terms": terms, "layers": layers}


# CHECKS
class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def core_box(design):
    boxes = []
    for x, y, count_x, count_y, step_x, step_y, site in design["rows"]:
        width = count_x * (step_x if step_x else 0)
        height = count_y * (step_y if step_y else 0)
        boxes.append((x, y, x + width, y))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def component_box(item, masters, units):
    width, height = masters[item["master"]]["size"]
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = item["at"]
    return (x / units, y / units, x / units + width, y / units + height)


def check_outline(report, placed, floorplan, masters, settings):
    units = placed["units"]
    row_height = number(settings, "row_height")
    x0, y0, x1, y1 = (v / units for v in core_box(placed))
    y1 += row_height
    core_width, core_height = x1 - x0, y1 - y0

    fx0, fy0, fx1, fy1 = (v / floorplan["units"] for v in core_box(floorplan))
    fy1 += row_height
    area = 0.0
    for item in floorplan["components"].values():
        master = masters.get(item["master"])
        if master is None or master["size"] is None:
            report.check("utilization", False, f"no LEF size for {item['master']}")
            break
        area += master["size"][0] * master["size"][1]
    else:
        utilization = area / ((fx1 - fx0) * (fy1 - fy0))
        target, margin = UTILIZATION
        report.check("utilization", abs(utilization - target) <= margin,
                     f"{utilization * 100:.1f}% of the core at the floorplan (target {target * 100:.0f} +/- {margin * 100:.0f})")

    aspect = core_width / core_height
    report.check("aspect", abs(aspect - ASPECT[0]) <= ASPECT[1],
                 f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f} (target {ASPECT[0]} +/- {ASPECT[1]})")

    minimum = (number(settings, "lane_columns") * number(settings, "lane_macro_width")
               + 2 * number(settings, "column_gap") + number(settings, "centre_channel")
               + 2 * number(settings, "edge_channel"))
    report.check("core_width", core_width >= minimum - 1e-6,
                 f"core width {core_width:.2f} um against the lane array's {minimum:.2f} um")

    dx0, dy0, dx1, dy1 = (v / units for v in placed["die"])
    die_mm2 = (dx1 - dx0) * (dy1 - dy0) / 1e6
    report.check("die_area", die_mm2 < DIE_AREA_MAX_MM2, f"die {dx1 - dx0:.2f} x {dy1 - dy0:.2f} um, {die_mm2:.3f} mm2")
    return (x0, y0, x1, y1), (dx0, dy0, dx1, dy1)


def check_macros(report, placed, masters, settings, core):
    units = placed["units"]
    halo = number(settings, "macro_halo")
    macros = {name: item for name, item in placed["components"].items() if masters[item["master"]]["block"]}
    lanes = sum(1 for name in macros if re.fullmatch(MACRO_ORIENT[0][0], name))
    report.check("macro_count", lanes in (8, 12, 16) and len(macros) == lanes + 4,
                 f"{len(macros)} macros, {lanes} of them lanes")

    wrong_orient, unknown, outside, wrong_halo = [], [], [], []
    boxes = {}
    for name, item in sorted(macros.items()):
        expected = next((orient for pattern, orient in MACRO_ORIENT if re.fullmatch(pattern, name)), None)
        if expected is None:
            unknown.append(name)
        elif item["orient"] != expected:
            wrong_orient.append(f"{name} {item['orient']} (wants {expected})")
        if item["at"] is None:
            outside.append(f"{name} unplaced")
            continue
        box = component_box(item, masters, units)
        boxes[name] = box
        if (box[0] - halo < core[0] - 1e-6 or box[1] - halo < core[1] - 1e-6
                or box[2] + halo > core[2] + 1e-6 or box[3] + halo > core[3] + 1e-6):
            outside.append(name)
        if item["halo"] is None or any(abs(v / units - halo) > 1e-6 for v in item["halo"]):
            wrong_halo.append(f"{name} {item['halo']}")
    report.check("macro_orientation", not wrong_orient and not unknown,
                 "; ".join(wrong_orient + [f"{n} unexpected" for n in unknown]) or "R0 (N) lanes and elastic buffer, MX (FS) templates")
    report.check("macro_inside_core", not outside, ", ".join(outside) or f"every macro and its {halo} um halo inside the core")
    report.check("macro_halo", not wrong_halo, ", ".join(wrong_halo) or f"every macro has a {halo} um halo")

    overlaps = []
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            p, q = boxes[a], boxes[b]
            if p[0] < q[2] and q[0] < p[2] and p[1] < q[3] and q[1] < p[3]:
                overlaps.append(f"{a}/{b}")
    report.check("macro_overlap", not overlaps, ", ".join(overlaps) or "no two macros overlap")

    # Cells in a halo, found on a coarse grid of the halo rings.
    intruders = []
    for name, item in placed["components"].items():
        master = masters[item["master"]]
        if master["block"] or item["at"] is None or master["size"] is None:
            continue
        cell = component_box(item, masters, units)
        for macro, box in boxes.items():
            grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            if cell[0] < grown[2] - 1e-6 and grown[0] < cell[2] - 1e-6 and cell[1] < grown[3] - 1e-6 and grown[1] < cell[3] - 1e-6:
                intruders.append(f"{name} in {macro}")
                break
        if len(intruders) >= 10:
            break
    report.check("macro_keepout", not intruders, ", ".join(intruders) or "no cell in a macro or its halo")


def pin_rules(name):
    """(edge, low, high) with the span as a share of the edge, from the floorplan of the plan."""
    if name in ("clk", "rst_n") or name.startswith("fe_"):
        return ("S", 0.40, 0.60)
    if name.startswith("dec_"):
        return ("N", 0.40, 0.60)
    if name.startswith("reg_"):
        return ("W", 0.50, 1.00)
    if name.startswith("fb_in_") or name == "fb_rst_n":
        return ("W", 0.25, 0.75)
    if name.startswith("fb_out_"):
        return ("E", 0.25, 0.75)
    if name.startswith("scan_") or name == "test_mode":
        return ("S", 0.0, 1.0)
    return None


def check_pins(report, placed):
    units = placed["units"]
    dx0, dy0, dx1, dy1 = (v / units for v in placed["die"])
    wrong, layers, fb_heights, taps = [], [], {"W": [], "E": []}, {"VDD": [], "VSS": []}
    for name, items in placed["pins"].items():
        if name in taps:
            for item in items:
                for layer, coords, at in item["shapes"]:
                    if len(coords) < 4:
                        continue
                    x = (at[0] + (coords[0] + coords[2]) / 2) / units
                    y = (at[1] + (coords[1] + coords[3]) / 2) / units
                    taps[name].append((layer, x, y))
            continue
        item = items[0]
        for layer in item["layers"]:
            if layer not in LAYERS_ALLOWED:
                layers.append(f"{name} on {layer}")
        rule = pin_rules(re.sub(r"\[\d+\]$", "", name))
        if rule is None:
            wrong.append(f"{name} has no edge in the plan")
            continue
        if item["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = item["at"][0] / units, item["at"][1] / units
        distances = {"W": x - dx0, "E": dx1 - x, "S": y - dy0, "N": dy1 - y}
        edge = min(distances, key=distances.get)
        share = (x - dx0) / (dx1 - dx0) if edge in "NS" else (y - dy0) / (dy1 - dy0)
        expected, low, high = rule
        if edge != expected or not low <= share <= high:
            wrong.append(f"{name} on {edge} at {share:.2f} (wants {expected} {low:.2f}-{high:.2f})")
        if name.startswith("fb_in_") or name.startswith("fb_out_"):
            fb_heights[edge].append(y)
    report.check("pin_edges", not wrong, "; ".join(wrong[:10]) + (f" and {len(wrong) - 10} more" if len(wrong) > 10 else "")
                 if wrong else "every signal pin on its edge")
    if fb_heights["W"] and fb_heights["E"]:
        overlap = min(max(fb_heights["W"]), max(fb_heights["E"])) - max(min(fb_heights["W"]), min(fb_heights["E"]))
        report.check("frame_bus_height", overlap > 0, f"fb_in and fb_out spans share {overlap:.1f} um of height")
    else:
        report.check("frame_bus_height", False, "frame-bus pins missing")
    report.check("pin_layers", not layers, ", ".join(layers[:10]) or "signal pins on Metal1 to Metal5")

    tap_problems = []
    for net, points in taps.items():
        north = sorted(x for layer, x, y in points if y > (dy0 + dy1) / 2)
        south = sorted(x for layer, x, y in points if y <= (dy0 + dy1) / 2)
        if len(north) != 3 or len(south) != 2:
            tap_problems.append(f"{net} has {len(north)} north and {len(south)} south taps")
            continue
        for xs, shares in ((north, (0.25, 0.5, 0.75)), (south, (1 / 3, 2 / 3))):
            for x, share in zip(xs, shares):
                if abs((x - dx0) / (dx1 - dx0) - share) > 0.03:
                    tap_problems.append(f"{net} tap at {(x - dx0) / (dx1 - dx0):.3f} of the width, wants {share:.3f}")
    report.check("supply_taps", not tap_problems, "; ".join(tap_problems) or "5 VDD and 5 VSS taps, 3 north and 2 south")


def check_routing(report, placed, settings):
    low, high = settings.get("min_routing_layer"), settings.get("max_routing_layer")
    ok = low in LAYERS_ALLOWED and high in LAYERS_ALLOWED
    report.check("routing_layers_set", ok, f"signal routing set to {low}-{high}")
    wired = sorted({layer for net in placed["nets"].values() for layer in net["layers"]} - set(LAYERS_ALLOWED))
    report.check("routing_layers_used", not wired, ", ".join(wired) or "no signal wire above Metal5")


def check_scan(report, placed, masters):
    components = placed["components"]
    loads, drivers, pin_nets = {}, {}, {}
    for net_name, net in placed["nets"].items():
        for comp, pin in net["terms"]:
            if comp == "PIN":
                pin_nets.setdefault(pin, []).append(net_name)
                continue
            master = masters.get(components.get(comp, {}).get("master"), {"pins": {}})
            direction = master["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net_name] = (comp, pin)
            else:
                loads.setdefault(net_name, []).append((comp, pin))

    def is_scan(comp):
        return "SCD" in masters[components[comp]["master"]]["pins"]

    def is_repeater(comp):
        master = components[comp]["master"]
        return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None

    output_of = {}
    for net_name, (comp, pin) in drivers.items():
        output_of.setdefault(comp, {})[pin] = net_name

    def scan_loads(net_name, depth=0):
        """Scan data pins and scan outputs reached from a net through repeaters."""
        found = []
        for comp, pin in loads.get(net_name, []):
            if comp not in components:
                continue
            if is_scan(comp) and pin == "SCD":
                found.append(("flop", comp))
            elif is_repeater(comp) and depth < 64:
                for out in output_of.get(comp, {}).values():
                    found.extend(scan_loads(out, depth + 1))
        for pin, nets in pin_nets.items():
            if net_name in nets and pin.startswith("scan_out"):
                found.append(("port", pin))
        return found

    def clock_source(comp):
        net_name = clock_nets.get(comp)
        for _ in range(64):
            if net_name is None:
                return None
            ports = [pin for pin, nets in pin_nets.items() if net_name in nets and pin in ("clk", "reg_clk")]
            if ports:
                return ports[0]
            driver = drivers.get(net_name)
            if driver is None:
                return None
            inputs = input_nets.get(driver[0], {})
            net_name = inputs.get("CLK", inputs.get("A"))
        return None

    clock_nets, input_nets = {}, {}
    for net_name, net in placed["nets"].items():
        for comp, pin in net["terms"]:
            if comp == "PIN":
                continue
            input_nets.setdefault(comp, {})[pin] = net_name
            if pin == "CLK":
                clock_nets[comp] = net_name

    scan_flops = {comp for comp in components if masters.get(components[comp]["master"], {"pins": {}})["pins"].get("SCD")}
    chained, problems, lengths = set(), [], []
    for chain in range(SCAN_CHAINS):
        port = f"scan_in[{chain}]"
        nets = pin_nets.get(port)
        if not nets:
            problems.append(f"{port} drives nothing")
            lengths.append(0)
            continue
        net_name, flops = nets[0], []
        while True:
            found = scan_loads(net_name)
            flop_loads = [c for kind, c in found if kind == "flop"]
            ports = [c for kind, c in found if kind == "port"]
            if ports and not flop_loads:
                if ports != [f"scan_out[{chain}]"]:
                    problems.append(f"chain {chain} ends at {ports}")
                break
            if len(flop_loads) != 1:
                problems.append(f"chain {chain} forks or stops after {len(flops)} flops ({len(flop_loads)} next)")
                break
            flop = flop_loads[0]
            if flop in chained:
                problems.append(f"chain {chain} reaches {flop} twice")
                break
            chained.add(flop)
            flops.append(flop)
            net_name = output_of.get(flop, {}).get("Q")
            if net_name is None:
                problems.append(f"chain {chain} stops at {flop}, whose Q is open")
                break
        lengths.append(len(flops))
        if flops and "stage1" in flops[-1]:
            problems.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        sources = {clock_source(flop) for flop in flops}
        if chain == REG_CLK_CHAIN:
            if sources != {"reg_clk"}:
                problems.append(f"chain {chain} holds flops clocked by {sorted(map(str, sources))}, wants reg_clk only")
        elif sources - {"clk"}:
            problems.append(f"chain {chain} holds flops clocked by {sorted(map(str, sources - {'clk'}))}")
    missing = scan_flops - chained
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    unswapped = [c for c in components if re.match(r"sg13g2_dfrbp", components[c]["master"])]
    if unswapped:
        problems.append(f"{len(unswapped)} flops without scan, such as {unswapped[0]}")
    report.check("scan_chains", not problems,
                 "; ".join(problems[:8]) if problems else f"{SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops, chain {REG_CLK_CHAIN} on reg_clk")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, for the starting utilization")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings.get("tech_lef"), settings.get("cell_lef")] + list(settings.get("macro_lefs", []))
    if None in lefs or len(lefs) < 4:
        raise SystemExit("check_floorplan: the settings name no tech, cell or macro LEF")
    masters = read_lef(lefs)
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan)
    for item in list(placed["components"].values()) + list(floorplan["components"].values()):
        if item["master"] not in masters:
            raise SystemExit(f"check_floorplan: no LEF for {item['master']}")

    report = Report()
    core, die = check_outline(report, placed, floorplan, masters, settings)
    check_macros(report, placed, masters, settings, core)
    check_pins(report, placed)
    check_routing(report, placed, settings)
    check_scan(report, placed, masters)
    if report.failed:
        print(f"FAILED: {', '.join(report.failed)}")
        return 1
    print("ALL PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
