#!/usr/bin/env python3
"""Take the sign-off's peak power apart by unit, class, flop, SRAM, clock tree and glitch bound."""
import argparse
import csv
import itertools
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.01
CYCLE_NS = 6.666
WINDOW_CYCLES = 2048
FLOP_CELLS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
GATE_CELL = "sg13g2_slgcp_1"
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
MACRO_CELL = re.compile(r"RM_IHPSG13_")
CLOCK_PORTS = ("clk", "reg_clk")
SRAM_CLOCK_PINS = ("A_CLK", "B_CLK")
LANE_PARTS = [("u_logic.u_fold", "fold"), ("u_logic.u_eval", "evaluator"),
              ("u_logic.u_header", "header"), ("u_hist", "SRAM and its ties"),
              ("u_logic", "lane control"), ("u_gate", "lane clock gate")]
UNIT_NAMES = {
    "u_corr": "correlator and templates", "u_metric": "metric unit", "u_slot": "slot former",
    "u_loop": "timing loop", "u_mode": "mode controller", "u_ebuf": "elastic buffer",
    "u_fbus": "frame bus", "u_regs": "register file", "u_regport": "register port",
    "u_bin": "bin input", "u_search": "search controller",
}
GROUP_PATTERNS = [
    (re.compile(r"u_hdr_row\[\d+\]$"), "header rows"),
    (re.compile(r"u_result_row\[\d+\]$"), "result rows"),
    (re.compile(r"u_(rst|fb_rst|reg_rst|port_clk_rst)_sync$"), "reset synchronizers"),
    (re.compile(r"u_spare_"), "spare islands"),
    (re.compile(r"u_metal_revision\[\d+\]$"), "metal revision ties"),
]


class BreakdownError(Exception):
    pass


def fail(message):
    print(f"power-breakdown: FAIL, {message}")
    return 1


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise BreakdownError(f"{where}: {text!r} is not finite")
    return value


# SIGN-OFF FIGURES AND TABLE
def read_figures(folder):
    path = folder / "report.json"
    try:
        figures = json.loads(read_text(path))["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path}: no figures ({error})")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "workload_ns"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path}: figures {', '.join(missing)} missing")
    return {name: float(figures[name]) for name in wanted}


def read_instances(path):
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise BreakdownError(f"{path}: the header is not {header!r}")
    rows = {}
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BreakdownError(f"{path}:{number_}: {len(fields)} fields, not 6")
        name, cell = fields[0], fields[1]
        values = [number(text, f"{path}:{number_}") for text in fields[2:]]
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise BreakdownError(f"{path}:{number_}: the total is not the sum of its parts")
        if name in rows:
            raise BreakdownError(f"{path}:{number_}: {name} listed twice")
        rows[name] = (cell, values[0], values[1], values[2])
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


def check_sum(label, total_mw, figures):
    target = figures["power_mw"]
    if abs(total_mw - target) > TOLERANCE * target:
        raise BreakdownError(f"table {label} sums to {total_mw:.3f} mW against power_mw "
                             f"{target:.3f} mW, more than {TOLERANCE:.0%} apart")
    return total_mw


def liberty_files(folder):
    text = read_text(folder / "power" / "power.tcl")
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        raise BreakdownError(f"{folder}/power/power.tcl names no Liberty files")
    files = re.findall(r'"([^"]+)"', match.group(1))
    for file in files:
        if not Path(file).is_file():
            raise BreakdownError(f"Liberty file {file} of power.tcl is missing")
    return files


# NETLIST
def read_netlist(path):
    text = read_text(path)
    if "module ppmrx" not in text:
        raise BreakdownError(f"{path}: no module ppmrx")
    body = text.split("endmodule")[0]
    ports = {}
    for kind, bus, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                       body, re.M):
        for name in names.split(","):
            ports[name.strip()] = kind
    instances = {}
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for cell, name, pins in statement.findall(body):
        nets = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)}
        instances[name.lstrip("\\")] = (cell, {pin: net for pin, net in nets.items() if net})
    if not instances:
        raise BreakdownError(f"{path}: no cell instance parsed")
    return ports, instances


# LIBERTY
def liberty_groups(text):
    """Cells of a Liberty file with, per pin, direction, capacitance and internal power groups."""
    cells = {}
    stack = []
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*);?|'
                       r'(\w+)\s*\(([^(){};]*)\)\s*;', re.S)
    for match in token.finditer(text):
        if match.group(1):
            group, argument = match.group(1), match.group(2).strip().strip('"')
            entry = {"group": group, "name": argument, "attrs": {}, "children": []}
            if stack:
                stack[-1]["children"].append(entry)
            stack.append(entry)
            if group == "cell":
                cells[argument] = entry
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        elif match.group(3):
            if stack:
                stack[-1]["attrs"][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            if stack:
                values = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(6))
                stack[-1]["attrs"][match.group(5)] = ",".join(values) if values \
                    else match.group(6).strip()
    return cells


def table_values(group):
    def floats(text):
        return [float(item) for item in re.split(r"[,\s\\]+", text) if item]
    values = floats(group["attrs"].get("values", "0"))
    index = floats(group["attrs"]["index_1"]) if "index_1" in group["attrs"] else []
    return index, values


