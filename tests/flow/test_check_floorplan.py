"""The floorplan check fails on a narrowed core and on a turned macro, in checks that the placed layout passes.

It needs the placed layout of 'make place' (PLACED_DEF and SCAN_DEF name others); a missing file fails.
"""
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / os.environ.get("FLOW_BUILD", "build/ppmrx")
PLACED = Path(os.environ.get("PLACED_DEF", BUILD / "4_place.def"))
SCAN = Path(os.environ.get("SCAN_DEF", BUILD / "2_scan.def"))
WORK = BUILD / "tests"


def run_check(placed, scan=SCAN):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(placed), "--floorplan", str(scan),
         "--settings", str(ROOT / "flow/settings.tcl")],
        capture_output=True, text=True, cwd=ROOT)
    failed = set(re.findall(r"^FAIL (\w+):", result.stdout, re.M))
    return result.returncode, failed, result.stdout + result.stderr


def narrowed(source, target, share):
    """Cut the die and every row at the given share of the die's width."""
    with open(source) as given:
        text = given.read()
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    limit = int(die[2] * share)
    with open(target, "w") as out:
        for line in text.splitlines(keepends=True):
            words = line.split()
            if words[:1] == ["ROW"]:
                x, count, step = int(words[3]), int(words[7]), int(words[11])
                if x >= limit:
                    continue
                words[7] = str(min(count, (limit - x) // step))
                line = " ".join(words) + "\n"
            elif words[:1] == ["DIEAREA"]:
                line = f"DIEAREA ( {die[0]} {die[1]} ) ( {limit} {die[3]} ) ;\n"
            out.write(line)


def turned(source, target, instance):
    """Give one macro a quarter turn (R90 is W in DEF)."""
    pattern = re.compile(r"^(\s*-\s+" + re.escape(instance) + r"\s.*\(\s*-?\d+\s+-?\d+\s*\)\s+)N\b")
    hits = 0
    with open(source) as given, open(target, "w") as out:
        for line in given:
            changed, count = pattern.subn(r"\1W", line)
            hits += count
            out.write(changed)
    assert hits == 1, f"{instance} not found once in {source}"


def test_inputs_exist():
    assert PLACED.exists(), f"{PLACED} is missing: run make place first"
    assert SCAN.exists(), f"{SCAN} is missing: run make place first"


def baseline():
    code, failed, text = run_check(PLACED)
    assert "ALL PASSED" in text or failed, text
    return failed


def test_placed_layout_runs():
    failed = baseline()
    for name in ("core_width", "aspect", "macro_inside_core", "macro_orientation"):
        assert name not in failed, f"the placed layout already fails {name}, so the bad inputs prove nothing"


def test_narrowed_core_fails():
    WORK.mkdir(parents=True, exist_ok=True)
    placed, scan = WORK / "narrow_place.def", WORK / "narrow_scan.def"
    narrowed(PLACED, placed, 0.8)
    narrowed(SCAN, scan, 0.8)
    code, failed, text = run_check(placed, scan)
    assert code == 1, text
    assert {"core_width", "aspect", "macro_inside_core"} <= failed - baseline(), text


def test_turned_macro_fails():
    WORK.mkdir(parents=True, exist_ok=True)
    placed = WORK / "turned_place.def"
    turned(PLACED, placed, r"u_lane\[5\].u_hist.u_macro")
    code, failed, text = run_check(placed)
    assert code == 1, text
    assert "macro_orientation" in failed - baseline(), text
