#!/usr/bin/env python3
"""Trim the old routes of a metal-only ECO's changed nets and choose where each new branch lands.

For a pin that leaves a net, the wires and vias that served that pin alone are removed, back to the
junction with the rest of the route. Where the route served the leaving pin and one other pin only,
and a pin joins in its place, only the via onto the leaving pin is cut and the joining pin is routed to
the cut end. For a pin that joins a net, the target is the nearest kept segment on the branch layers.
The scratch session reads the plan (held shapes, branch nets and their targets); the splice reads the
kept statements.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_splice import connections, split_def  # noqa: E402

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

SEGMENT = re.compile(r"^(\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)$")
VIA = re.compile(r"^(\w+) \( (-?\d+) (-?\d+) \) (\S+)$")
PATCH = re.compile(r"^(\w+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")


class Route:
    """The statements of one net's route, and a graph of their points."""

    def __init__(self, name, entry):
        self.name = name
        self.segments = []      # (statement index, layer, (x1, y1), (x2, y2))
        self.vias = []          # (statement index, via, bottom layer, (x, y))
        self.patches = []       # (statement index, layer, (x, y), (dx1, dy1, dx2, dy2))
        self.statements = []
        routed = entry.split("+ ROUTED ", 1)
        if len(routed) == 1:
            return
        body = routed[1].rstrip().rstrip(";").strip()
        for index, text in enumerate(re.split(r"\s*\n\s*NEW\s+", body)):
            text = " ".join(text.split())
            self.statements.append(text)
            match = SEGMENT.match(text)
            if match:
                layer, x1, y1, x2, y2 = match.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                if x1 != x2 and y1 != y2:
                    raise ValueError(f"{name}: diagonal segment: {text}")
                self.segments.append((index, layer, (x1, y1), (x2, y2)))
                continue
            match = PATCH.match(text)
            if match:
                layer, x, y, *box = match.groups()
                self.patches.append((index, layer, (int(x), int(y)), tuple(int(value) for value in box)))
                continue
            match = VIA.match(text)
            if match and match.group(1) in METALS[:-1]:
                layer, x, y, via = match.groups()
                self.vias.append((index, via, layer, (int(x), int(y))))
                continue
            raise ValueError(f"{name}: unparsed route statement: {text}")

        # Every end and via point is a node, and each segment is cut at the nodes on its centre line.
        points = defaultdict(set)
        for _, layer, start, end in self.segments:
            points[layer].update((start, end))
        for _, _, layer, point in self.vias:
            points[layer].add(point)
            points[METALS[METALS.index(layer) + 1]].add(point)
        self.edges = []         # (kind, statement index, node, node)
        for index, layer, start, end in self.segments:
            on_line = sorted(point for point in points[layer] if between(point, start, end))
            for first, second in zip(on_line, on_line[1:]):
                self.edges.append(("segment", index, (layer, *first), (layer, *second)))
        for index, _, layer, point in self.vias:
            self.edges.append(("via", index, (layer, *point), (METALS[METALS.index(layer) + 1], *point)))

    def nodes(self):
        return {node for edge in self.edges for node in edge[2:]}


def between(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def touches(node, shapes):
    layer, x, y = node
    return any(layer == shape_layer and x1 <= x <= x2 and y1 <= y <= y2 for shape_layer, x1, y1, x2, y2 in shapes)


def trim(route, leaving, remaining, joining):
    """Edges kept, edges removed and the node where a swapped pin was cut (or None)."""
    kept = set(range(len(route.edges)))
    if not remaining or (len(remaining) == 1 and not joining):
        return set(), kept, None
    pin_nodes = defaultdict(set)
    for node in route.nodes():
        for pin, shapes in remaining.items():
            if touches(node, shapes):
                pin_nodes[node].add(pin)
    leaving_nodes = {node for node in route.nodes() if any(touches(node, shapes) for shapes in leaving.values())}
    if leaving and not leaving_nodes:
        raise ValueError(f"{route.name}: no route point on the leaving pins {sorted(leaving)}")

    def incident(node, edges):
        return [edge for edge in edges if node in route.edges[edge][2:]]

    # Leaf edges go from the leaving pins back to the first junction or remaining pin.
    pruned = set(kept)
    work = list(leaving_nodes)
    while work:
        node = work.pop()
        if node in pin_nodes:
            continue
        edges = incident(node, pruned)
        if len(edges) != 1:
            continue
        pruned.discard(edges[0])
        work.extend(other for other in route.edges[edges[0]][2:] if other != node)
    served = {pin for node in route.nodes() if incident(node, pruned) for pin in pin_nodes.get(node, ())}
    if leaving and len(remaining) == 1 and joining and len(served) <= 1:
        # A pin swap on a route of two pins: cut only the vias onto the leaving pin.
        cut = {edge for node in leaving_nodes for edge in incident(node, kept) if route.edges[edge][0] == "via"}
        if not cut:
            raise ValueError(f"{route.name}: no via onto the leaving pin to cut")
        ends = {other for edge in cut for other in route.edges[edge][2:] if other not in leaving_nodes}
        if len(ends) != 1:
            raise ValueError(f"{route.name}: the cut leaves {len(ends)} ends")
        return kept - cut, cut, ends.pop()
    return pruned, kept - pruned, None


def statements_of(route, kept_edges):
    """DEF statements of the kept edges: whole statements as they were, cut segments anew."""
    kept_by_statement = defaultdict(list)
    for edge in kept_edges:
        kept_by_statement[route.edges[edge][1]].append(route.edges[edge])
    texts = []
    removed = []
    segment_lines = {index: (layer, start, end) for index, layer, start, end in route.segments}
    all_by_statement = defaultdict(list)
    for edge in route.edges:
        all_by_statement[edge[1]].append(edge)
    for index, text in enumerate(route.statements):
        if index in segment_lines:
            pieces = kept_by_statement.get(index, [])
            if len(pieces) == len(all_by_statement[index]):
                texts.append(text)
                continue
            if not pieces:
                removed.append(text)
                continue
            layer = segment_lines[index][0]
            for start, end in merge(pieces):
                texts.append(f"{layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
            removed.append(text + " (cut)")
        elif any(index == via_index for via_index, *_ in route.vias):
            (texts if index in kept_by_statement else removed).append(text)
        else:
            patch = next(patch for patch in route.patches if patch[0] == index)
            (texts if attached(route, kept_edges, patch) else removed).append(text)
    return texts, removed


def patch_rect(patch):
    _, layer, point, box = patch
    return layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])


