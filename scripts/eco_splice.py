#!/usr/bin/env python3
"""Write the metal-only ECO's DEF: the start DEF with the changed nets' entries taken from the scratch DEF.

Every other line of the start DEF is copied unchanged but the NETS count, so components, fill, pins,
vias, supply wiring and the held nets' routes stay exactly as they were. The script fails if a changed net is missing from the
scratch DEF, if a net outside the list differs in its connections, or if the scratch DEF has other
components than the start.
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, type=Path)
    parser.add_argument("--scratch", required=True, type=Path)
    parser.add_argument("--nets", required=True, type=Path, help="the scratch session's list of changed nets")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        start_text = args.start.read_text()
        scratch_text = args.scratch.read_text()
        start_head, start_nets, start_order, start_tail, start_components = split_def(start_text)
        _, scratch_nets, _, _, scratch_components = split_def(scratch_text)
        start_vias = via_definitions(start_text)
        scratch_vias = via_definitions(scratch_text)
        if start_components != scratch_components:
            raise ValueError("the scratch DEF has other components than the start DEF")
        changed = {}
        for line in args.nets.read_text().splitlines():
            words = line.split()
            if len(words) < 2 or words[1] not in ("routed", "removed"):
                raise ValueError(f"{args.nets}: unparsed line: {line}")
            changed[words[0]] = words[1]
        if not changed:
            raise ValueError(f"{args.nets}: no changed net")

        def_names = {name.replace("\\", ""): name for name in set(start_nets) | set(scratch_nets)}
        for plain, state in changed.items():
            name = def_names.get(plain)
            if state == "routed" and (name is None or name not in scratch_nets):
                raise ValueError(f"changed net {plain} is not in the scratch DEF")
            if state == "removed" and name is not None and name in scratch_nets:
                raise ValueError(f"net {plain} is listed as removed but is in the scratch DEF")
        changed_names = {def_names[plain] for plain in changed if plain in def_names}

        # A via that the route defined in the scratch DEF must be defined alike in the start DEF, since
        # the spliced DEF keeps the start's VIAS section; the technology's vias need no entry.
        for name in changed_names & set(scratch_nets):
            for via in set(re.findall(r"\) (\S+)", scratch_nets[name])) & set(scratch_vias):
                if start_vias.get(via) != scratch_vias[via]:
                    raise ValueError(f"net {name} uses via {via}, which the start DEF does not define alike")

        # Every net outside the list keeps its connections.
        for name in set(start_nets) | set(scratch_nets):
            if name in changed_names:
                continue
            if name not in start_nets or name not in scratch_nets:
                raise ValueError(f"net {name} is in only one DEF and not listed as changed")
            if connections(start_nets[name]) != connections(scratch_nets[name]):
                raise ValueError(f"net {name} changed its connections and is not listed")

        entries = []
        for name in start_order:
            if name in changed_names:
                if name in scratch_nets:
                    entries.append(scratch_nets[name])
            else:
                entries.append(start_nets[name])
        for name in sorted(changed_names - set(start_nets)):
            entries.append(scratch_nets[name])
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
    kept = len(entries) - len(changed_names & set(scratch_nets))
    print(f"eco_splice: {len(changed_names & set(scratch_nets))} nets from the route, "
          f"{len(changed_names - set(scratch_nets))} removed, {kept} kept as in the start DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
