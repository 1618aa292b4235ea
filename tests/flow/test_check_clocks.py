"""The clock check passes a good tree and fails on skew, late SRAM clocks and broken reports."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CLOCKS = """clock    corner    sinks     min_ns    mean_ns     max_ns  spread_ns
clk      slow      27489      1.930      1.979      {high}      0.104
clk      fast      27489      0.918      0.987      1.070      0.152
reg_clk  slow         85      1.134      1.143      1.149      0.015
reg_clk  fast         85      0.592      0.603      0.610      0.018
"""
SRAMS = """slow corner: lane registers' mean clock arrival 1.981 ns
sram                         pin    tap_net                  arrival_ns  offset_ns  slew_ns
u_lane[0].u_hist.u_macro     A_CLK  sram_clock_4_1_net            1.500     {lane}    0.077
u_corr.u_tmpl1.u_macro       A_CLK  sram_clock_1_1_net            1.942     -0.039    0.074
fast corner: lane registers' mean clock arrival 0.982 ns
sram                         pin    tap_net                  arrival_ns  offset_ns  slew_ns
u_lane[0].u_hist.u_macro     A_CLK  sram_clock_4_1_net            0.800     -0.182    0.050
u_corr.u_tmpl1.u_macro       A_CLK  sram_clock_1_1_net            0.950     -0.032    0.050
"""


def run(folder, high="2.033", lane="-0.481", clocks=True):
    folder.mkdir(parents=True, exist_ok=True)
    if clocks:
        (folder / "cts_clocks.txt").write_text(CLOCKS.format(high=high))
    (folder / "cts_sram_clock.txt").write_text(SRAMS.format(lane=lane))
    return subprocess.run([sys.executable, str(ROOT / "scripts/check_clocks.py"), "--reports", str(folder)],
                          capture_output=True, text=True).returncode


def test_good_tree_passes(tmp_path):
    assert run(tmp_path) == 0


def test_skew_fails(tmp_path):
    assert run(tmp_path, high="2.250") == 1


def test_late_lane_sram_fails(tmp_path):
    assert run(tmp_path, lane="-0.100") == 1


def test_missing_report_fails(tmp_path):
    assert run(tmp_path, clocks=False) == 1
