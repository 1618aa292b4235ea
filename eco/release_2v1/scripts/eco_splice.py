#!/usr/bin/env python3
"""Write the metal-only ECO's DEF: the start DEF with new entries for the changed nets.

Every other line of the start DEF is copied unchanged but the NETS count, so components, fill, pins,
vias, supply wiring and the held nets' routes stay exactly as they were. A changed net takes its
connections from the connected DEF, and its route from the trim's kept statements and its branch's
wiring in the scratch DEF, or, without an old route, from the scratch DEF alone. The script fails if a
changed net is missing, if a net outside the list differs in its connections, if a branch belongs to no
changed net, or if a DEF has other components than the start.
"""
import argparse
import re
import sys
from pathlib import Path


def split_def(text):
    """Head, NETS entries by name, tail; and the COMPONENTS section as text."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise ValueError("no NETS section")
    entries = {}
    order = []
    body = text[start.end():end.start()]
    for match in re.finditer(r"^    - (\S+)(.*?;)\n", body, re.M | re.S):
        name = match.group(1)
        if name in entries:
            raise ValueError(f"net {name} appears twice")
        entries[name] = match.group(0)
        order.append(name)
    if len(entries) != int(start.group(1)):
        raise ValueError(f"NETS says {start.group(1)}, found {len(entries)}")
    components = re.search(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS\n", text, re.M | re.S)
    if not components:
        raise ValueError("no COMPONENTS section")
    return text[:start.start()], entries, order, text[end.end():], components.group(0)


def via_definitions(text):
    """The VIAS section's entries by name."""
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.M | re.S)
    if not section:
        return {}
    return {match.group(1): match.group(0) for match in re.finditer(r"^    - (\S+).*?;\n", section.group(1), re.M | re.S)}


def connections(entry):
    """The (instance pin) pairs of a NETS entry, as a set, routing left out."""
    head = entry.split("\n      + ", 1)[0]
    head = re.split(r"\s\+ ", head, 1)[0]
    return frozenset(re.findall(r"\( (\S+) (\S+) \)", head))


def route_statements(entry):
    """The head of a NETS entry (name, connections, properties) and its route statements."""
    body = entry.rstrip().rstrip(";").rstrip()
    head, _, routed = body.partition("\n      + ROUTED ")
    if not routed:
        return head, []
    return head, [" ".join(text.split()) for text in re.split(r"\s*\n\s*NEW\s+", routed)]


def entry_text(head, statements):
    if not statements:
        return head + " ;\n"
    return head + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;\n"


MASK_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
              "TopMetal1", "TopVia2", "TopMetal2"]


def statement_masks(text):
    words = text.split()
    layer = words[0]
    if layer not in MASK_ORDER:
        raise ValueError(f"unknown layer in statement: {text}")
    if words[-1] == ")" or "RECT" in words:
        return [layer]
    index = MASK_ORDER.index(layer)
    return MASK_ORDER[index:index + 3]


