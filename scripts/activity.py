#!/usr/bin/env python3
"""Measure the toggle rates and SRAM accesses of the bench's workload run over its power window."""
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

PROBE_TOP = "ppm_activity_top"
DUT_SCOPE = f"{PROBE_TOP}.bench.dut"
KIT_INSTANCES = ("u_macro", "u_cell")          # kit models inside the SRAM and clock-gate wrappers
CLOCK_NAMES = {"clk", "reg_clk", "gated_clk"}
SIGNAL_TYPES = {"reg", "wire", "logic", "bit", "integer"}

# First hierarchy level under ppmrx, and the group that it belongs to
GROUPS = [
    ("lane logic", ["u_lane[*]"]),
    ("header and result rows", ["u_hdr_row[*]", "u_result_row[*]"]),
    ("search controller", ["u_search"]),
    ("correlator and tracking", ["u_slot", "u_loop", "u_corr", "u_metric", "u_mode"]),
    ("frame bus", ["u_fbus"]),
    ("elastic buffer", ["u_ebuf"]),
    ("bin input, registers, resets", ["u_bin", "u_regport", "u_regs", "u_rst_sync", "u_fb_rst_sync",
                                      "u_reg_rst_sync", "u_port_clk_rst_sync"]),
    ("spare cells and revision ties", ["u_spare_corr", "u_spare_metric", "u_spare_ebuf", "u_spare_fbus",
                                       "u_spare_port", "u_spare_regs", "u_spare_row[*]", "u_metal_revision[*]"]),
    ("top-level nets", ["(top)"]),
]


# Clocks that show the peak workload, with the number of nets of each
PEAK_CLOCKS = [
    ("u_lane[*].lane_clk", 12),
    ("u_corr.gated_clk", 1),
    ("u_metric.gated_clk", 1),
    ("u_fbus.west_clk", 1),
    ("u_fbus.centre_clk", 1),
    ("u_fbus.east_clk", 1),
]


class MeasureError(Exception):
    pass


def fail(message):
    print(f"activity: FAIL, {message}")
    return 1


# SIMULATOR LOG
def read_log(path, status):
    """Figures and probe lines of one run, which must end in BENCH PASS with exit status 0."""
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    figures = {}
    probe = []
    verdict = None
    for number, line in enumerate(lines, start=1):
        if line.startswith("FIGURE "):
            parts = line.split()
            try:
                if len(parts) != 3:
                    raise ValueError
                figures[parts[1]] = float(parts[2])
            except ValueError:
                raise MeasureError(f"{path}:{number}: unparsed figure line {line!r}")
        elif line.startswith("ACTIVITY "):
            probe.append(line)
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
    if verdict is None:
        raise MeasureError(f"{path} has no BENCH PASS or BENCH FAIL line (simulator exit {status})")
    if verdict != "BENCH PASS":
        raise MeasureError(f"the bench failed in {path}")
    if status != 0:
        raise MeasureError(f"simulator exit {status} after BENCH PASS, so a design assertion failed; see {path}")
    if not any(line.startswith("ACTIVITY assertions on") for line in probe):
        raise MeasureError(f"{path}: the design's assertions were never switched on")
    return figures, probe


# PREPARE
def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for name in ("run.f", "dump.f", "sources.sha256", "window.json", "activity.vcd", "activity.txt", "activity.json"):
        (work / name).unlink(missing_ok=True)
    missing = [name for name in [*arguments.models, *arguments.sources] if not Path(name).is_file()]
    if missing:
        return fail(f"missing {' '.join(missing)}")
    words = [str(Path(name).resolve()) for name in [*arguments.models, *arguments.sources]]
    words += [f"+{word}" for word in arguments.run]
    (work / "run.f").write_text("\n".join(words) + "\n")

    # The sources are hashed by file name, so that a copy of the same files gives the same hash.
    listing = "".join(f"{hashlib.sha256(Path(name).read_bytes()).hexdigest()}  {Path(name).name}\n"
                      for name in arguments.sources)
    digest = hashlib.sha256(listing.encode()).hexdigest()
    (work / "sources.sha256").write_text(listing + digest + "\n")
    print(f"activity: run +{' +'.join(arguments.run)}, {len(arguments.sources)} sources, sha256 {digest[:12]}")
    return 0


