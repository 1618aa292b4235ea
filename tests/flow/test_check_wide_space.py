"""The check of the space beside wide lines (kit rule TM2.bR) fails two wide TopMetal2 lines 4 um apart
over a long run, and passes them 5 um apart, 4 um apart over a short run, and two narrow lines."""
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/check_wide_space.py"
TOPMETAL2 = (134, 0)


def write_gds(path, boxes):
    """A top cell 'top' with the TopMetal2 boxes given in um as (left, bottom, right, top)."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("top")
    layer = layout.layer(*TOPMETAL2)
    for box in boxes:
        cell.shapes(layer).insert(db.DBox(*box))
    layout.write(str(path))


def check(tmp_path, boxes):
    gds = tmp_path / "lines.gds"
    write_gds(gds, boxes)
    return subprocess.run([sys.executable, str(SCRIPT), "--gds", str(gds), "--top", "top"],
                          capture_output=True, text=True)


def test_wide_lines_too_close_over_a_long_run_fail(tmp_path):
    result = check(tmp_path, [(0, 0, 100, 20), (0, 24, 100, 44)])
    assert result.returncode == 1, result.stdout
    assert "1 markers" in result.stdout
    assert "(50.00, 22.00): 4.00 um apart over 100.00 um" in result.stdout


def test_one_wide_line_is_enough(tmp_path):
    result = check(tmp_path, [(0, 0, 100, 20), (0, 24, 100, 27)])
    assert result.returncode == 1, result.stdout


def test_wide_lines_at_the_space_pass(tmp_path):
    result = check(tmp_path, [(0, 0, 100, 19), (0, 24, 100, 43)])
    assert result.returncode == 0, result.stdout
    assert "0 markers" in result.stdout


def test_a_short_run_passes(tmp_path):
    # The tap pins' patches: 4 um apart over 20 um, beside straps 5 um apart.
    result = check(tmp_path, [(0, 0, 100, 19), (0, 24, 100, 43), (40, -0.5, 60, 19.5), (40, 23.5, 60, 43.5)])
    assert result.returncode == 0, result.stdout


def test_narrow_lines_pass(tmp_path):
    result = check(tmp_path, [(0, 0, 100, 5), (0, 8, 100, 13)])
    assert result.returncode == 0, result.stdout


def test_an_empty_layer_fails(tmp_path):
    gds = tmp_path / "empty.gds"
    layout = db.Layout()
    layout.create_cell("top")
    layout.write(str(gds))
    result = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(gds), "--top", "top"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "is empty" in result.stdout


def test_a_missing_top_cell_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(tmp_path / "none.gds"), "--top", "top"],
                            capture_output=True, text=True)
    assert result.returncode == 1