def interpolate(index, values, x):
    if not index or len(values) == 1:
        return values[0]
    if len(values) != len(index):
        values = values[:len(index)]
    if x <= index[0]:
        lower = 0
    elif x >= index[-1]:
        lower = len(index) - 2
    else:
        lower = max(k for k in range(len(index) - 1) if index[k] <= x)
    x0, x1 = index[lower], index[lower + 1]
    return values[lower] + (values[lower + 1] - values[lower]) * (x - x0) / (x1 - x0)


def read_liberty(files):
    cells = {}
    for file in files:
        cells.update(liberty_groups(read_text(file)))
    pins = {}
    for name, cell in cells.items():
        for child in cell["children"]:
            members = [child] if child["group"] == "pin" else \
                [item for item in child["children"] if item["group"] == "pin"] \
                if child["group"] == "bus" else []
            for pin in members:
                direction = pin["attrs"].get("direction", child["attrs"].get("direction", ""))
                capacitance = float(pin["attrs"].get("capacitance",
                                                     child["attrs"].get("capacitance", "0")))
                pins[(name, pin["name"])] = {"direction": direction, "cap_pf": capacitance,
                                             "power": [item for item in pin["children"]
                                                       if item["group"] == "internal_power"]}
    return pins


def pin_direction(pins, cell, pin):
    entry = pins.get((cell, pin))
    if entry is None:
        bus = re.sub(r"\[\d+\]$", "", pin)
        entry = next((value for (name, member), value in pins.items()
                      if name == cell and member.startswith(bus + "[")), None)
    return entry["direction"] if entry else ""


def when_probability(expression, duties):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    python = expression.replace("!", " not ").replace("&", " and ").replace("*", " and ") \
        .replace("|", " or ").replace("+", " or ")
    probability = 0.0
    for values in itertools.product((0, 1), repeat=len(names)):
        state = dict(zip(names, values))
        if eval(python, {}, dict(state)):
            weight = 1.0
            for name, value in state.items():
                duty = duties.get(name, 0.0)
                weight *= duty if value else 1.0 - duty
            probability += weight
    return probability


def input_pin_power(pin_entry, duties, density, slew_rise, slew_fall):
    """Internal power of an input pin without related_pin, as the power engine weighs it."""
    total = 0.0
    for group in pin_entry["power"]:
        if "related_pin" in group["attrs"]:
            continue
        energies = []
        for kind, slew in (("rise_power", slew_rise), ("fall_power", slew_fall)):
            table = next((item for item in group["children"] if item["group"] == kind), None)
            if table is not None:
                index, values = table_values(table)
                energies.append(interpolate(index, values, slew))
        if not energies:
            continue
        energy = sum(energies) / len(energies) * 1e-12
        when = group["attrs"].get("when")
        share = when_probability(when, duties) if when else 1.0
        total += energy * share * density
    return total


# ACTIVITY
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number_, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            raise BreakdownError(f"{path}:{number_}: unparsed activity line")
        name = match.group(1).replace("\\", "")
        activity[name] = (number(match.group(2), f"{path}:{number_}"),
                          number(match.group(3), f"{path}:{number_}"))
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


# SPEF
def read_net_caps(path, wanted):
    names = {}
    caps = {}
    in_map = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*NAME_MAP"):
                    in_map = True
                    continue
                if in_map:
                    if line.startswith("*") and " " in line and not line.startswith("*D_NET"):
                        key, name = line.split(None, 1)
                        name = name.strip().replace("\\", "")
                        if name in wanted:
                            names[key] = name
                        continue
                    if line.strip() and not line.startswith("*"):
                        continue
                    if line.startswith("*PORTS") or line.startswith("*D_NET"):
                        in_map = False
                if line.startswith("*D_NET"):
                    fields = line.split()
                    name = names.get(fields[1], fields[1].replace("\\", ""))
                    if name in wanted:
                        caps[name] = number(fields[2], f"{path} *D_NET {fields[1]}")
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    missing = sorted(wanted - set(caps))
    if missing:
        raise BreakdownError(f"{path}: no *D_NET for {len(missing)} clock nets, e.g. {missing[0]}")
    return caps


# SECOND POWER SESSION
def read_session_table(path, columns):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise BreakdownError(f"{path}: the header is not {columns}")
    rows = []
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise BreakdownError(f"{path}:{number_}: {len(fields)} fields, not {len(columns)}")
        rows.append(fields)
    return rows


def run_session(folder, out, libraries, threads, program):
    split_dir = out / "session"
    split_dir.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).resolve().parent / "power_split.tcl"
    environment = dict(os.environ, POWER_SIGNOFF=str(folder), POWER_OUT=str(split_dir),
                       POWER_LIBS=" ".join(libraries))
    with open(split_dir / "session.log", "w") as log:
        status = subprocess.call([program, "-exit", "-no_init", "-threads", str(threads),
                                  str(script)], stdout=log, stderr=subprocess.STDOUT,
                                 env=environment)
    if status != 0 or "POWER SPLIT DONE" not in read_text(split_dir / "session.log"):
        raise BreakdownError(f"the second power session failed; see {split_dir}/session.log")
    return split_dir


# UNITS
def unit_of(name):
    head = name.split(".")[0]
    if head.startswith("u_lane["):
        rest = name[len(head) + 1:]
        for prefix, label in LANE_PARTS:
            if rest.startswith(prefix + "."):
                return head, label
        return head, "lane control"
    if "." not in name:
        return None
    if head in UNIT_NAMES:
        if head == "u_corr" and re.match(r"u_corr\.u_tmpl\d\.", name):
            return UNIT_NAMES[head], "template SRAMs and ties"
        if head == "u_ebuf" and re.match(r"u_ebuf\.u_mem_(lo|hi)\.", name):
            return UNIT_NAMES[head], "SRAMs and ties"
        return UNIT_NAMES[head], "logic"
    for pattern, label in GROUP_PATTERNS:
        if pattern.match(head):
            return label, head
    return head, "logic"