# WINDOW
def window(arguments):
    work = Path(arguments.work)
    try:
        figures, _ = read_log(arguments.log, arguments.status)
        if arguments.window:
            start, end = arguments.window
            source = "the command line"
        else:
            if "power_start_ns" not in figures or "power_end_ns" not in figures:
                raise MeasureError(f"{arguments.log} has no power_start_ns and power_end_ns figures")
            start, end = figures["power_start_ns"], figures["power_end_ns"]
            source = "the run's power_start_ns and power_end_ns"
        if not 0 <= start < end:
            raise MeasureError(f"the window {start:g} to {end:g} ns is empty or negative")
    except MeasureError as error:
        return fail(str(error))

    run = (work / "run.f").read_text().splitlines()
    vcd = (work / "activity.vcd").resolve()
    dump = run + [f"+activity_from_ns={start:.3f}", f"+activity_to_ns={end:.3f}", f"+activity_vcd={vcd}"]
    dump += arguments.dump_words
    (work / "dump.f").write_text("\n".join(dump) + "\n")
    (work / "window.json").write_text(json.dumps({"from_ns": start, "to_ns": end, "source": source,
                                                  "figures": figures}, indent=1) + "\n")
    print(f"activity: window {start:.3f} to {end:.3f} ns, from {source}")
    return 0


# VALUE CHANGE DUMP
class Signal:
    __slots__ = ("width", "names", "value", "toggles", "unknown", "counted")

    def __init__(self, width):
        self.width = width
        self.names = []
        self.value = None
        self.toggles = 0
        self.unknown = 0
        self.counted = False