def attached(route, edges, patch, reach=150):
    """Whether a patch touches the wire of the given edges on its layer, taken as their points and
    the lines between them grown by reach (half a wire or a via's enclosure)."""
    layer, (x1, y1, x2, y2) = patch_rect(patch)
    for edge in edges:
        nodes = [node for node in route.edges[edge][2:] if node[0] == layer]
        if not nodes:
            continue
        xs = [node[1] for node in nodes]
        ys = [node[2] for node in nodes]
        if min(xs) - reach <= x2 and x1 <= max(xs) + reach and min(ys) - reach <= y2 and y1 <= max(ys) + reach:
            return True
    return False


def merge(pieces):
    """Runs of touching pieces of one segment, as (start, end) points."""
    spans = sorted(tuple(sorted((edge[2][1:], edge[3][1:]))) for edge in pieces)
    runs = [list(spans[0])]
    for start, end in spans[1:]:
        if start == runs[-1][1]:
            runs[-1][1] = end
        else:
            runs.append([start, end])
    return [tuple(run) for run in runs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, type=Path, help="the layout's DEF before the ECO")
    parser.add_argument("--moves", required=True, type=Path, help="pins moved: instance, pin, old net, new net")
    parser.add_argument("--pins", required=True, type=Path, help="pin shapes: instance, pin, layer, box")
    parser.add_argument("--layers", default="Metal1,Metal2,Metal3", help="layers a branch may use and land on")
    parser.add_argument("--margin", type=int, default=500, help="target kept clear of the segment's ends (dbu)")
    parser.add_argument("--plan", required=True, type=Path)
    parser.add_argument("--kept", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()
    branch_layers = args.layers.split(",")

    try:
        _, nets, _, _, _ = split_def(args.start.read_text())
        plain = {name.replace("\\", ""): name for name in nets}
        moves = []
        for line in args.moves.read_text().splitlines():
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{args.moves}: unparsed line: {line}")
            moves.append(words)
        shapes = defaultdict(list)
        for line in args.pins.read_text().splitlines():
            words = line.split()
            if len(words) != 7:
                raise ValueError(f"{args.pins}: unparsed line: {line}")
            shapes[(words[0], words[1])].append((words[2], *map(int, words[3:])))
        changed = sorted({net for move in moves for net in move[2:] if net != "-"})

        plan, kept_lines, report = [], [], []
        for net in changed:
            leaving = {(inst, pin): shapes[(inst, pin)] for inst, pin, old, _ in moves if old == net}
            joining = {(inst, pin): shapes[(inst, pin)] for inst, pin, _, new in moves if new == net}
            for pin, pin_shapes in {**leaving, **joining}.items():
                if not pin_shapes:
                    raise ValueError(f"{net}: no shape for pin {' '.join(pin)}")
            entry = nets.get(plain.get(net, ""), "")
            route = Route(net, entry) if entry else None
            if route is None or not route.statements:
                report.append(f"{net}: no old route, {len(joining)} pins join, routed whole")
                continue
            old_pins = {(inst.replace("\\", ""), pin) for inst, pin in connections(entry)}
            plan.append(f"old {net}")
            remaining = {pin: shapes.get(pin, []) for pin in old_pins if pin not in leaving}
            for pin, pin_shapes in remaining.items():
                if not pin_shapes:
                    raise ValueError(f"{net}: no shape for pin {' '.join(pin)}")
            kept_edges, removed_edges, cut_end = trim(route, leaving, remaining, joining)
            texts, removed = statements_of(route, kept_edges)
            kept_lines.append(f"net {net}")
            kept_lines.extend(f"  {text}" for text in texts)
            for text in removed:
                report.append(f"{net}: removed {text}")

            target = None
            if joining:
                branch = f"{net}_eco_branch"
                plan.append(f"branch {net} {branch}")
                for inst, pin in joining:
                    plan.append(f"join {branch} {inst} {pin}")
                if cut_end is not None:
                    target = ("node", cut_end)
                else:
                    target = nearest(route, kept_edges, joining, branch_layers, args.margin)
                    if target is None:
                        raise ValueError(f"{net}: no kept segment on {args.layers} to land on")
            held_vias = {route.edges[edge][1] for edge in kept_edges if route.edges[edge][0] == "via"}
            for index, via, layer, point in route.vias:
                if index not in held_vias:
                    continue
                except_layer = ""
                if target and target[0] == "node" and target[1][1:] == point and target[1][0] in (
                        layer, METALS[METALS.index(layer) + 1]):
                    except_layer = f" -except {target[1][0]}"
                plan.append(f"hold {net} via {via} {point[0]} {point[1]}{except_layer}")
            for edge in sorted(kept_edges):
                kind, _, first, second = route.edges[edge]
                if kind != "segment" or (target and target[0] == "segment" and target[1] == edge):
                    continue
                plan.append(f"hold {net} segment {first[0]} {first[1]} {first[2]} {second[1]} {second[2]}")
            for patch in route.patches:
                if not attached(route, kept_edges, patch):
                    continue
                layer, rect = patch_rect(patch)
                if target and target[0] == "node" and target[1][0] == layer and attached(
                        route, [edge for edge in kept_edges if target[1] in route.edges[edge][2:]], patch):
                    plan.append(f"target {net}_eco_branch rect {layer} {' '.join(map(str, rect))}")
                else:
                    plan.append(f"hold {net} rect {layer} {' '.join(map(str, rect))}")
            if target:
                if target[0] == "node":
                    layer, x, y = target[1]
                    vias = [(via, bottom) for index, via, bottom, point in route.vias
                            if index in held_vias and point == (x, y)]
                    if not vias:
                        raise ValueError(f"{net}: the cut end at {x} {y} holds no via to land on")
                    for via, _ in vias:
                        plan.append(f"target {net}_eco_branch via {via} {x} {y} {layer}")
                    report.append(f"{net}: cut end {layer} {x} {y} is the target")
                else:
                    _, edge, start, end = target
                    layer = route.edges[edge][2][0]
                    plan.append(f"target {net}_eco_branch segment {layer} {start[0]} {start[1]} {end[0]} {end[1]}")
                    report.append(f"{net}: target {layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
            report.append(f"{net}: {len(route.edges)} route edges, {len(removed_edges)} removed, "
                          f"{len(leaving)} pins leave, {len(joining)} join")
    except (OSError, ValueError, StopIteration) as error:
        print(f"eco_trim: FAIL, {error}")
        return 1

    args.plan.write_text("\n".join(plan) + "\n")
    args.kept.write_text("\n".join(kept_lines) + "\n")
    args.report.write_text("\n".join(report) + "\n")
    print(f"eco_trim: {len(changed)} nets, {sum(1 for line in plan if line.startswith('branch'))} branches")
    return 0


def nearest(route, kept_edges, joining, layers, margin):
    """The kept segment piece on the branch layers nearest the joining pins, shortened at its ends."""
    centres = []
    for pin_shapes in joining.values():
        xs = [value for shape in pin_shapes for value in (shape[1], shape[3])]
        ys = [value for shape in pin_shapes for value in (shape[2], shape[4])]
        centres.append(((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2))
    best = None
    for edge in sorted(kept_edges):
        kind, _, first, second = route.edges[edge]
        if kind != "segment" or first[0] not in layers:
            continue
        (x1, y1), (x2, y2) = sorted((first[1:], second[1:]))
        length = (x2 - x1) + (y2 - y1)
        if length < 2 * margin + 400:
            continue
        horizontal = y1 == y2
        start = (x1 + margin, y1) if horizontal else (x1, y1 + margin)
        end = (x2 - margin, y2) if horizontal else (x2, y2 - margin)
        cost = 0
        for x, y in centres:
            px = min(max(x, start[0]), end[0])
            py = min(max(y, start[1]), end[1])
            cost += abs(px - x) + abs(py - y)
        if best is None or cost < best[0]:
            best = (cost, edge, start, end)
    return None if best is None else ("segment", best[1], best[2], best[3])


if __name__ == "__main__":
    sys.exit(main())