def trace_clocks(ports, instances, pins):
    """Cells on the clock network from the clock ports, with their level, and the sinks."""
    loads = defaultdict(list)
    for name, (cell, nets) in instances.items():
        for pin, net in nets.items():
            if pin_direction(pins, cell, pin).startswith("input"):
                loads[net].append((name, pin))
    tree = {}
    sinks = []
    nets = {}
    frontier = [(port, 0, None) for port in CLOCK_PORTS if port in ports]
    if len(frontier) != len(CLOCK_PORTS):
        raise BreakdownError("the netlist lacks a clock port")
    while frontier:
        net, level, driver = frontier.pop()
        if net in nets:
            continue
        nets[net] = (level, driver)
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if cell in FLOP_CELLS and pin == "CLK":
                sinks.append((name, "flop", net))
            elif MACRO_CELL.match(cell) and pin in SRAM_CLOCK_PINS:
                sinks.append((name, "SRAM clock pin", net))
            elif cell == GATE_CELL and pin == "CLK":
                sinks.append((name, "clock gate", net))
                tree[name] = level + 1
                frontier.append((instances[name][1]["GCLK"], level + 1, name))
            elif TREE_CELL.match(cell) and pin == "A":
                tree[name] = level + 1
                output = "X" if "X" in instances[name][1] else "Y"
                frontier.append((instances[name][1][output], level + 1, name))
            else:
                sinks.append((name, f"other ({cell}/{pin})", net))
    return tree, sinks, nets


def assign_unprefixed(instances, rows, tree):
    """Unit of each cell without a unit prefix, taken from the cells that its output drives."""
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, nets) in instances.items():
        for pin, net in nets.items():
            if pin in ("X", "Y", "Q", "GCLK") or pin.startswith(("A_DOUT", "B_DOUT")) or \
                    pin in ("L_HI", "L_LO"):
                drivers[name] = drivers.get(name, []) + [net]
            else:
                loads[net].append(name)
    resolved = {}

    def resolve(name, seen):
        if name in resolved:
            return resolved[name]
        unit = unit_of(name)
        if unit is not None:
            return unit[0]
        if name in seen:
            return None
        seen.add(name)
        votes = Counter()
        for net in drivers.get(name, []):
            for load in loads.get(net, []):
                if load in tree:
                    continue
                target = resolve(load, seen)
                if target:
                    votes[target] += 1
            if not loads.get(net):
                votes["top-level port buffers"] += 1
        result = votes.most_common(1)[0][0] if votes else None
        resolved[name] = result
        return result

    assignment = {}
    for name in rows:
        if unit_of(name) is not None or name in tree:
            continue
        cell = rows[name][0]
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            assignment[name] = ("fill cells", "fill")
        elif cell == "sg13g2_antennanp":
            assignment[name] = ("antenna diodes", "antenna")
        else:
            target = resolve(name, set()) if name in instances else None
            label = re.sub(r"[\d_]+.*$", "", name) or "synthesized"
            assignment[name] = (target or "unassigned", f"added by the flow ({label}*)")
    return assignment


# TABLES
def rst_table(title, header, rows):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n\n"


