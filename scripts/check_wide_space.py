#!/usr/bin/env python3
"""Check the kit's rule on the space beside a wide line over a long run, on one layer of a GDS.

IHP SG13G2's rule TM2.bR: the space between TopMetal2 lines, where at least one line is wider than
TM2_bR_w (5.0 um) and the parallel run is more than TM2_bR_cr (50.0 um), is at least TM2_bR (5.0 um).
The values are read from the kit's rule values at run time. The kit's KLayout deck, as installed
here, reports no marker of this rule on a layout that breaks it (R26's, in runs/), so this script
stands in for it. Run it with $PYTHON_EXE, which has the klayout module.

Every pair of facing edges closer than the space, with a run longer than the limit, of which at
least one edge bounds a part of the layer wider than the width, is a marker. Notches count too. The
check fails on any marker, and on a GDS, top cell, layer or rule value that it cannot find.
"""
import argparse
import json
import os
import sys

import klayout.db as db

RULES = {
    # rule: (layer, datatype, the kit's names for space, width and run)
    "TM2.bR": (134, 0, "TM2_bR", "TM2_bR_w", "TM2_bR_cr"),
}


def kit_values():
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks", "sg13g2_tech_default.json")
    with open(path) as handle:
        return json.load(handle)["drc_rules"], path


def markers(region, dbu, space, width, run):
    """Edge pairs that break the rule, each as (centre x, centre y, gap, run) in um."""
    half = round(width / 2 / dbu)
    wide = region.sized(-half).sized(half)
    wide_edges = wide.edges()
    pairs = region.space_check(round(space / dbu), False, db.Metrics.Projection, None, round(run / dbu) + 1, None)
    found = []
    for pair in pairs.each():
        if (db.Edges([pair.first]) & wide_edges).is_empty() and (db.Edges([pair.second]) & wide_edges).is_empty():
            continue
        box = pair.bbox()
        found.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu, pair.distance() * dbu,
                      min(pair.first.length(), pair.second.length()) * dbu))
    return sorted(found), wide.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rule", action="append", choices=sorted(RULES), help="default: every rule above")
    parser.add_argument("--report", help="write the result here too")
    args = parser.parse_args()

    lines, failed = [], False
    try:
        values, values_path = kit_values()
    except (OSError, KeyError, ValueError) as error:
        print(f"check_wide_space: FAIL, the kit's rule values cannot be read: {error}")
        return 1
    if not os.path.isfile(args.gds):
        print(f"check_wide_space: FAIL, no GDS at {args.gds}")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"check_wide_space: FAIL, {args.gds} has no cell {args.top}")
        return 1
    lines.append(f"GDS {args.gds}, top cell {args.top}; rule values from {values_path}")
    for rule in args.rule or sorted(RULES):
        layer, datatype, space_key, width_key, run_key = RULES[rule]
        if not all(key in values for key in (space_key, width_key, run_key)):
            lines.append(f"rule/{rule}: FAIL, the kit's values {space_key}, {width_key}, {run_key} are not all there")
            failed = True
            continue
        space, width, run = float(values[space_key]), float(values[width_key]), float(values[run_key])
        index = layout.find_layer(layer, datatype)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        region.merge()
        if region.is_empty():
            lines.append(f"rule/{rule}: FAIL, layer {layer}/{datatype} is empty, so nothing was checked")
            failed = True
            continue
        found, wide = markers(region, layout.dbu, space, width, run)
        lines.append(f"rule/{rule}: layer {layer}/{datatype}, {region.count()} polygons, {wide} parts wider than "
                     f"{width} um; space {space} um over a run of more than {run} um: {len(found)} markers")
        for x, y, gap, length in found:
            lines.append(f"  ({x:.2f}, {y:.2f}): {gap:.2f} um apart over {length:.2f} um")
        failed = failed or bool(found)
    lines.append(f"check_wide_space: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
