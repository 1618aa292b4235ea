#!/usr/bin/env python3
"""Trace the scan chains of a ppmrx netlist, prepare the shift simulation and judge its log."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CHAINS = 16
REG_CLK_CHAIN = 15
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
REPEATER = re.compile(r"sg13g2_(buf|dlygate\w*|clkbuf|inv|clkinv)_\d+$")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

STATEMENT = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s(){}]+)?\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*$", re.S)


def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + name + " "


# NETLIST
class Netlist:
    def __init__(self, path):
        self.text = path.read_text()
        self.cells = {}          # instance -> cell
        self.pins = {}           # instance -> {pin: net}
        self.spans = {}          # instance -> (start, end) of its statement
        self.drivers = {}        # net -> (instance, pin), or ("=", net) for an assign
        self.loads = {}          # net -> [(instance, pin)], or ("=", net) for an assign
        self.inputs, self.outputs = set(), set()
        self.header_end = None

        module = re.search(r"\bmodule\s+ppmrx\b", self.text)
        if not module:
            raise ValueError("no module ppmrx")
        closing = self.text.find("endmodule", module.end())
        if closing < 0:
            raise ValueError("no endmodule")
        position = module.start()
        while True:
            end = self.text.find(";", position, closing)
            if end < 0:
                break
            statement = self.text[position:end]
            if self.header_end is None:
                self.header_end = end + 1
                position = end + 1
                continue
            stripped = statement.strip()
            self.read_statement(stripped, statement, position, end + 1)
            position = end + 1

    def read_statement(self, stripped, statement, start, end):
        word = stripped.split(None, 1)[0] if stripped else ""
        if word in ("wire", ""):
            return
        if word in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", stripped)
            kind, high, low, name = match.group(1), match.group(3), match.group(4), match.group(5)
            names = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
            (self.inputs if kind == "input" else self.outputs).update(names)
            return
        assign = ASSIGN.match(stripped)
        if word == "assign":
            if not assign:
                raise ValueError(f"unparsed assign: {stripped[:120]}")
            left, right = net_name(assign.group(1)), net_name(assign.group(2))
            self.drivers[left] = ("=", right)
            self.loads.setdefault(right, []).append(("=", left))
            return
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {stripped[:120]}")
        cell, instance = match.group(1), net_name(match.group(2))
        self.cells[instance] = cell
        self.spans[instance] = (start, end)
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            if pin.group(2) is None or pin.group(2).startswith("{"):
                continue
            net = net_name(pin.group(2))
            pins[pin.group(1)] = net
            if pin.group(1) in OUTPUT_PINS:
                self.drivers[net] = (instance, pin.group(1))
            else:
                self.loads.setdefault(net, []).append((instance, pin.group(1)))
        self.pins[instance] = pins

    def source(self, net, through):
        """The input port behind a net, through repeaters, and through clock gates for a clock."""
        for _ in range(64):
            if net in self.inputs:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "=":
                net = pin
                continue
            cell = self.cells[instance]
            if REPEATER.match(cell):
                net = self.pins[instance].get("A")
            elif CLOCK_GATE.match(cell) and through == "clock":
                net = self.pins[instance].get("CLK")
            else:
                return None
        return None

    def scan_loads(self, net, inverted=False, depth=0):
        """Scan data pins and scan outputs fed by a net, through repeaters and assigns."""
        found = []
        if net in self.outputs and net.startswith("scan_out["):
            found.append(("port", net, inverted))
        if depth > 32:
            return found
        for instance, pin in self.loads.get(net, []):
            if instance == "=":
                found.extend(self.scan_loads(pin, inverted, depth + 1))
                continue
            cell = self.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", instance, inverted))
            elif REPEATER.match(cell) and pin == "A":
                output = self.pins[instance].get("Y" if INVERTER.match(cell) else "X")
                if output:
                    found.extend(self.scan_loads(output, inverted ^ bool(INVERTER.match(cell)), depth + 1))
        return found


# CHAINS
def trace(netlist, lengths=None):
    flops = sorted(name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell))
    problems = []
    domains = {"clk": [], "reg_clk": []}
    clock_of = {}
    for flop in flops:
        source = netlist.source(netlist.pins[flop].get("CLK"), "clock")
        clock_of[flop] = source
        if source in domains:
            domains[source].append(flop)
        else:
            problems.append(f"{flop} is clocked from {source or 'no port'}")
        enable = netlist.source(netlist.pins[flop].get("SCE"), "data")
        if enable != "scan_en":
            problems.append(f"{flop} has its scan enable from {enable or 'no port'}")

    chains, chain_of = [], {}
    for chain in range(CHAINS):
        members, net, end = [], f"scan_in[{chain}]", None
        for _ in range(len(flops) + 1):
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                problems.append(f"chain {chain} {'stops' if not loads else 'forks'} after {len(members)} flops, at {where}")
                break
            kind, target, inverted = loads[0]
            if inverted:
                problems.append(f"chain {chain} is inverted before {target}")
            if kind == "port":
                end = target
                if target != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {target}")
                break
            if target in chain_of:
                problems.append(f"chain {chain} reaches {target} of chain {chain_of[target]}")
                break
            chain_of[target] = chain
            members.append(target)
            if clock_of[target] != ("reg_clk" if chain == REG_CLK_CHAIN else "clk"):
                problems.append(f"chain {chain} holds {target}, clocked from {clock_of[target]}")
            net = netlist.pins[target].get("Q")
            if net is None:
                problems.append(f"chain {chain} stops at {target}, whose Q is open")
                break
        if members and "stage1" in members[-1]:
            problems.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        chains.append({"flops": len(members), "end": end, "members": members})

    unchained = [flop for flop in flops if flop not in chain_of]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")

    # Chains 0 to 14 share the clk flops evenly, as the stitching cuts them, unless an ECO's list of
    # lengths is given.
    count = len(domains["clk"])
    if lengths:
        expected = lengths
    else:
        expected = [(chain + 1) * count // REG_CLK_CHAIN - chain * count // REG_CLK_CHAIN
                    for chain in range(REG_CLK_CHAIN)]
        expected.append(len(domains["reg_clk"]))
    for chain in range(CHAINS):
        if chains[chain]["flops"] != expected[chain]:
            problems.append(f"chain {chain} traces {chains[chain]['flops']} flops, expected {expected[chain]}")
    return {"scan_flops": len(flops), "clk_flops": count, "reg_clk_flops": len(domains["reg_clk"]),
            "expected": expected, "chains": chains, "problems": problems}


# MUTANTS
# Each mutant rewires scan data pins of a copy of the netlist, picked from the traced chains.
def mutate(netlist, result, kind):
    chains = [chain["members"] for chain in result["chains"]]
    edits, extra = {}, ""

    def data_net(flop):
        return netlist.pins[flop]["SCD"]

    if kind == "open":
        flop = chains[3][len(chains[3]) // 2]
        edits[flop] = "scan_mutant_open"
        extra = "\n wire scan_mutant_open;"
        note = f"SCD of {flop} (chain 3) left undriven"
    elif kind == "short":
        chain = chains[5]
        middle = len(chain) // 2
        edits[chain[middle + 1]] = data_net(chain[middle])
        note = f"{chain[middle]} bypassed in chain 5"
    elif kind == "move":
        source, target = chains[8], chains[7]
        moved = source[len(source) // 2]
        edits[source[len(source) // 2 + 1]] = data_net(moved)
        after = target[len(target) // 2]
        edits[moved] = data_net(after)
        edits[after] = netlist.pins[moved]["Q"]
        note = f"{moved} moved from chain 8 into chain 7"
    elif kind == "cross":
        middle = min(len(chains[0]), len(chains[1])) // 2
        first, second = chains[0][middle], chains[1][middle]
        edits[first], edits[second] = data_net(second), data_net(first)
        note = f"scan data of {first} (chain 0) and {second} (chain 1) swapped"
    else:
        raise ValueError(f"unknown mutant {kind}")

    text = netlist.text
    for flop in sorted(edits, key=lambda name: netlist.spans[name][0], reverse=True):
        start, end = netlist.spans[flop]
        statement, count = re.subn(r"\.SCD\s*\((\\\S+\s|[^\s()]+)\s*\)", lambda _: f".SCD({escaped(edits[flop])})", text[start:end])
        if count != 1:
            raise ValueError(f"no single SCD pin on {flop}")
        text = text[:start] + statement + text[end:]
    text = text[:netlist.header_end] + extra + text[netlist.header_end:]
    return text, note


# PREPARE
def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    status = work / "structure.json"
    status.unlink(missing_ok=True)
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        print(f"scan-sim: FAIL, netlist {netlist_path} is missing")
        return 1
    missing = [name for name in [*arguments.models, *arguments.libraries, arguments.bench] if not Path(name).is_file()]
    if missing:
        print(f"scan-sim: FAIL, missing {' '.join(missing)}")
        return 1

    netlist = Netlist(netlist_path)
    note = None
    if arguments.mutate:
        text, note = mutate(netlist, trace(netlist), arguments.mutate)
        netlist_path = work / f"mutant_{arguments.mutate}.v"
        netlist_path.write_text(text)
        print(f"scan-sim: mutant {arguments.mutate}, {note}, written to {netlist_path}")
        netlist = Netlist(netlist_path)

    lengths = None
    if arguments.lengths:
        lengths = {}
        for line in Path(arguments.lengths).read_text().splitlines():
            match = re.fullmatch(r"chain\s+(\d+)\s+length\s+(\d+)(\s+added\s+\d+)?", line.strip())
            if not match:
                raise ValueError(f"{arguments.lengths}: unparsed line: {line}")
            lengths[int(match.group(1))] = int(match.group(2))
        if sorted(lengths) != list(range(CHAINS)):
            raise ValueError(f"{arguments.lengths}: {len(lengths)} chains listed, not {CHAINS}")
        lengths = [lengths[chain] for chain in range(CHAINS)]
    result = trace(netlist, lengths)
    for chain in result["chains"]:
        del chain["members"]
    digest = hashlib.sha256(netlist_path.read_bytes()).hexdigest()
    result.update({"netlist": str(netlist_path), "sha256": digest, "mutant": note})
    status.write_text(json.dumps(result, indent=1) + "\n")

    lengths = ", ".join(str(length) for length in result["expected"])
    (work / "ppmrx_scan_chains.sv").write_text(
        "// Written by scripts/scan_sim.py from the netlist's scan flops.\n"
        "package ppmrx_scan_chains;\n"
        f"  localparam int CHAINS = {CHAINS};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam int MAX_LENGTH = {max(result['expected'])};\n"
        "endpackage\n")
    files = [*arguments.models, str(netlist_path.resolve()), str((work / "ppmrx_scan_chains.sv").resolve()),
             str(Path(arguments.bench).resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")

    with open(work / "structure.txt", "w") as report:
        report.write(f"netlist {netlist_path}, sha256 {digest}\n")
        report.write(f"{result['scan_flops']} scan flops, {result['clk_flops']} on clk, {result['reg_clk_flops']} on reg_clk\n")
        for index, chain in enumerate(result["chains"]):
            report.write(f"chain {index:2d}: traced {chain['flops']}, expected {result['expected'][index]}, ends at {chain['end']}\n")
        for problem in result["problems"]:
            report.write(f"problem: {problem}\n")
    return 0


# VERDICT
def verdict(arguments):
    work = Path(arguments.work)
    try:
        result = json.loads((work / "structure.json").read_text())
    except (OSError, ValueError):
        print("scan-sim: FAIL, no chain trace")
        return 1
    try:
        log = Path(arguments.log).read_text(errors="replace").splitlines()
    except OSError:
        log = []

    lines = [line for line in log if line.startswith("SCAN ")]
    chain_lines = [line for line in lines if line.startswith("SCAN CHAIN ")]
    failures = [line for line in lines if " FAIL" in line]
    passed = "SCAN PASS" in lines
    reasons = []
    if arguments.status != 0:
        reasons.append(f"simulator exit {arguments.status}")
    if not passed:
        reasons.append("no SCAN PASS line")
    failed_chains = [line for line in chain_lines if " FAIL:" in line]
    if failed_chains:
        reasons.append(f"chains failing in simulation: {len(failed_chains)}")
    if len(chain_lines) != CHAINS:
        reasons.append(f"{len(chain_lines)} of {CHAINS} chain results")
    if result["problems"]:
        reasons.append(f"trace problems: {len(result['problems'])}")
    lengths = f"{min(result['expected'])} to {max(result['expected'])} flops"
    if reasons:
        for line in failures[:40]:
            print(line)
        for problem in result["problems"][:10]:
            print(f"scan-sim: trace: {problem}")
        print(f"scan-sim: FAIL, {', '.join(reasons)} ({result['netlist']}, sha256 {result['sha256'][:8]})")
        return 1
    print(f"scan-sim: PASS, {CHAINS} chains of {lengths} shift exactly their length "
          f"({result['netlist']}, sha256 {result['sha256'][:8]})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--work", required=True)
    setup.add_argument("--bench", required=True)
    setup.add_argument("--models", nargs="*", default=[], help="model files that precede the netlist")
    setup.add_argument("--libraries", nargs="*", default=[], help="cell libraries, checked only")
    setup.add_argument("--mutate", choices=["open", "short", "move", "cross"])
    setup.add_argument("--lengths", help="expected chain lengths, 'chain N length L' a line (after an ECO)")
    judge = commands.add_parser("verdict")
    judge.add_argument("--work", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else verdict(arguments)
    except (ValueError, IndexError, KeyError) as error:
        print(f"scan-sim: FAIL, {type(error).__name__} {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