def write_table(out, stem, title, header, rows, documents):
    with open(out / f"{stem}.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    documents.append(rst_table(title, header, [[str(cell) for cell in row] for row in rows]))


def mw(value):
    return f"{value * 1e3:.3f}"


# RTL WINDOW
def read_dump(path, lanes):
    """Per lane, the SRAM ports and the evaluator's registers sampled at the lane's clock edges."""
    scopes = {}
    codes = defaultdict(list)
    widths = {}
    stack = []
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    eval_control = {"running", "valid_v1", "init_v1", "step_v1", "sum_v1", "last_v1", "init_v2",
                    "step_v2", "sum_v2", "last_v2", "step_v3", "last_v3", "step_v4", "last_v4",
                    "step_v5", "last_v5", "step_v6", "last_v6", "last_v7"}
    eval_skip = {"clk", "rst_n", "test_mode", "start", "order", "first_word", "word_valid", "word",
                 "done", "replay", "take", "first_shift", "first_clk", "first_tap", "delay_tap",
                 "pair_low", "phase_sum", "tap", "stream_end", "words", "window_words",
                 "positions", "window"}
    sram_names = {"clk", "read_enable", "read_addr", "read_data", "write_enable", "write_addr",
                  "write_data"}
    with handle:
        for line in handle:
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                fields = line.split()
                width, code, name = int(fields[2]), fields[3], fields[4]
                if len(fields) > 6 and fields[5].startswith("["):
                    if not re.match(r"\[\d+:\d+\]$", fields[5]):
                        name += fields[5]
                scope = ".".join(stack)
                match = re.search(r"dut\.(u_lane\[(\d+)\])\.(u_hist|u_logic\.u_eval)$", scope)
                if match and int(match.group(2)) < lanes:
                    part = "sram" if match.group(3) == "u_hist" else "eval"
                    base = name.split("[")[0]
                    if part == "sram" and name not in sram_names:
                        continue
                    if part == "eval" and (base in eval_skip):
                        continue
                    key = (int(match.group(2)), part, name)
                    codes[code].append(key)
                    widths[key] = width
                    scopes[key] = base in eval_control
            elif line.startswith("$enddefinitions"):
                break
        if not codes:
            raise BreakdownError(f"{path}: no lane SRAM or evaluator signal in the dump")
        values = {key: None for key in widths}
        lane_state = [dict() for _ in range(lanes)]
        stats = [Counter() for _ in range(lanes)]
        memory = [dict() for _ in range(lanes)]
        pending_reads = [dict() for _ in range(lanes)]
        eval_changes = [Counter() for _ in range(lanes)]

        def value(lane, part, name):
            text = values.get((lane, part, name))
            if text is None or re.search(r"[xXzZ]", text):
                return None
            return int(text, 2)

        time = None
        changes = []

        def settle():
            if not changes:
                return
            rising = set()
            before = {}
            for key, text in changes:
                if key[2] == "clk" and key[1] == "sram" and values.get(key) == "0" and text == "1":
                    rising.add(key[0])
            for lane in rising:
                before[lane] = {
                    "re": value(lane, "sram", "read_enable"), "ra": value(lane, "sram", "read_addr"),
                    "we": value(lane, "sram", "write_enable"), "wa": value(lane, "sram", "write_addr"),
                    "wd": value(lane, "sram", "write_data"),
                    "stream": any(value(lane, "eval", flag) for flag in eval_control),
                }
            for key, text in changes:
                previous = values.get(key)
                values[key] = text
                lane, part, name = key
                if part == "eval" and not scopes[key] and previous is not None and lane in rising:
                    width = widths[key]
                    old = previous.rjust(width, "0")
                    new = text.rjust(width, "0")
                    flips = sum(1 for a, b in zip(old, new) if a != b)
                    state = "in" if before[lane]["stream"] else "out"
                    eval_changes[lane][state] += flips
                    eval_changes[lane][f"{state}:{name.split('[')[0]}"] += flips
            for lane in rising:
                state = before[lane]
                stats[lane]["edges"] += 1
                stats[lane]["stream edges"] += 1 if state["stream"] else 0
                if state["we"]:
                    stats[lane]["writes"] += 1
                    old = memory[lane].get(state["wa"])
                    read = pending_reads[lane].pop(state["wa"], None)
                    if old is not None and state["wd"] is not None:
                        stats[lane]["writes of a known word"] += 1
                        if old == state["wd"]:
                            stats[lane]["writes of the same word"] += 1
                            if read is not None:
                                stats[lane]["reads serving only such a write"] += 1
                    memory[lane][state["wa"]] = state["wd"]
                if state["re"]:
                    stats[lane]["reads"] += 1
                    data = value(lane, "sram", "read_data")
                    if state["ra"] is not None and data is not None:
                        memory[lane][state["ra"]] = data
                        pending_reads[lane][state["ra"]] = stats[lane]["edges"]
            changes.clear()

        for line in handle:
            if line.startswith("#"):
                settle()
                time = int(line[1:])
                continue
            if line.startswith("$"):
                continue
            line = line.strip()
            if not line:
                continue
            if line[0] in "bB":
                text, code = line[1:].split()
            elif line[0] in "rR":
                continue
            else:
                text, code = line[0], line[1:]
            for key in codes.get(code, ()):
                changes.append((key, text))
        settle()
    if time is None:
        raise BreakdownError(f"{path}: the dump holds no time step")
    return stats, eval_changes


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="the sign-off folder of the design")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--dump", type=Path, required=True,
                        help="RTL dump of the workload window (make activity's activity.vcd)")
    parser.add_argument("--session", type=Path, help="folder of an earlier second power session")
    parser.add_argument("--run", default="this run", help="run name for the tables")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad", help="the program that runs the second session")
    arguments = parser.parse_args()
    try:
        return breakdown(arguments)
    except BreakdownError as error:
        return fail(str(error))