def read_kept(path):
    kept = {}
    name = None
    for line in path.read_text().splitlines():
        if line.startswith("net "):
            name = line.split()[1]
            kept[name] = []
        elif line.startswith("  ") and name is not None:
            kept[name].append(" ".join(line.split()))
        elif line.strip():
            raise ValueError(f"{path}: unparsed line: {line}")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, type=Path)
    parser.add_argument("--connected", required=True, type=Path, help="the start DEF with the pins moved")
    parser.add_argument("--scratch", required=True, type=Path)
    parser.add_argument("--nets", required=True, type=Path, help="the scratch session's list of changed and branch nets")
    parser.add_argument("--kept", required=True, type=Path, help="the trim's kept statements by net")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--wires", required=True, type=Path, help="report of the statements removed and added by net")
    args = parser.parse_args()

    try:
        start_text = args.start.read_text()
        start_head, start_nets, start_order, start_tail, start_components = split_def(start_text)
        _, connected_nets, _, _, connected_components = split_def(args.connected.read_text())
        scratch_text = args.scratch.read_text()
        _, scratch_nets, _, _, scratch_components = split_def(scratch_text)
        start_vias = via_definitions(start_text)
        scratch_vias = via_definitions(scratch_text)
        if start_components != connected_components or start_components != scratch_components:
            raise ValueError("a DEF has other components than the start DEF")
        kept = read_kept(args.kept)
        changed = {}
        branches = {}
        for line in args.nets.read_text().splitlines():
            words = line.split()
            if len(words) < 3 or words[1] not in ("routed", "kept", "branch"):
                raise ValueError(f"{args.nets}: unparsed line: {line}")
            if words[1] == "branch":
                branches[words[0]] = None
            else:
                changed[words[0]] = words[1]
        if not changed:
            raise ValueError(f"{args.nets}: no changed net")
        for branch in branches:
            owner = branch.removesuffix("_eco_branch")
            if owner == branch or owner not in changed or changed[owner] != "kept":
                raise ValueError(f"branch {branch} belongs to no changed net that keeps its route")
            branches[branch] = owner
        for plain, state in changed.items():
            if (state == "kept") != (plain in kept):
                raise ValueError(f"changed net {plain} is {state} in the route but not so in the trim")

        names = set(start_nets) | set(connected_nets) | set(scratch_nets)
        def_names = {name.replace("\\", ""): name for name in names}
        for plain in list(changed) + list(branches):
            if def_names.get(plain) not in scratch_nets:
                raise ValueError(f"net {plain} is not in the scratch DEF")
            if plain in changed and def_names.get(plain) not in connected_nets:
                raise ValueError(f"changed net {plain} is not in the connected DEF")
        changed_names = {def_names[plain] for plain in changed}
        branch_names = {def_names[plain] for plain in branches}

        # A via that the new wiring defined in the scratch DEF must be defined alike in the start DEF,
        # since the spliced DEF keeps the start's VIAS section; the technology's vias need no entry.
        for name in (changed_names | branch_names) & set(scratch_nets):
            for via in set(re.findall(r"\) (\S+)", scratch_nets[name])) & set(scratch_vias):
                if start_vias.get(via) != scratch_vias[via]:
                    raise ValueError(f"net {name} uses via {via}, which the start DEF does not define alike")

        # Every net outside the list keeps its connections in all three DEFs.
        for name in names - changed_names - branch_names:
            if name not in start_nets or name not in connected_nets or name not in scratch_nets:
                raise ValueError(f"net {name} is not in every DEF and not listed as changed")
            if not connections(start_nets[name]) == connections(connected_nets[name]) == connections(scratch_nets[name]):
                raise ValueError(f"net {name} changed its connections and is not listed")

        new_entries = {}
        wires = []
        for plain in sorted(changed):
            name = def_names[plain]
            head, _ = route_statements(connected_nets[name])
            if changed[plain] == "kept":
                statements = list(kept[plain])
                branch = def_names.get(f"{plain}_eco_branch")
                if branch in branch_names:
                    statements += route_statements(scratch_nets[branch])[1]
            else:
                statements = route_statements(scratch_nets[name])[1]
            new_entries[name] = entry_text(head, statements)
            old = route_statements(start_nets[name])[1] if name in start_nets else []
            removed = [text for text in old if text not in statements]
            added = [text for text in statements if text not in old]
            wires.append(f"{plain}: {len(old)} statements before, {len(removed)} removed, {len(added)} added")
            wires.extend(f"  - {text}" for text in removed)
            wires.extend(f"  + {text}" for text in added)

        # Masks that the removed and added statements touch: a wire or patch its layer, a via its cut
        # layer and the metals below and above.
        masks = {}
        for line in wires:
            if line.startswith("  "):
                sign, text = line[2], line[4:]
                for mask in statement_masks(text):
                    counts = masks.setdefault(mask, [0, 0])
                    counts[0 if sign == "-" else 1] += 1
        wires.append("")
        wires.append(f"{'mask':12s} {'removed':>8s} {'added':>8s}")
        for mask in sorted(masks, key=MASK_ORDER.index):
            wires.append(f"{mask:12s} {masks[mask][0]:8d} {masks[mask][1]:8d}")

        entries = [new_entries.get(name, start_nets[name]) for name in start_order if name in new_entries or name in start_nets]
        for name in sorted(changed_names - set(start_nets)):
            entries.append(new_entries[name])
    except (OSError, ValueError) as error:
        print(f"eco_splice: FAIL, {error}")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as output:
        output.write(start_head)
        output.write(f"NETS {len(entries)} ;\n")
        output.writelines(entries)
        output.write("END NETS\n")
        output.write(start_tail)
    args.wires.write_text("\n".join(wires) + "\n")
    print(f"eco_splice: {len(changed_names)} nets changed, {sum(1 for state in changed.values() if state == 'kept')} "
          f"keep part of their route, {len(branch_names)} branches joined, {len(entries) - len(changed_names)} kept as in the start DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
