#!/usr/bin/env python3
"""Give a resynthesized netlist the scan chains of a routed one, so that the layout's netlist update
sees scan flops that still serve. Registers that pair by name take the routed flop's cell and chain
place; new registers become scan flops inserted into the chain after a named flop."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[()\[\],;.{}:=]")
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")
SCAN_MAP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
            "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) else "\\" + name + " "


class Netlist:
    """Cells of a flat netlist: name -> (master, {pin: net}), with the text span of each cell."""

    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.spans = {}
        self.drivers = {}
        cell = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in cell.finditer(self.text):
            master, name, body = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)", body):
                pins[pin.group(1)] = clean(pin.group(2)) if pin.group(2) else None
            self.cells[name] = (master, pins)
            self.spans[name] = (match.start(), match.end())
            for out in ("Q", "X", "Y", "L_LO", "L_HI", "GCLK", "Q_N"):
                if pins.get(out):
                    self.drivers[pins[out]] = (name, out)

    def is_flop(self, name):
        return "dfrbp" in self.cells[name][0]

    def source(self, net):
        """The flop or port behind a net, through buffers, delay cells and pairs of inverters."""
        inversions = 0
        for _ in range(200):
            if net not in self.drivers:
                return ("port", net) if inversions % 2 == 0 else ("inverted", net)
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if pin == "Q" and self.is_flop(name):
                return ("flop", name) if inversions % 2 == 0 else ("inverted", name)
            if pin == "X" and master.startswith(PASS_THROUGH):
                net = pins["A"]
            elif pin == "Y" and master.startswith("sg13g2_inv_"):
                net = pins["A"]
                inversions += 1
            else:
                return ("cell", name)
        return ("cell", net)


def chains(routed):
    """Each scan flop's predecessor (a flop or a scan_in port), and the last flop of each scan_out."""
    before = {}
    for name, (master, pins) in routed.cells.items():
        if "sdfrbp" not in master:
            continue
        kind, origin = routed.source(pins["SCD"])
        if kind in ("cell", "inverted"):
            sys.exit(f"eco_scan_netlist: {name} takes its scan input from {kind} {origin}")
        before[name] = (kind, origin)
    outputs = {}
    for bit in range(64):
        port = f"scan_out[{bit}]"
        if port not in routed.drivers:
            break
        kind, origin = routed.source(port)
        if kind != "flop":
            sys.exit(f"eco_scan_netlist: {port} is not driven by a flop but by {kind} {origin}")
        outputs[port] = origin
    return before, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed layout, with its chains")
    parser.add_argument("--synth", required=True, help="resynthesized netlist")
    parser.add_argument("--insert", action="append", default=[], metavar="AFTER=PATTERN",
                        help="new registers matching PATTERN (a regular expression) go after flop AFTER")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lengths", required=True, help="chain lengths after the insertion")
    args = parser.parse_args()

    routed = Netlist(args.routed)
    synth = Netlist(args.synth)
    before, outputs = chains(routed)

    synth_flops = sorted(name for name in synth.cells if synth.is_flop(name))
    new_flops = [name for name in synth_flops if name not in before]
    gone = sorted(name for name in before if name not in synth.cells)
    if gone:
        sys.exit(f"eco_scan_netlist: {len(gone)} scan flops of the layout are not in the new netlist: {gone[:5]}")

    # New flops go into the chain after the named flop, in the order of their names.
    placed = set()
    for rule in args.insert:
        after, pattern = rule.split("=", 1)
        if after not in before:
            sys.exit(f"eco_scan_netlist: {after} is not a scan flop of the layout")
        group = sorted((name for name in new_flops if re.fullmatch(pattern, name) and name not in placed),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not group:
            sys.exit(f"eco_scan_netlist: no new register matches {pattern}")
        successors = [name for name, (kind, origin) in before.items() if kind == "flop" and origin == after]
        previous = after
        for name in group:
            before[name] = ("flop", previous)
            previous = name
            placed.add(name)
        for successor in successors:
            before[successor] = ("flop", previous)
        for port, last in outputs.items():
            if last == after:
                outputs[port] = previous
    unplaced = [name for name in new_flops if name not in placed]
    if unplaced:
        sys.exit(f"eco_scan_netlist: new registers without a chain place: {unplaced}")

    # REWRITE
    edits = []
    for name in synth_flops:
        master, pins = synth.cells[name]
        kind, origin = before[name]
        if kind == "flop":
            scan_in = synth.cells[origin][1]["Q"]
        else:
            scan_in = origin
        routed_master = routed.cells[name][0] if name in routed.cells else SCAN_MAP[master]
        body = ", ".join(f".{pin}({escape(net)})" for pin, net in pins.items() if net is not None)
        text = f"  {routed_master} {escape(name)} ({body}, .SCD({escape(scan_in)}), .SCE(scan_en));"
        edits.append((synth.spans[name], text))
    for port, last in outputs.items():
        driver, pin = synth.drivers[port]
        master, pins = synth.cells[driver]
        if not master.startswith("sg13g2_buf_"):
            sys.exit(f"eco_scan_netlist: {port} is driven by {master} in the new netlist")
        pins = dict(pins, A=synth.cells[last][1]["Q"])
        body = ", ".join(f".{p}({escape(n)})" for p, n in pins.items() if n is not None)
        edits.append((synth.spans[driver], f"  {master} {escape(driver)} ({body});"))
    pieces = []
    at = 0
    for (start, end), replacement in sorted(edits):
        pieces.append(synth.text[at:start])
        pieces.append(replacement)
        at = end
    pieces.append(synth.text[at:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))

    # Chain lengths after the insertion, from each scan_in port along the chain.
    following = {}
    for name, (kind, origin) in before.items():
        following.setdefault(origin, []).append(name)
    lengths = {}
    for port in sorted(origin for kind, origin in before.values() if kind == "port"):
        bit = int(re.fullmatch(r"scan_in\[(\d+)\]", port).group(1))
        members = []
        at = port
        while at in following:
            if len(following[at]) != 1:
                sys.exit(f"eco_scan_netlist: the chain of {port} forks at {at}")
            at = following[at][0]
            members.append(at)
        lengths[bit] = (len(members), sum(1 for name in members if name in new_flops))
    if sum(length for length, added in lengths.values()) != len(before):
        sys.exit("eco_scan_netlist: the chains do not hold every scan flop once")
    with open(args.lengths, "w") as handle:
        for bit in sorted(lengths):
            handle.write(f"chain {bit} length {lengths[bit][0]} added {lengths[bit][1]}\n")

    with open(args.report, "w") as handle:
        handle.write(f"scan flops of the layout: {len(before) - len(new_flops)}\n")
        handle.write(f"new scan flops: {len(new_flops)}\n")
        for name in new_flops:
            handle.write(f"  {name} after {before[name][1]}\n")
        for port, last in sorted(outputs.items()):
            handle.write(f"{port} from {last}\n")
    print(f"eco_scan_netlist: {len(synth_flops)} flops, {len(new_flops)} new, {len(outputs)} chains, wrote {args.out}")


if __name__ == "__main__":
    main()