def read_header(handle, path):
    """Signals by identifier code, codes of other variables, and the time unit in ps."""
    signals = {}
    skipped = set()
    scope = []
    unit_ps = None
    text = []
    number = 0
    for line in handle:
        number += 1
        text.append(line.strip())
        if "$end" not in line:
            continue
        statement = " ".join(text).split()
        text = []
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "$scope":
            scope.append(statement[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$var":
            if len(statement) < 6:
                raise MeasureError(f"{path}:{number}: unparsed variable {' '.join(statement)!r}")
            kind, width, code, name = statement[1], int(statement[2]), statement[3], statement[4]
            if kind not in SIGNAL_TYPES:
                skipped.add(code)
                continue
            signals.setdefault(code, Signal(width)).names.append((tuple(scope), name))
        elif keyword == "$timescale":
            match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", " ".join(statement[1:-1]))
            if not match:
                raise MeasureError(f"{path}:{number}: unparsed time scale {' '.join(statement)!r}")
            scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            unit_ps = int(match.group(1)) * scale
        elif keyword == "$enddefinitions":
            if unit_ps is None:
                raise MeasureError(f"{path} has no $timescale")
            return signals, skipped - set(signals), unit_ps, number
    raise MeasureError(f"{path} ends before $enddefinitions")


def unit_of(path):
    """First level under ppmrx, lanes and rows folded to [*]; None outside the design or in a kit model."""
    dut = DUT_SCOPE.split(".")
    if tuple(path[:len(dut)]) != tuple(dut):
        return None
    inner = path[len(dut):]
    if any(part in KIT_INSTANCES for part in inner):
        return None
    if not inner:
        return "(top)"
    return re.sub(r"\[\d+\]$", "[*]", inner[0])


def classify(signals):
    """Units of every signal, the clock nets, the SRAM macros with their pins and the count of array words."""
    clocks = set()
    units = defaultdict(set)
    macros = {}
    arrays = 0
    for code, signal in signals.items():
        for path, name in signal.names:
            if path and path[-1] == "u_macro" and unit_of(path[:-1]) is not None:
                macros.setdefault(".".join(path[len(DUT_SCOPE.split(".")):-1]), {})[name] = code
            unit = unit_of(path)
            if unit is None:
                continue
            signal.counted = True
            if re.fullmatch(r"\w+\[\d+\]", name):
                arrays += 1
            if name in CLOCK_NAMES:
                clocks.add(code)
            units[unit].add(code)
    return clocks, units, macros, arrays


def extend(value, width):
    """A vector value of the dump padded to its width, as VCD shortens it."""
    if len(value) >= width:
        return value[-width:]
    pad = value[0] if value[0] in "xXzZ" else "0"
    return pad * (width - len(value)) + value


def count_changes(signal, value):
    old = signal.value
    signal.value = value
    if old is None:
        return
    if signal.width == 1:
        if old != value:
            if old in "01" and value in "01":
                signal.toggles += 1
            else:
                signal.unknown += 1
        return
    if old == value:
        return
    if "x" not in old and "z" not in old and "x" not in value and "z" not in value:
        signal.toggles += (int(old, 2) ^ int(value, 2)).bit_count()
        return
    for a, b in zip(old, value):
        if a != b:
            if a in "01" and b in "01":
                signal.toggles += 1
            else:
                signal.unknown += 1


def read_changes(path, start_ns, end_ns):
    """Toggles of every signal from the dump's start to its $dumpoff, and the SRAM accesses at clock edges."""
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    with handle:
        signals, skipped, unit_ps, number = read_header(handle, path)
        clocks, units, macros, arrays = classify(signals)
        if not units:
            raise MeasureError(f"{path} holds no signal of {DUT_SCOPE}")
        if arrays == 0:
            raise MeasureError(f"{path} holds no word of an unpacked array, so their registers would be left "
                               "out; the simulator must be told to dump arrays")
        watched = set()
        sram = {}
        for name, pins in macros.items():
            two_port = "B_CLK" in pins
            needed = ["A_CLK", "A_MEN", "A_REN", "A_WEN"] + (["B_CLK", "B_MEN", "B_WEN"] if two_port else [])
            absent = [pin for pin in needed if pin not in pins]
            if absent:
                raise MeasureError(f"{path}: SRAM {name} has no {', '.join(absent)} in the dump")
            ports = [("A", pins["A_CLK"], pins["A_MEN"], pins["A_REN"], pins["A_WEN"])]
            if two_port:
                ports.append(("B", pins["B_CLK"], pins["B_MEN"], pins.get("B_REN"), pins["B_WEN"]))
            sram[name] = {"ports": ports, "reads": defaultdict(int), "writes": defaultdict(int)}
            for port in ports:
                watched.update(code for code in port[1:] if code is not None)
        main_clock = None
        for code in clocks:
            if any(path == tuple(DUT_SCOPE.split(".")) and name == "clk" for path, name in signals[code].names):
                main_clock = code
        if main_clock is None:
            raise MeasureError(f"{path} has no clk at the top of the design")
        watched.add(main_clock)

        time = None
        first_time = None
        off_time = None
        block = None
        cycles = 0
        before = {}

        def close_step():
            nonlocal cycles
            if not before:
                return
            value = lambda code: before.get(code, signals[code].value)
            if before.get(main_clock) == "0" and signals[main_clock].value == "1":
                cycles += 1
            for entry in sram.values():
                for port, clock, enable, read, write in entry["ports"]:
                    if before.get(clock) == "0" and signals[clock].value == "1" and value(enable) == "1":
                        if read is not None and value(read) == "1":
                            entry["reads"][port] += 1
                        if write is not None and value(write) == "1":
                            entry["writes"][port] += 1
            before.clear()

        for line in handle:
            number += 1
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                close_step()
                try:
                    time = int(line[1:]) * unit_ps
                except ValueError:
                    raise MeasureError(f"{path}:{number}: unparsed time {line!r}")
                continue
            if head == "$":
                word = line.split()[0]
                if word in ("$dumpvars", "$dumpon", "$dumpall"):
                    block = word
                    if first_time is None:
                        first_time = time
                elif word == "$dumpoff":
                    block = word
                    if off_time is None:
                        off_time = time
                elif word == "$end":
                    block = None
                elif word != "$comment":
                    raise MeasureError(f"{path}:{number}: unparsed line {line!r}")
                continue
            if head in "01xXzZ":
                value, code = head.lower(), line[1:]
            elif head in "bB":
                parts = line.split()
                if len(parts) != 2:
                    raise MeasureError(f"{path}:{number}: unparsed line {line!r}")
                value, code = parts[0][1:].lower(), parts[1]
            elif head in "rR":
                continue
            else:
                raise MeasureError(f"{path}:{number}: unparsed line {line!r}")
            signal = signals.get(code)
            if signal is None:
                if code in skipped:
                    continue
                raise MeasureError(f"{path}:{number}: unknown identifier {code!r}")
            if off_time is not None or block == "$dumpoff":
                continue
            if time is None:
                raise MeasureError(f"{path}:{number}: value before the first time")
            if signal.width > 1:
                value = extend(value, signal.width)
            if block is not None:
                signal.value = value
                continue
            if code in watched and code not in before:
                before[code] = signal.value
            if signal.counted:
                count_changes(signal, value)
            else:
                signal.value = value
        close_step()

    if first_time is None:
        raise MeasureError(f"{path} has no $dumpvars: the run ended before the window {start_ns:.3f} to "
                           f"{end_ns:.3f} ns, after {(time or 0) / 1000:.3f} ns")
    if off_time is None:
        raise MeasureError(f"{path} has no $dumpoff: the run ended at {(time or 0) / 1000:.3f} ns, inside the "
                           f"window {start_ns:.3f} to {end_ns:.3f} ns")
    for what, seen, wanted in (("starts", first_time, start_ns), ("ends", off_time, end_ns)):
        if abs(seen / 1000 - wanted) > 0.0005:
            raise MeasureError(f"the dump {what} at {seen / 1000:.3f} ns, not at {wanted:.3f} ns")
    return signals, clocks, units, sram, cycles, (first_time / 1000, off_time / 1000, time / 1000)


# COUNT
def summarize(signals, codes):
    bits = sum(signals[code].width for code in codes)
    toggles = sum(signals[code].toggles for code in codes)
    unknown = sum(signals[code].unknown for code in codes)
    return bits, toggles, unknown


def count(arguments):
    work = Path(arguments.work)
    try:
        try:
            window_file = json.loads((work / "window.json").read_text())
        except (OSError, ValueError):
            raise MeasureError(f"no window in {work / 'window.json'}; run the window step first")
        start, end = window_file["from_ns"], window_file["to_ns"]
        figures, probe = read_log(arguments.log, arguments.status)
        if not any(line.startswith("ACTIVITY dump opened") for line in probe):
            raise MeasureError(f"{arguments.log}: the dump was never opened, so the run ended before the window "
                               f"{start:.3f} to {end:.3f} ns")
        if not any(line.startswith("ACTIVITY dump closed") for line in probe):
            raise MeasureError(f"{arguments.log}: the dump was never closed, so the run ended inside the window "
                               f"{start:.3f} to {end:.3f} ns")
        for name in ("power_start_ns", "power_end_ns"):
            if name in window_file["figures"] and figures.get(name) != window_file["figures"][name]:
                raise MeasureError(f"the dump run gives {name} {figures.get(name)}, the first run "
                                   f"{window_file['figures'][name]}")
        signals, clocks, units, sram, cycles, span = read_changes(work / "activity.vcd", start, end)
    except MeasureError as error:
        return fail(str(error))

    if cycles == 0:
        return fail("no rising edge of clk in the window")
    unlisted = sorted(set(units) - {member for _, members in GROUPS for member in members})
    if unlisted:
        return fail(f"units in no group: {', '.join(unlisted)}")

    lines = []
    out = lines.append
    report = {"run": arguments.run, "window_ns": [span[0], span[1]], "source": window_file["source"],
              "cycles": cycles, "units": {}, "groups": {}, "clocks": {}, "srams": {}, "peak": []}

    def row(table, name, codes, width):
        bits, toggles, unknown = summarize(signals, codes)
        rate = toggles / bits / cycles if bits else 0.0
        table[name] = {"bits": bits, "toggles": toggles, "rate": rate, "unknown": unknown}
        out(f"{name:<{width}} {bits:8d} {toggles:10d} {rate:7.4f} {unknown:7d}")

    try:
        digest = (work / "sources.sha256").read_text().splitlines()[-1]
    except (OSError, IndexError):
        return fail("no source hash; run the prepare step first")
    report["sources_sha256"] = digest
    out(f"activity of +{' +'.join(arguments.run)} from {span[0]:.3f} to {span[1]:.3f} ns "
        f"({window_file['source']}), {cycles} clk cycles, run ended at {span[2]:.3f} ns")
    out(f"sources sha256 {digest[:12]} (listed in sources.sha256)")
    out("rate: 0-1 and 1-0 transitions per bit per clk cycle; x/z: transitions from or to x or z")
    out("a net between two units counts in both, and clock nets only under clocks")
    out("")

    # UNITS AND GROUPS
    data = {unit: codes - clocks for unit, codes in units.items()}
    out(f"{'unit':<30} {'bits':>8} {'toggles':>10} {'rate':>7} {'x/z':>7}")
    for unit in sorted(data):
        row(report["units"], unit, data[unit], 30)
    out("")
    out(f"{'group':<30} {'bits':>8} {'toggles':>10} {'rate':>7} {'x/z':>7}")
    for group, members in GROUPS:
        row(report["groups"], group, set().union(*(data.get(member, set()) for member in members)), 30)
    every = set().union(*data.values())
    ports = set()
    for name in sram:
        scope = tuple(DUT_SCOPE.split(".")) + tuple(name.split("."))
        ports.update(code for code in every if any(path == scope for path, _ in signals[code].names))
    row(report["groups"], "SRAM ports", ports, 30)
    row(report["groups"], "all nets but clocks, once", every, 30)
    toggles = sum(signals[code].toggles for code in clocks)
    report["groups"]["clock nets"] = {"nets": len(clocks), "toggles": toggles, "rate": toggles / len(clocks) / cycles}
    out(f"{'clock nets, per net':<30} {len(clocks):8d} {toggles:10d} {toggles / len(clocks) / cycles:7.4f}")
    out("")

    # CLOCKS
    kinds = defaultdict(set)
    depth = len(DUT_SCOPE.split("."))
    for code in clocks:
        # A clock is named where it is declared highest in the hierarchy.
        path, name = min((alias for alias in signals[code].names if unit_of(alias[0]) is not None),
                         key=lambda alias: (len(alias[0]), alias[1]))
        scope = [re.sub(r"\[\d+\]$", "[*]", part) for part in path[depth:]]
        kinds[".".join(scope + [name])].add(code)
    out(f"{'clock':<40} {'nets':>5} {'toggles':>10} {'rate':>7}")
    for kind in sorted(kinds):
        toggles = sum(signals[code].toggles for code in kinds[kind])
        rate = toggles / len(kinds[kind]) / cycles
        report["clocks"][kind] = {"nets": len(kinds[kind]), "toggles": toggles, "rate": rate}
        out(f"{kind:<40} {len(kinds[kind]):5d} {toggles:10d} {rate:7.4f}")
    out("")

    # SRAM ACCESSES
    out(f"{'SRAM':<22} {'reads':>7} {'per cycle':>9} {'writes':>7} {'per cycle':>9}  ports")
    for name in sorted(sram, key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)]):
        entry = sram[name]
        reads = sum(entry["reads"].values())
        writes = sum(entry["writes"].values())
        report["srams"][name] = {"reads": reads, "writes": writes, "read_rate": reads / cycles,
                                 "write_rate": writes / cycles}
        layout = "read A, write B" if len(entry["ports"]) == 2 else "read and write A"
        out(f"{name:<22} {reads:7d} {reads / cycles:9.4f} {writes:7d} {writes / cycles:9.4f}  {layout}")
    out("")

    # PEAK WORKLOAD
    # Every lane folds, the tracking path runs and the frame bus is loaded in every cycle: each of
    # their gated clocks must toggle twice a cycle over the whole window.
    missed = 0
    for kind, count_wanted in PEAK_CLOCKS:
        codes = kinds.get(kind, set())
        running = sum(1 for code in codes if signals[code].toggles == 2 * cycles)
        met = len(codes) == count_wanted and running == count_wanted
        missed += not met
        text = f"{kind} runs in every cycle on {running} of {count_wanted} nets"
        report["peak"].append({"item": text, "met": met})
        out(f"peak: {'ok' if met else 'MISS'}, {text}" + ("" if len(codes) == count_wanted else f" ({len(codes)} found)"))

    text = "\n".join(lines) + "\n"
    (work / "activity.txt").write_text(text)
    (work / "activity.json").write_text(json.dumps(report, indent=1) + "\n")
    print(text, end="")
    if missed:
        return fail(f"{missed} of {len(PEAK_CLOCKS)} peak items missed, so the window is not the peak workload")
    print(f"activity: PASS, {len(every) + len(clocks)} nets and {len(sram)} SRAMs over {cycles} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the file list of the first run")
    setup.add_argument("--work", required=True)
    setup.add_argument("--models", nargs="*", default=[], help="kit models that precede the RTL")
    setup.add_argument("--sources", nargs="+", required=True, help="RTL, bench and probe")
    setup.add_argument("--run", nargs="+", required=True, help="the bench's plusargs, without +")
    span = commands.add_parser("window", help="read the window from the first run, write the dump run's list")
    span.add_argument("--work", required=True)
    span.add_argument("--log", required=True)
    span.add_argument("--status", type=int, required=True)
    span.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"),
                      help="in place of the run's figures")
    span.add_argument("--dump-words", nargs="*", default=[], help="simulator words for the dump run")
    tally = commands.add_parser("count", help="count the dump run's toggles and SRAM accesses")
    tally.add_argument("--work", required=True)
    tally.add_argument("--log", required=True)
    tally.add_argument("--status", type=int, required=True)
    tally.add_argument("--run", nargs="+", required=True)
    arguments = parser.parse_args()
    return {"prepare": prepare, "window": window, "count": count}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