def breakdown(arguments):
    folder = arguments.signoff.resolve()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    run = arguments.run
    figures = read_figures(folder)
    rows = read_instances(folder / "power" / "instances.tsv")
    total_w = sum(values[1] + values[2] + values[3] for values in rows.values())
    check_sum("instances.tsv", total_w * 1e3, figures)
    libraries = liberty_files(folder)
    pins = read_liberty(libraries)
    ports, instances = read_netlist(folder / "layout" / "final.v")
    absent = [name for name in rows if name not in instances and not name.startswith("FILLER")]
    activity = read_activity(folder / "activity" / "activity.tcl")
    window_s = figures["workload_ns"] * 1e-9
    clock_edges = figures["workload_ns"] / CYCLE_NS
    session = arguments.session or run_session(folder, out, libraries, arguments.threads, arguments.openroad)
    documents = [f"Peak power of {run} taken apart\n{'=' * (26 + len(run))}\n\n"]

    tree, sinks, clock_nets = trace_clocks(ports, instances, pins)
    gates = sorted(name for name in tree if instances[name][0] == GATE_CELL)
    named_clock = [name for name in rows if name.startswith(("clkbuf_", "clkload", "sram_clock_"))]
    named_off_tree = [name for name in named_clock if name not in tree]
    tree_unnamed = [name for name in tree if name not in named_clock and name not in gates]

    flops = [name for name, values in rows.items() if values[0] in FLOP_CELLS]
    macros = [name for name, values in rows.items() if MACRO_CELL.match(values[0])]
    clock_only = {fields[0]: [number(text, "flops_clock_only.tsv") for text in fields[1:]]
                  for fields in read_session_table(session / "flops_clock_only.tsv",
                                                   ["instance", "internal_w", "switching_w",
                                                    "leakage_w"])}
    recorded = {fields[0]: [number(text, "flops_recorded.tsv") for text in fields[1:]]
                for fields in read_session_table(session / "flops_recorded.tsv",
                                                 ["instance", "internal_w", "switching_w",
                                                  "leakage_w"])}
    missing = [name for name in flops if name not in clock_only or name not in recorded]
    if missing:
        raise BreakdownError(f"the second session lacks {len(missing)} flops, e.g. {missing[0]}")
    drift = max(abs(recorded[name][0] - rows[name][1]) for name in flops)
    if drift > 1e-9:
        raise BreakdownError(f"the second session gives another flop power than instances.tsv "
                             f"({drift:.3e} W apart)")

    # UNIT TABLE
    assignment = assign_unprefixed(instances, rows, tree)
    units = defaultdict(lambda: [0.0, 0])
    for name, (cell, internal, switching, leakage) in rows.items():
        if name in tree:
            part = "clock gates" if cell == GATE_CELL else "buffers and inverters"
            key = ("clock tree", part)
        elif name in assignment:
            key = assignment[name]
        else:
            key = unit_of(name)
        units[key][0] += internal + switching + leakage
        units[key][1] += 1
    lane_rows = []
    other_rows = []
    for (unit, part), (power, count) in sorted(units.items()):
        target = lane_rows if unit.startswith("u_lane[") else other_rows
        target.append([unit, part, count, mw(power)])
    lane_rows.sort(key=lambda row: (int(re.search(r"\d+", row[0]).group()), row[1]))
    table = lane_rows + sorted(other_rows, key=lambda row: -float(row[3]))
    unit_total = check_sum("by unit", sum(float(row[3]) for row in table), figures)
    if sum(row[2] for row in table) != len(rows):
        raise BreakdownError("the unit table does not count every instance exactly once")
    table.append(["total", "", len(rows), f"{unit_total:.3f}"])
    write_table(out, "units", f"Power by unit ({run})", ["Unit", "Part", "Cells", "Power (mW)"],
                table, [])
    folded = defaultdict(lambda: [0, 0.0])
    for unit, part, count, power in table[:-1]:
        label = "u_lane[*]" if unit.startswith("u_lane[") else unit
        part = "added by the flow" if part.startswith("added by the flow") else part
        folded[(label, part)][0] += count
        folded[(label, part)][1] += float(power)
    short = [[unit, part, count, f"{power:.3f}"] for (unit, part), (count, power) in
             sorted(folded.items(), key=lambda item: -item[1][1])]
    short.append(["total", "", len(rows), f"{unit_total:.3f}"])
    write_table(out, "units_short", f"Power by unit, the 12 lanes summed ({run})",
                ["Unit", "Part", "Cells", "Power (mW)"], short, documents)
    check_sum("by unit, lanes summed", sum(float(row[3]) for row in short[:-1]), figures)
    lanes_only = sorted({row[0] for row in lane_rows}, key=lambda text: int(text[7:-1]))
    matrix = []
    for lane in lanes_only:
        parts = {row[1]: float(row[3]) for row in lane_rows if row[0] == lane}
        flow = sum(value for part, value in parts.items() if part.startswith("added by the flow"))
        matrix.append([lane] + [f"{parts.get(part, 0.0):.3f}" for part in
                                ("fold", "evaluator", "header", "SRAM and its ties",
                                 "lane control", "lane clock gate")] +
                      [f"{flow:.3f}", f"{sum(parts.values()):.3f}"])
    write_table(out, "lanes", f"Lanes by part ({run}, mW)",
                ["Lane", "Fold", "Evaluator", "Header", "SRAM", "Control", "Clock gate",
                 "Added by the flow", "Lane"], matrix, documents)
    lane_sum = defaultdict(float)
    for row in lane_rows:
        lane_sum[row[1]] += float(row[3])
    write_table(out, "lane_parts", f"Lane parts, sum of the 12 lanes ({run})",
                ["Part", "Power (mW)"],
                [[part, f"{power:.3f}"] for part, power in sorted(lane_sum.items(),
                                                                  key=lambda item: -item[1])],
                documents)

    # CLASS TABLE
    classes = Counter()
    for name, (cell, internal, switching, leakage) in rows.items():
        classes["leakage"] += leakage
        if cell in FLOP_CELLS:
            classes["flop clock pins, internal"] += clock_only[name][0]
            classes["flops, data and output arcs, internal"] += internal - clock_only[name][0]
            classes["flops, switching of their outputs"] += switching
        elif name in tree:
            classes["clock buffers and gates, internal"] += internal
            classes["net switching, clock nets"] += switching
        elif MACRO_CELL.match(cell):
            classes["SRAMs, internal"] += internal
            classes["net switching, data nets"] += switching
        else:
            classes["combinational and other cells, internal"] += internal
            classes["net switching, data nets"] += switching
    class_rows = [[label, mw(value)] for label, value in classes.most_common()]
    class_total = check_sum("by class", sum(classes.values()) * 1e3, figures)
    class_rows.append(["total", f"{class_total:.3f}"])
    write_table(out, "classes", f"Power by class ({run})", ["Class", "Power (mW)"], class_rows,
                documents)

    # CLOCK PIN CHECK ON A FEW FLOPS
    slews = {fields[0]: (number(fields[1], "slew"), number(fields[2], "slew"))
             for fields in read_session_table(session / "flop_clock_slew.tsv",
                                              ["instance", "slew_rise_ns", "slew_fall_ns"])}
    check_rows = []
    for name in slews:
        cell, nets = instances[name]
        duties = {pin: activity.get(f"{name}.{pin}", (0.0, 0.0))[1] for pin in nets}
        density = activity[f"{name}.CLK"][0]
        liberty = input_pin_power(pins[(cell, "CLK")], duties, density, *slews[name])
        check_rows.append([name, cell, f"{slews[name][0]:.4f}", f"{density:.4g}",
                           f"{liberty * 1e6:.3f}", f"{clock_only[name][0] * 1e6:.3f}"])
        if abs(liberty - clock_only[name][0]) > 0.05 * clock_only[name][0] + 1e-9:
            raise BreakdownError(f"the clock pin of {name} gives {liberty:.3e} W from the Liberty "
                                 f"and {clock_only[name][0]:.3e} W in the second session")
    if len(check_rows) < min(5, len(flops)):
        raise BreakdownError(f"the second session gave the clock-pin slew of {len(check_rows)} flops")
    write_table(out, "clock_pin_check", f"Flop clock-pin power, Liberty against the second "
                f"session ({run})", ["Flop", "Cell", "CLK slew (ns)", "CLK toggles/s",
                                     "Liberty (uW)", "Session (uW)"], check_rows[::5], documents)

    # FLOPS BY UNIT
    gated_by = {}
    level_of_net = {net: entry for net, entry in clock_nets.items()}
    for name, kind, net in sinks:
        if kind != "flop":
            continue
        gate = None
        current = net
        while current in level_of_net and level_of_net[current][1] is not None:
            driver = level_of_net[current][1]
            if instances[driver][0] == GATE_CELL:
                gate = driver
                break
            current = instances[driver][1]["A"]
        gated_by[name] = gate
    flop_units = defaultdict(Counter)
    gate_use = defaultdict(Counter)
    groups = defaultdict(Counter)
    for name in flops:
        clock = activity.get(f"{name}.CLK")
        q = activity.get(f"{name}.Q")
        if clock is None or q is None:
            raise BreakdownError(f"{name} has no CLK or Q activity")
        edges = clock[0] * window_s / 2
        changes = min(q[0] * window_s, edges)
        unit = unit_of(name)
        unit_label = f"{unit[0]} {unit[1]}" if unit else assignment.get(name, ("unassigned",))[0]
        if unit and unit[0].startswith("u_lane["):
            unit_label = f"u_lane[*] {unit[1]}"
        gate = gated_by.get(name)
        kind = "enable" if "$_DFFE_" in name else ("plain" if "$_DFF_" in name else "other")
        key = (unit_label, "gated" if gate else "free", kind)
        entry = flop_units[key]
        entry["count"] += 1
        entry["edges"] += edges
        entry["same"] += edges - changes
        entry["power"] += sum(rows[name][1:])
        if gate:
            gate_use[gate]["count"] += 1
            gate_use[gate]["edges"] += edges
        group = re.sub(r"\$_.*$", "", name)
        group = re.sub(r"^u_lane\[\d+\]", "u_lane[*]", group)
        group = re.sub(r"(\[\d+\])+$", "", group)
        groups[group]["count"] += 1
        groups[group]["power"] += sum(rows[name][1:])
        groups[group]["clock"] += clock_only[name][0]
        groups[group]["edges"] += edges
        groups[group]["same"] += edges - changes
    flop_rows = []
    for (unit_label, gated, kind), entry in sorted(flop_units.items()):
        window_edges = entry["count"] * clock_edges
        flop_rows.append([unit_label, gated, kind, entry["count"],
                          f"{entry['edges'] / window_edges:.3f}",
                          f"{entry['same'] / window_edges:.3f}", mw(entry["power"])])
    write_table(out, "flops", f"Flops by unit, clocking and D==Q share of the window's edges "
                f"({run})", ["Unit", "Clock", "Kind", "Flops", "Clocked share", "D==Q share",
                             "Power (mW)"], flop_rows, documents)
    gate_rows = []
    for gate in gates:
        entry = gate_use.get(gate, Counter())
        clock = activity.get(f"{gate}.GCLK", (0.0, 0.0))[0]
        gate_rows.append([gate, entry["count"], f"{clock * window_s / 2 / clock_edges:.4f}",
                          mw(sum(rows[gate][1:]))])
    gate_rows.sort(key=lambda row: (-row[1], row[0]))
    if len(gates) != 94:
        print(f"power-breakdown: note, {len(gates)} clock gates on the clock network, not 94")
    write_table(out, "clock_gates", f"Clock gates, their flops and enabled share ({run})",
                ["Gate", "Flops", "Enabled share", "Power (mW)"], gate_rows, documents)
    top = sorted(groups.items(), key=lambda item: -item[1]["power"])[:20]
    write_table(out, "register_groups", f"The 20 register groups with most flop power ({run})",
                ["Register group", "Flops", "Power (mW)", "Clock pins (mW)", "D==Q share"],
                [[group, entry["count"], mw(entry["power"]), mw(entry["clock"]),
                  f"{entry['same'] / (entry['count'] * clock_edges):.3f}"] for group, entry in top],
                documents)

    # SRAMS
    sram_rows = []
    charge_rows = []
    for name in sorted(macros):
        cell = rows[name][0]
        for port in ("A", "B"):
            get = lambda pin: activity.get(f"{name}.{port}_{pin}", (0.0, 0.0))
            men, ren, wen, clock = get("MEN")[1], get("REN")[1], get("WEN")[1], get("CLK")[0]
            if (cell, f"{port}_CLK") not in pins:
                continue
            duties = {f"{port}_MEN": men, f"{port}_REN": ren, f"{port}_WEN": wen}
            for group in pins[(cell, f"{port}_CLK")]["power"]:
                when = group["attrs"].get("when", "")
                rise = next((item for item in group["children"] if item["group"] == "rise_power"),
                            None)
                energy = table_values(rise)[1][0] if rise else 0.0
                if energy < 1.0:
                    continue
                engine = when_probability(when, duties)
                edge_share = edge_probability(when, duties, instances[name][1])
                charge_rows.append([name, f"{port}_CLK", when, "scalar, rise only",
                                    f"{energy:.3f}", f"{engine:.4f}",
                                    f"{edge_share:.4f}" if edge_share is not None else "n/a",
                                    f"{energy * 1e-12 / 2 * clock * engine * 1e3:.3f}",
                                    f"{energy * 1e-12 / 2 * clock * edge_share * 1e3:.3f}"
                                    if edge_share is not None else "n/a"])
            sram_rows.append([name, port, f"{men:.4f}", f"{ren:.4f}", f"{wen:.4f}",
                              f"{clock / 2 / (clock_edges / window_s) :.3f}"])
    write_table(out, "sram_ports", f"SRAM port enables, duty over the window ({run})",
                ["SRAM", "Port", "MEN duty", "REN duty", "WEN duty", "Clock edges per cycle"],
                sram_rows, documents)
    write_table(out, "sram_charges", f"SRAM clock-pin charges of the Liberty ({run})",
                ["SRAM", "Pin", "when", "Table", "Energy (pJ)", "Engine's P(when)",
                 "Share of edges", "Engine (mW)", "Per edge (mW)"], charge_rows, documents)
    trials = defaultdict(dict)
    for fields in read_session_table(session / "sram_trials.tsv",
                                     ["trial", "instance", "internal_w", "switching_w",
                                      "leakage_w"]):
        trials[fields[0]][fields[1]] = sum(number(text, "sram_trials.tsv") for text in fields[2:])
    if set(trials.get("recorded", {})) != set(macros):
        raise BreakdownError("the SRAM trials do not list every SRAM")
    trial_rows = []
    for trial, powers in trials.items():
        lane = [power for name, power in powers.items() if name.startswith("u_lane[")]
        ebuf = [power for name, power in powers.items() if name.startswith("u_ebuf.")]
        trial_rows.append([trial, mw(sum(lane) / max(len(lane), 1)),
                           mw(sum(ebuf) / max(len(ebuf), 1)), mw(sum(powers.values()))])
    write_table(out, "sram_trials", f"SRAM power under changed pin activity ({run} inputs)",
                ["Trial", "Lane SRAM, each (mW)", "Elastic-buffer SRAM, each (mW)",
                 "All 16 (mW)"], trial_rows, documents)

    # RTL WINDOW
    lanes = len({name.split(".")[0] for name in macros if name.startswith("u_lane[")})
    stats, eval_changes = read_dump(arguments.dump, lanes)
    redundancy_rows = []
    for lane in range(lanes):
        entry = stats[lane]
        changes = eval_changes[lane]
        flips = changes["in"] + changes["out"]
        redundancy_rows.append([f"u_lane[{lane}]", entry["edges"], entry["writes"],
                                entry["writes of a known word"], entry["writes of the same word"],
                                entry["reads"], entry["reads serving only such a write"],
                                entry["stream edges"], flips,
                                f"{changes['out'] / flips:.3f}" if flips else "n/a"])
    if not any(stats[lane]["edges"] for lane in range(lanes)):
        raise BreakdownError(f"{arguments.dump}: no lane clock edge in the dump")
    write_table(out, "lane_redundancy", f"Lane SRAM writes of an unchanged word and evaluator "
                f"toggles outside a stream (RTL, {run}'s window)",
                ["Lane", "Clock edges", "Writes", "Writes of a known word", "Same word",
                 "Reads", "Reads serving only such a write", "Edges in a stream",
                 "Evaluator register toggles", "Share outside a stream"],
                redundancy_rows, documents)
    by_register = Counter()
    for lane in range(lanes):
        for key, flips in eval_changes[lane].items():
            if ":" in key:
                by_register[key] += flips
    register_rows = []
    for register in sorted({key.split(":")[1] for key in by_register}):
        inside, outside = by_register[f"in:{register}"], by_register[f"out:{register}"]
        register_rows.append([register, inside, outside,
                              f"{outside / (inside + outside):.3f}" if inside + outside else "n/a"])
    register_rows.sort(key=lambda row: -(row[1] + row[2]))
    write_table(out, "evaluator_registers", f"Evaluator register toggles in and outside a stream, "
                f"12 lanes (RTL, {run}'s window)", ["Register", "In a stream", "Outside",
                                                    "Share outside"], register_rows, documents)

    # CLOCK TREE
    wire_caps = read_net_caps(folder / "parasitics" / "typ_1p20V_25C.spef", set(clock_nets))
    levels = defaultdict(Counter)
    for name, level in tree.items():
        cell, nets = instances[name]
        input_pin = "CLK" if cell == GATE_CELL else "A"
        output = nets.get("GCLK") or nets.get("X") or nets.get("Y")
        entry = levels[level]
        entry["cells"] += 1
        entry["gates"] += 1 if cell == GATE_CELL else 0
        entry["input_pf"] += pins[(cell, input_pin)]["cap_pf"]
        entry["wire_pf"] += wire_caps.get(output, 0.0)
        entry["power"] += sum(rows[name][1:]) if name in rows else 0.0
    for name, kind, net in sinks:
        levels[clock_nets[net][0] + 1][kind] += 1
    tree_rows = [["0 (ports)", 0, 0, "0.000", f"{sum(wire_caps.get(port, 0) for port in CLOCK_PORTS):.3f}",
                  "0.000", ""]]
    for level in sorted(key for key in levels if key > 0):
        entry = levels[level]
        sink_text = ", ".join(f"{kind} {count}" for kind, count in sorted(entry.items())
                              if kind not in ("cells", "gates", "input_pf", "wire_pf", "power"))
        tree_rows.append([level, entry["cells"], entry["gates"], f"{entry['input_pf']:.3f}",
                          f"{entry['wire_pf']:.3f}", mw(entry["power"]), sink_text])
    tree_power = sum(levels[level]["power"] for level in levels)
    write_table(out, "clock_tree", f"Clock tree by level from the clock ports ({run})",
                ["Level", "Cells", "Of them gates", "Input pins (pF)", "Wires driven (pF)",
                 "Power (mW)", "Sinks driven from this level"], tree_rows, documents)
    sink_kinds = Counter(kind for _, kind, _ in sinks)

    # GLITCH BOUND
    glitch = glitch_bound(instances, rows, pins, tree, activity, window_s)
    write_table(out, "glitch_bound", f"Glitch bound of the combinational cells, unit-delay "
                f"arrivals ({run})", ["Cells", "Mean distinct arrivals", "Switching and internal "
                                      "(mW)", "One extra toggle (mW)", "Bound on extra (mW)",
                                      "Lanes' share of the bound"],
                [glitch], documents)

    notes = {
        "run": run, "power_mw": figures["power_mw"], "unit_total_mw": unit_total,
        "class_total_mw": class_total, "instances": len(rows),
        "clock_tree_cells": len(tree), "clock_gates": len(gates), "clock_tree_mw": tree_power * 1e3,
        "sinks": dict(sink_kinds), "named_clock_cells_off_tree": len(named_off_tree),
        "tree_cells_without_clock_name": len(tree_unnamed),
        "instances_not_in_netlist": len(absent),
    }
    (out / "summary.json").write_text(json.dumps(notes, indent=1) + "\n")
    (out / "power_breakdown.rst").write_text("".join(documents))
    print(f"power-breakdown: PASS, {run}: power_mw {figures['power_mw']:.3f}, units "
          f"{unit_total:.3f}, classes {class_total:.3f}, clock tree {len(tree)} cells "
          f"({tree_power * 1e3:.3f} mW), tables in {out}")
    return 0


