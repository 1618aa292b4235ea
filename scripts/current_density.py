#!/usr/bin/env python3
"""Hold the sign-off's supply currents to the DC current-density limits of the technology LEF."""
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

POWER_SCALE = 1.25              # peak power margin of the IR-drop rule
LIMIT_SHARE = 0.70              # share of the LEF's limit that may be used
BUCKET = 5.0                    # um, spatial index
VIA_REACH = 5.0                 # um, largest distance from a via row's node to its cut array
JOINT_LAYER = "Metal1"          # rails and the tabs of cells' supply pins
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CheckError(Exception):
    pass


def tokens(path):
    """LEF or DEF words of a file, comments dropped."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return re.sub(r"#[^\n]*", "", text).split()


# TECHNOLOGY LEF
def read_tech(path):
    """Routing and cut layers in stack order, with their DC limits (mA per um or per cut)."""
    words = tokens(path)
    layers = []
    limits = {}
    kinds = {}
    vias = {}
    i = 0
    while i < len(words):
        word = words[i]
        if word == "PROPERTYDEFINITIONS":
            i = find_end(words, i - 1, word) + 2
        elif word in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and i + 1 < len(words):
            i = find_end(words, i, words[i + 1]) + 2
        elif word == "LAYER" and i + 2 < len(words) and words[i + 2] != ";":
            name = words[i + 1]
            end = find_end(words, i, name)
            body = words[i + 2:end]
            kind = body[body.index("TYPE") + 1] if "TYPE" in body else None
            if kind in ("ROUTING", "CUT"):
                layers.append(name)
                kinds[name] = kind
                if "DCCURRENTDENSITY" in body:
                    at = body.index("DCCURRENTDENSITY")
                    try:
                        if body[at + 1] != "AVERAGE" or body[at + 3] != ";":
                            raise ValueError
                        limits[name] = float(body[at + 2])
                    except (ValueError, IndexError):
                        raise CheckError(f"{path}: layer {name} has a DC limit that is not one average value")
            i = end + 2
        elif word == "VIA" and i + 2 < len(words) and words[i + 2] != ";":
            name = words[i + 1]
            end = find_end(words, i, name)
            vias[name] = fixed_via(words[i + 2:end], path, name)
            i = end + 2
        else:
            i += 1
    if not layers:
        raise CheckError(f"{path} has no routing or cut layer")
    return layers, kinds, limits, vias


def find_end(words, start, name):
    for j in range(start + 2, len(words) - 1):
        if words[j] == "END" and words[j + 1] == name:
            return j
    raise CheckError(f"no END {name}")


def fixed_via(body, path, name):
    """Rectangles of a fixed via by layer, in um about its origin."""
    rects = defaultdict(list)
    layer = None
    i = 0
    while i < len(body):
        if body[i] == "LAYER":
            layer = body[i + 1]
            i += 2
        elif body[i] == "POLYGON":
            raise CheckError(f"{path}: {name} has a polygon, which is not read")
        elif body[i] == "RECT" and layer:
            try:
                x0, y0, x1, y1 = (float(v) for v in body[i + 1:i + 5])
            except ValueError:
                raise CheckError(f"{path}: via {name} has an unreadable RECT")
            rects[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            i += 5
        else:
            i += 1
    return dict(rects)


# CELL LEF
def read_cells(paths):
    """Supply pin rectangles of each cell by pin and layer, in um about its lower left corner."""
    cells = {}
    for path in paths:
        words = tokens(path)
        i = 0
        while i < len(words):
            if words[i] == "PROPERTYDEFINITIONS":
                i = find_end(words, i - 1, "PROPERTYDEFINITIONS") + 2
                continue
            if words[i] != "MACRO":
                i += 1
                continue
            name = words[i + 1]
            end = find_end(words, i, name)
            body = words[i + 2:end]
            if "SIZE" not in body:
                raise CheckError(f"{path}: cell {name} has no SIZE")
            size = body.index("SIZE")
            width, height = float(body[size + 1]), float(body[size + 3])
            if "ORIGIN" in body and body[body.index("ORIGIN") + 1:body.index("ORIGIN") + 3] != ["0", "0"]:
                raise CheckError(f"{path}: cell {name} has an origin away from its corner")
            pins = {}
            j = 0
            while j < len(body):
                if body[j] == "PIN":
                    pin_end = find_end(body, j, body[j + 1])
                    pin = body[j + 2:pin_end]
                    if "USE" in pin and pin[pin.index("USE") + 1] in ("POWER", "GROUND"):
                        pins[body[j + 1]] = fixed_via(pin, path, body[j + 1])
                    j = pin_end + 2
                elif body[j] == "OBS":
                    j = body.index("END", j) + 1
                else:
                    j += 1
            cells[name] = (width, height, pins)
            i = end + 2
    return cells


def orient_rect(rect, orient, width, height):
    x0, y0, x1, y1 = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in turns:
        raise CheckError(f"unknown orientation {orient}")
    ax, ay = turns[orient](x0, y0)
    bx, by = turns[orient](x1, y1)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# DEF
def def_section(text, name):
    """Words of one DEF section, without its header and END line; None when it is missing."""
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        return None
    end = text.find(f"END {name}", start.end())
    if end < 0:
        return None
    return re.sub(r"#[^\n]*", "", text[start.end():end]).split()


def read_def(path, nets, cells, fixed_vias, cut_layers, joints=None):
    """Supply shapes of each net by layer, and its via cut arrays, from the layout DEF and the cells' pins.

    With joints given, it also gets each net's rails and the tabs of its cells' pins (see find_tabs).
    """
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    unit = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not unit:
        raise CheckError(f"{path} has no UNITS")
    dbu = float(unit.group(1))

    via_defs = dict(fixed_vias)
    words = def_section(text, "VIAS")
    if words:
        via_defs.update(read_def_vias(words, dbu, path))

    shapes = {net: defaultdict(list) for net in nets}
    cuts = {net: defaultdict(list) for net in nets}
    pin_nets = {}
    words = def_section(text, "SPECIALNETS")
    if words is None:
        raise CheckError(f"{path} has no SPECIALNETS")
    found = set()
    for statement in " ".join(words).split(" ;"):
        parts = statement.split()
        if len(parts) < 2 or parts[0] != "-" or parts[1] not in nets:
            continue
        found.add(parts[1])
        for match in re.finditer(r"\( \* (\S+) \)", statement):
            pin_nets[match.group(1)] = parts[1]
        rails = None if joints is None else joints.setdefault(parts[1], {"rails": [], "pins": []})["rails"]
        read_special_net(parts, dbu, via_defs, cut_layers, shapes[parts[1]], cuts[parts[1]], path, rails)
    if found != set(nets):
        raise CheckError(f"{path} has no special wiring of {', '.join(sorted(set(nets) - found))}")

    words = def_section(text, "PINS")
    for statement in " ".join(words or []).split(" ;"):
        net = re.search(r"\+ NET (\S+)", statement)
        if net and net.group(1) in nets:
            for port in re.split(r"\+ PORT\b", statement):
                read_pin_port(port, dbu, shapes[net.group(1)])

    # Cell and macro supply pins are conductors of the solved network too.
    words = def_section(text, "COMPONENTS")
    for statement in " ".join(words or []).split(" ;"):
        parts = statement.split()
        if len(parts) < 3 or parts[0] != "-":
            continue
        if parts[2] not in cells:
            raise CheckError(f"{path}: no LEF given for the cell {parts[2]} of {parts[1]}")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise CheckError(f"{path}: {parts[1]} is not placed")
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        width, height, pins = cells[parts[2]]
        for pin, layers in pins.items():
            net = pin_nets.get(pin)
            if net is None:
                continue
            for layer, rects in layers.items():
                for rect in rects:
                    x0, y0, x1, y1 = orient_rect(rect, place.group(3), width, height)
                    shapes[net][layer].append((x + x0, y + y0, x + x1, y + y1))
                    if joints is not None and layer == JOINT_LAYER:
                        joints[net]["pins"].append(((x + x0, y + y0, x + x1, y + y1), parts[1], parts[2]))
    if joints is not None:
        for net in nets:
            find_tabs(joints[net])
    return shapes, cuts


def read_def_vias(words, dbu, path):
    vias = {}
    for statement in " ".join(words).split(" ;"):
        parts = statement.split()
        if len(parts) < 2 or parts[0] != "-":
            continue
        name = parts[1]
        keys = {parts[k]: k for k in range(len(parts)) if parts[k - 1] == "+"}
        rects = defaultdict(list)
        if "VIARULE" in keys:
            if "PATTERN" in keys:
                raise CheckError(f"{path}: via {name} has a cut pattern")

            def values(key, count, default=None):
                if key not in keys:
                    if default is None:
                        raise CheckError(f"{path}: via {name} has no {key}")
                    return default
                return [float(v) for v in parts[keys[key] + 1:keys[key] + 1 + count]]

            cut_x, cut_y = (v / dbu for v in values("CUTSIZE", 2))
            bottom, cut, top = parts[keys["LAYERS"] + 1:keys["LAYERS"] + 4]
            space_x, space_y = (v / dbu for v in values("CUTSPACING", 2))
            enc = [v / dbu for v in values("ENCLOSURE", 4)]
            rows, columns = (int(v) for v in values("ROWCOL", 2, [1, 1]))
            origin_x, origin_y = (v / dbu for v in values("ORIGIN", 2, [0, 0]))
            offset = [v / dbu for v in values("OFFSET", 4, [0, 0, 0, 0])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for row in range(rows):
                for column in range(columns):
                    x0 = origin_x - half_x + column * (cut_x + space_x)
                    y0 = origin_y - half_y + row * (cut_y + space_y)
                    rects[cut].append((x0, y0, x0 + cut_x, y0 + cut_y))
            for layer, (ex, ey, ox, oy) in ((bottom, enc[0:2] + offset[0:2]), (top, enc[2:4] + offset[2:4])):
                rects[layer].append((origin_x + ox - half_x - ex, origin_y + oy - half_y - ey,
                                     origin_x + ox + half_x + ex, origin_y + oy + half_y + ey))
        else:
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                x0, y0, x1, y1 = (int(v) / dbu for v in match.groups()[1:])
                rects[match.group(1)].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if not rects:
                raise CheckError(f"{path}: via {name} has neither a rule nor rectangles")
        vias[name] = dict(rects)
    return vias


def read_special_net(parts, dbu, via_defs, cut_layers, shapes, cuts, path, rails=None):
    layer = None
    width = 0.0
    last = None
    followpin = False
    i = 2
    while i < len(parts) and not (parts[i] == "+" and parts[i + 1] in ("ROUTED", "FIXED", "COVER", "RECT", "POLYGON")):
        i += 1
    while i < len(parts):
        word = parts[i]
        if word == "+" and parts[i + 1] in ("ROUTED", "FIXED", "COVER") or word == "NEW":
            at = i + 2 if word == "+" else i + 1
            layer, width, last, followpin = parts[at], int(parts[at + 1]) / dbu, None, False
            i = at + 2
        elif word == "+" and parts[i + 1] == "RECT":
            x0, y0, x1, y1 = (int(parts[i + k]) / dbu for k in (4, 5, 8, 9))
            shapes[parts[i + 2]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            i += 11
        elif word == "+" and parts[i + 1] in ("SHAPE", "STYLE", "MASK"):
            followpin = followpin or parts[i + 1:i + 3] == ["SHAPE", "FOLLOWPIN"]
            i += 3
        elif word == "+" and parts[i + 1] in ("USE", "VOLTAGE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"):
            i += 3
        elif word == "(":
            if layer is None:
                raise CheckError(f"{path}: {parts[1]} has a point outside its wiring")
            close = parts.index(")", i)
            point = parts[i + 1:close]
            x = last[0] if point[0] == "*" else int(point[0]) / dbu
            y = last[1] if point[1] == "*" else int(point[1]) / dbu
            if last is not None and width > 0:
                half = width / 2
                shapes[layer].append((min(last[0], x) - half, min(last[1], y) - half,
                                      max(last[0], x) + half, max(last[1], y) + half))
                if followpin and rails is not None and layer == JOINT_LAYER:
                    rails.append(shapes[layer][-1])
            last = (x, y)
            i = close + 1
            if i < len(parts) and parts[i] == "MASK":
                i += 2
            if i < len(parts) and parts[i] not in ("(", "NEW", "+"):
                name = parts[i]
                if name not in via_defs:
                    raise CheckError(f"{path}: via {name} is defined neither in the DEF nor in the LEF")
                if i + 1 < len(parts) and parts[i + 1] == "DO":
                    raise CheckError(f"{path}: via arrays with DO are not read")
                add_via(via_defs[name], x, y, cut_layers, shapes, cuts)
                i += 1
        elif word == "+" and i + 1 < len(parts):
            raise CheckError(f"{path}: special wiring with + {parts[i + 1]} is not read")
        else:
            raise CheckError(f"{path}: unexpected {word!r} in the wiring of {parts[1]}")


def add_via(rects, x, y, cut_layers, shapes, cuts):
    for layer, boxes in rects.items():
        moved = [(x + a, y + b, x + c, y + d) for a, b, c, d in boxes]
        if layer in cut_layers:
            xs = [r[0] for r in moved] + [r[2] for r in moved]
            ys = [r[1] for r in moved] + [r[3] for r in moved]
            cuts[layer].append(((min(xs), min(ys), max(xs), max(ys)), len(moved)))
        else:
            shapes[layer].extend(moved)


def read_pin_port(port, dbu, shapes):
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
    if not layer or not place:
        return
    if place.group(3) != "N":
        raise CheckError(f"a supply pin is turned ({place.group(3)})")
    px, py = int(place.group(1)) / dbu, int(place.group(2)) / dbu
    x0, y0, x1, y1 = (int(v) / dbu for v in layer.groups()[1:])
    shapes[layer.group(1)].append((px + min(x0, x1), py + min(y0, y1), px + max(x0, x1), py + max(y0, y1)))


# SPATIAL INDEX
class Index:
    def __init__(self, items):
        self.items = items
        self.cells = defaultdict(list)
        for number, item in enumerate(items):
            x0, y0, x1, y1 = item[0] if isinstance(item[0], tuple) else item
            for cx in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
                for cy in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                    self.cells[cx, cy].append(number)

    def near(self, x0, y0, x1, y1):
        found = set()
        for cx in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for cy in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                found.update(self.cells.get((cx, cy), ()))
        return found


def cross_section(index, x, y, vertical_flow):
    """Width of the merged conductor through (x, y), across the flow."""
    rects = index.items
    eps = 1e-4
    if vertical_flow:
        along = lambda r: (r[0], r[2])
        across = lambda r: (r[1], r[3])
        line, point = y, x
        query = lambda lo, hi: index.near(lo, line, hi, line)
    else:
        along = lambda r: (r[1], r[3])
        across = lambda r: (r[0], r[2])
        line, point = x, y
        query = lambda lo, hi: index.near(line, lo, line, hi)
    low = high = None
    for number in query(point, point):
        a0, a1 = along(rects[number])
        b0, b1 = across(rects[number])
        if b0 - eps <= line <= b1 + eps and a0 - eps <= point <= a1 + eps:
            low = a0 if low is None else min(low, a0)
            high = a1 if high is None else max(high, a1)
    if low is None:
        return None
    while True:
        grown = False
        for number in query(low - eps, high + eps):
            a0, a1 = along(rects[number])
            b0, b1 = across(rects[number])
            if b0 - eps <= line <= b1 + eps and a0 <= high + eps and a1 >= low - eps:
                if a0 < low - eps or a1 > high + eps:
                    low, high, grown = min(low, a0), max(high, a1), True
        if not grown:
            return high - low


def box_distance(box, x, y):
    x0, y0, x1, y1 = box
    return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))


# TAB JOINTS
# The sign-off's IR solver joins every rectangle of a cell's supply pin to one node of the cell, so its
# current files can pass rail current through a pin tab, which in the metal carries its own cell's
# current only. A Metal1 row from inside a tab into the rail it joins is therefore judged on the rail's
# cross-section there, and listed apart with its cells.
def find_tabs(net_joints):
    """Pin rectangles that reach out of a rail they touch, with their cells."""
    rails = Index(net_joints["rails"])
    tabs = []
    for rect, instance, master in net_joints["pins"]:
        touching = [rails.items[n] for n in rails.near(*rect) if overlaps(rails.items[n], rect)]
        if touching and not any(contains(rail, rect) for rail in touching):
            tabs.append((rect, instance, master))
    net_joints["rail_index"] = rails
    net_joints["tab_index"] = Index([tab[0] for tab in tabs])
    net_joints["tabs"] = tabs
    del net_joints["pins"]


def overlaps(a, b):
    eps = 1e-4
    return a[0] <= b[2] + eps and b[0] <= a[2] + eps and a[1] <= b[3] + eps and b[1] <= a[3] + eps


def contains(outer, inner):
    eps = 1e-4
    return (outer[0] - eps <= inner[0] and outer[1] - eps <= inner[1]
            and inner[2] <= outer[2] + eps and inner[3] <= outer[3] + eps)


def inside(rect, x, y):
    eps = 1e-4
    return rect[0] - eps <= x <= rect[2] + eps and rect[1] - eps <= y <= rect[3] + eps


def tab_joint(net_joints, x0, y0, x1, y1):
    """The rail point where a row from inside a tab meets the rail, the rail's band and the tab's cells; else None."""
    rails = net_joints["rail_index"]
    tabs = net_joints["tab_index"]

    def rail_at(x, y):
        return next((rails.items[n] for n in rails.near(x, y, x, y) if inside(rails.items[n], x, y)), None)

    def tab_cells(x, y):
        return [net_joints["tabs"][n][1:] for n in tabs.near(x, y, x, y) if inside(tabs.items[n], x, y)]

    ends = [((x0, y0), rail_at(x0, y0), tab_cells(x0, y0)), ((x1, y1), rail_at(x1, y1), tab_cells(x1, y1))]
    outside = [end for end in ends if end[1] is None and end[2]]
    if not outside:
        return None
    cells = sorted({cell for end in outside for cell in end[2]})
    on_rail = [end for end in ends if end[1] is not None]
    if on_rail:
        (x, y), rail, _ = on_rail[0]
        return x, rail, cells
    # A row between tabs on either side of a rail crosses it.
    (ax, ay), (bx, by) = ends[0][0], ends[1][0]
    for n in rails.near(min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)):
        rail = rails.items[n]
        middle = (rail[1] + rail[3]) / 2
        if min(ay, by) < middle < max(ay, by):
            x = ax + (bx - ax) * (middle - ay) / (by - ay)
            if rail[0] <= x <= rail[2]:
                return x, rail, cells
    return None


# CURRENTS
def read_currents(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    rows = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        if [h.strip() for h in header] != CURRENT_HEADER:
            raise CheckError(f"{path}:1: unexpected columns {header}")
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != 7:
                    raise ValueError
                rows.append((fields[0], float(fields[1]), float(fields[2]),
                             fields[3], float(fields[4]), float(fields[5]), float(fields[6])))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {','.join(fields)!r}")
    if not rows:
        raise CheckError(f"{path} has no segment")
    return rows


def check_net(path, shapes, cuts, layers, kinds, limits, net_joints=None, joint_rows=None):
    """Worst use of its limit on each layer, (ratio, current mA, allowed mA, x, y, what), and every item judged.

    With net_joints (from read_def), tab joints are judged on the rail and appended to joint_rows as
    (ratio, ratio on the tab, current mA, allowed mA, x, y, rail width, tab width, cells).
    """
    rows = read_currents(path)
    wire_index = {layer: Index(rects) for layer, rects in shapes.items()}
    cut_index = {layer: Index(items) for layer, items in cuts.items()}
    via_current = defaultdict(float)
    worst = {}
    judged = defaultdict(list)
    problems = []

    def judge(layer, ratio, current, allowed, x, y, what):
        judged[layer].append((ratio, current, allowed, x, y, what))
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, current, allowed, x, y, what)

    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        for layer in (layer0, layer1):
            if layer not in kinds:
                raise CheckError(f"{path}: layer {layer} is not in the technology LEF")
        current = abs(amperes) * 1000 * POWER_SCALE
        if layer0 == layer1:
            if layer0 not in limits:
                raise CheckError(f"{path}: layer {layer0} has no DC limit in the technology LEF")
            mx, my = (x0 + x1) / 2, (y0 + y1) / 2
            index = wire_index.get(layer0)
            # A row at a slant joins overlapping rectangles of one merged shape. Its direction of flow is
            # not known, so it takes the narrower of its two cross-sections.
            width = None
            if index is not None:
                across_x = cross_section(index, mx, my, True) if abs(y1 - y0) > 1e-6 else None
                across_y = cross_section(index, mx, my, False) if abs(x1 - x0) > 1e-6 or across_x is None else None
                if across_x is not None or across_y is not None:
                    width = min(w for w in (across_x, across_y) if w is not None)
            if width is None:
                problems.append(f"{layer0} segment at ({mx:.3f}, {my:.3f}) lies on no supply shape of the layout")
                continue
            allowed = LIMIT_SHARE * limits[layer0] * width
            joint = None
            if net_joints is not None and layer0 == JOINT_LAYER:
                joint = tab_joint(net_joints, x0, y0, x1, y1)
            if joint is not None:
                x, rail, cells = joint
                rail_width = cross_section(net_joints["rail_index"], x, (rail[1] + rail[3]) / 2, False)
                rail_allowed = LIMIT_SHARE * limits[layer0] * rail_width
                names = " ".join(f"{name} ({master})" for name, master in cells)
                judge(layer0, current / rail_allowed, current, rail_allowed, mx, my,
                      f"tab joint on a {rail_width:.2f} um rail, {names}")
                if joint_rows is not None:
                    joint_rows.append((current / rail_allowed, current / allowed, current, rail_allowed, mx, my,
                                       rail_width, width, names))
                continue
            judge(layer0, current / allowed, current, allowed, mx, my, f"wire {width:.2f} um")
        else:
            low, high = sorted((layer0, layer1), key=layers.index)
            between = layers[layers.index(low) + 1:layers.index(high)]
            if len(between) != 1 or kinds[between[0]] != "CUT":
                raise CheckError(f"{path}: no single cut layer between {layer0} and {layer1}")
            cut = between[0]
            if cut not in limits:
                raise CheckError(f"{path}: layer {cut} has no DC limit in the technology LEF")
            index = cut_index.get(cut)
            best = None
            if index is not None:
                for x, y in ((x0, y0), (x1, y1)):
                    for number in index.near(x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH):
                        distance = box_distance(index.items[number][0], x, y)
                        if distance <= VIA_REACH and (best is None or distance < best[0]):
                            best = (distance, number)
            if best is None:
                problems.append(f"{cut} via at ({x1:.3f}, {y1:.3f}) has no cut array of the layout within {VIA_REACH} um")
                continue
            via_current[cut, best[1]] += current

    # A via array split into several rows by the solver is judged as a whole, on all its cuts.
    for (cut, number), current in via_current.items():
        box, count = cut_index[cut].items[number]
        allowed = LIMIT_SHARE * limits[cut] * count
        judge(cut, current / allowed, current, allowed, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
              f"via of {count} cuts")
    return worst, judged, problems, len(rows)


def print_joints(joint_rows, path):
    """Tab joints apart, judged on the rail, with what the solver's rows read on the tab."""
    print(f"tab joints judged on the rail's cross-section ({JOINT_LAYER} rows from inside a cell's pin tab into its rail)")
    print(f"{'net':<5} {'joints':>8} {'over on the tab':>16} {'over on the rail':>17}")
    for net, rows in joint_rows.items():
        print(f"{net:<5} {len(rows):8d} {sum(row[1] > 1 for row in rows):16d} {sum(row[0] > 1 for row in rows):17d}")
    print(f"{'net':<5} {'ratio':>7} {'on tab':>7} {'mA':>8}  {'x um':>9} {'y um':>9}  cells")
    for net, rows in joint_rows.items():
        for row in sorted(rows, key=lambda row: -row[0])[:10]:
            print(f"{net:<5} {row[0]:7.4f} {row[1]:7.4f} {row[2]:8.4f}  {row[4]:9.3f} {row[5]:9.3f}  {row[8]}")
    if path:
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "ratio on rail", "ratio on tab", "current mA", "allowed on rail mA", "x um", "y um",
                             "rail width um", "tab width um", "cells"])
            for net, rows in joint_rows.items():
                for row in sorted(rows, key=lambda row: -row[0]):
                    writer.writerow([net, f"{row[0]:.4f}", f"{row[1]:.4f}", f"{row[2]:.5f}", f"{row[3]:.5f}",
                                     f"{row[4]:.3f}", f"{row[5]:.3f}", f"{row[6]:.3f}", f"{row[7]:.3f}", row[8]])
        print(f"every tab joint written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("currents", nargs="+", help="ir/NET.current.csv of the sign-off, one a net")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--def", dest="def_file", help="the layout that the sign-off solved; default: its layout/final.def")
    parser.add_argument("--cell-lef", action="append", default=[], help="standard cell and macro LEF files")
    parser.add_argument("--top", type=int, default=0, help="also list the N worst items of each layer")
    parser.add_argument("--joints", help="CSV file for every tab joint of every net, judged on its rail")
    parser.add_argument("--no-joints", action="store_true",
                        help="judge tab joints on the tab's width, as the solver's rows read")
    args = parser.parse_args()

    try:
        layers, kinds, limits, fixed_vias = read_tech(args.lef)
        nets = {}
        for path in args.currents:
            name = Path(path).name
            if not name.endswith(".current.csv"):
                raise CheckError(f"{path} is not named NET.current.csv")
            if not Path(path).is_file():
                raise CheckError(f"cannot read {path}: no such file")
            if Path(path).stat().st_size == 0:
                raise CheckError(f"{path} is empty")
            nets[name[:-len(".current.csv")]] = path
        def_file = args.def_file or str(Path(args.currents[0]).resolve().parent.parent / "layout/final.def")
        joints = None if args.no_joints else {}
        shapes, cuts = read_def(def_file, set(nets), read_cells(args.cell_lef), fixed_vias,
                               {layer for layer in layers if kinds[layer] == "CUT"}, joints)
        joint_rows = {}

        failed = False
        print(f"current density at {POWER_SCALE} times the solved current, against {LIMIT_SHARE:.0%} of the LEF's limits")
        print(f"limits from {args.lef}, shapes from {def_file}")
        print(f"{'net':<5} {'layer':<10} {'ratio':>7} {'mA':>9} {'allowed':>9}  {'x um':>9} {'y um':>9}  what")
        for net, path in nets.items():
            joint_rows[net] = []
            worst, judged, problems, count = check_net(path, shapes[net], cuts[net], layers, kinds, limits,
                                                       None if joints is None else joints[net], joint_rows[net])
            for problem in problems[:10]:
                print(f"FAIL {net}: {problem}")
            if problems:
                print(f"FAIL {net}: {len(problems)} of {count} rows could not be judged")
                failed = True
            for layer in sorted(worst, key=layers.index):
                ratio, current, allowed, x, y, what = worst[layer]
                verdict = "FAIL" if ratio > 1 else "ok"
                failed |= ratio > 1
                print(f"{net:<5} {layer:<10} {ratio:7.4f} {current:9.4f} {allowed:9.4f}  {x:9.3f} {y:9.3f}  {what}  {verdict}")
            if args.top > 0:
                for layer in sorted(judged, key=layers.index):
                    ranked = sorted(judged[layer], key=lambda item: -item[0])[:args.top]
                    for rank, (ratio, current, allowed, x, y, what) in enumerate(ranked, start=1):
                        print(f"  top {rank:<3} {net:<5} {layer:<10} {ratio:7.4f} {current:9.4f} {allowed:9.4f}  {x:9.3f} {y:9.3f}  {what}")
        if joints is None:
            print("tab joints judged on the tab's width (--no-joints)")
        else:
            print_joints(joint_rows, args.joints)
    except CheckError as error:
        print(f"FAIL current density: {error}")
        return 1
    print("FAIL current density" if failed else "PASS current density")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