def edge_probability(when, duties, nets):
    """Share of edges at which the condition holds, where its true terms share one net."""
    terms = [term.strip() for term in when.split("&")]
    positive = [term for term in terms if not term.startswith("!") and duties.get(term) != 1.0]
    negative = [term[1:].strip() for term in terms if term.startswith("!")]
    if any(duties.get(term, 0.0) > 0.0 for term in negative):
        return None
    if not positive:
        return 1.0
    shared = {nets.get(term) for term in positive}
    if len(shared) != 1 or None in shared:
        return None
    return duties[positive[0]]


def glitch_bound(instances, rows, pins, tree, activity, window_s):
    """Under unit delays a cell can switch once for each distinct arrival level at its inputs."""
    drivers = {}
    for name, (cell, nets) in instances.items():
        for pin, net in nets.items():
            if pin_direction(pins, cell, pin) == "output":
                drivers[net] = name
    arrivals = {}
    combinational = [name for name, (cell, _) in instances.items()
                     if cell.startswith("sg13g2_") and cell not in FLOP_CELLS and name not in tree
                     and not cell.startswith(("sg13g2_fill", "sg13g2_antenna", "sg13g2_tie",
                                              "sg13g2_decap"))]
    combinational_set = set(combinational)
    sys.setrecursionlimit(100000)

    def arrival(name, depth=0):
        if name in arrivals:
            return arrivals[name]
        arrivals[name] = frozenset({1})
        cell, nets = instances[name]
        levels = set()
        for pin, net in nets.items():
            if pin_direction(pins, cell, pin) != "input":
                continue
            source = drivers.get(net)
            if source in combinational_set and depth < 5000:
                levels |= {level + 1 for level in arrival(source, depth + 1)}
            else:
                levels.add(1)
        arrivals[name] = frozenset(levels) or frozenset({1})
        return arrivals[name]

    total_power = 0.0
    single = 0.0
    bound = 0.0
    lane_bound = 0.0
    spread = 0.0
    counted = 0
    for name in combinational:
        if name not in rows:
            continue
        distinct = len(arrival(name))
        power = rows[name][1] + rows[name][2]
        total_power += power
        bound += power * (distinct - 1)
        single += power if distinct > 1 else 0.0
        if name.startswith("u_lane["):
            lane_bound += power * (distinct - 1)
        spread += distinct
        counted += 1
    return [counted, f"{spread / max(counted, 1):.2f}", mw(total_power), mw(single), mw(bound),
            f"{lane_bound / bound:.3f}" if bound else "n/a"]


if __name__ == "__main__":
    sys.exit(main())
