import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "power_breakdown.py"

LIBERTY = """library (mini) {
  cell (sg13g2_buf_4) {
    pin (A) { direction : input; capacitance : 0.004; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; capacitance : 0.003; }
    pin (B) { direction : input; capacitance : 0.003; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
  cell (sg13g2_slgcp_1) {
    pin (GATE) { direction : input; capacitance : 0.002; }
    pin (SCE) { direction : input; capacitance : 0.002; }
    pin (CLK) { direction : input; capacitance : 0.002; }
    pin (GCLK) { direction : output; }
  }
  cell (sg13g2_sdfrbpq_1) {
    pin (CLK) {
      direction : input;
      capacitance : 0.003;
      internal_power () {
        when : "D";
        rise_power (scalar) { values ("0.010"); }
        fall_power (scalar) { values ("0.010"); }
      }
      internal_power () {
        when : "!D";
        rise_power (scalar) { values ("0.006"); }
        fall_power (scalar) { values ("0.006"); }
      }
    }
    pin (D) { direction : input; capacitance : 0.002; }
    pin (SCD) { direction : input; capacitance : 0.002; }
    pin (SCE) { direction : input; capacitance : 0.002; }
    pin (RESET_B) { direction : input; capacitance : 0.002; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (RM_IHPSG13_2P_256x32_c2_bm_bist) {
    pin (A_CLK) {
      direction : input;
      capacitance : 0.0038;
      internal_power () {
        when : "A_MEN & !A_WEN & A_REN"
        rise_power ("scalar") { values (26.0); }
        fall_power ("scalar") { values (0); }
      }
    }
    pin (B_CLK) { direction : input; capacitance : 0.0038; }
    pin (A_MEN) { direction : input; }
    pin (A_REN) { direction : input; }
    pin (A_WEN) { direction : input; }
  }
}
"""

NETLIST = """module ppmrx (clk, reg_clk, din, dout);
 input clk;
 input reg_clk;
 input din;
 output dout;
 sg13g2_buf_4 clkbuf_0_clk (.A(clk), .X(clknet_0_clk));
 sg13g2_slgcp_1 \\u_lane[0].u_gate.u_cell  (.GATE(en), .SCE(zero), .CLK(clknet_0_clk), .GCLK(lane_clk));
 sg13g2_sdfrbpq_1 \\u_lane[0].u_logic.u_eval.word_v1[0]$_DFF_PN0_  (.Q(q0), .CLK(lane_clk), .RESET_B(one), .SCD(zero), .D(d0), .SCE(zero));
 sg13g2_sdfrbpq_1 \\u_regs.ctrl[0]$_DFFE_PN0P_  (.Q(q1), .CLK(reg_clk), .RESET_B(one), .SCD(zero), .D(d1), .SCE(zero));
 sg13g2_nand2_1 \\u_lane[0].u_logic.u_eval._1_  (.A(q0), .B(q1), .Y(d0));
 sg13g2_buf_4 rebuffer7 (.A(din), .X(d1));
 sg13g2_buf_4 output3 (.A(q0), .X(dout));
 RM_IHPSG13_2P_256x32_c2_bm_bist \\u_lane[0].u_hist.u_macro  (.A_CLK(lane_clk), .B_CLK(lane_clk), .A_MEN(en), .A_REN(en), .A_WEN(zero));
endmodule
"""

POWER = {
    "clkbuf_0_clk": ("sg13g2_buf_4", 2e-4, 1e-4, 1e-9),
    "u_lane[0].u_gate.u_cell": ("sg13g2_slgcp_1", 1e-5, 1e-5, 1e-9),
    "u_lane[0].u_logic.u_eval.word_v1[0]$_DFF_PN0_": ("sg13g2_sdfrbpq_1", 4e-5, 1e-5, 1e-9),
    "u_regs.ctrl[0]$_DFFE_PN0P_": ("sg13g2_sdfrbpq_1", 3e-5, 0.0, 1e-9),
    "u_lane[0].u_logic.u_eval._1_": ("sg13g2_nand2_1", 1e-5, 2e-5, 1e-9),
    "rebuffer7": ("sg13g2_buf_4", 1e-6, 1e-6, 1e-9),
    "output3": ("sg13g2_buf_4", 1e-6, 1e-6, 1e-9),
    "u_lane[0].u_hist.u_macro": ("RM_IHPSG13_2P_256x32_c2_bm_bist", 3.9e-3, 1e-5, 1e-7),
}

ACTIVITY = {
    "u_lane[0].u_logic.u_eval.word_v1[0]$_DFF_PN0_.CLK": (3e8, 0.5),
    "u_lane[0].u_logic.u_eval.word_v1[0]$_DFF_PN0_.Q": (3e7, 0.5),
    "u_lane[0].u_logic.u_eval.word_v1[0]$_DFF_PN0_.D": (3e7, 0.5),
    "u_regs.ctrl[0]$_DFFE_PN0P_.CLK": (4e7, 0.5),
    "u_regs.ctrl[0]$_DFFE_PN0P_.Q": (0.0, 0.0),
    "u_regs.ctrl[0]$_DFFE_PN0P_.D": (0.0, 0.0),
    "u_lane[0].u_gate.u_cell.GCLK": (3e8, 0.5),
    "u_lane[0].u_hist.u_macro.A_MEN": (5e5, 0.996),
    "u_lane[0].u_hist.u_macro.A_REN": (5e5, 0.996),
    "u_lane[0].u_hist.u_macro.A_WEN": (0.0, 0.0),
    "u_lane[0].u_hist.u_macro.A_CLK": (3e8, 0.5),
}

SPEF = """*SPEF "IEEE 1481-1998"
*DIVIDER /
*NAME_MAP
*1 clk
*2 clknet_0_clk
*3 lane_clk
*4 reg_clk
*PORTS
*D_NET *1 0.002
*D_NET *2 0.010
*D_NET *3 0.020
*D_NET *4 0.001
"""


def vcd():
    lines = ["$timescale 1ps $end", "$scope module ppm_activity_top $end", "$scope module bench $end",
             "$scope module dut $end", "$scope module u_lane[0] $end", "$scope module u_hist $end",
             "$var wire 1 ! clk $end", "$var wire 1 \" read_enable $end",
             "$var wire 8 # read_addr [7:0] $end", "$var wire 32 $ read_data [31:0] $end",
             "$var wire 1 % write_enable $end", "$var wire 8 & write_addr [7:0] $end",
             "$var wire 32 ' write_data [31:0] $end", "$upscope $end",
             "$scope module u_logic $end", "$scope module u_eval $end",
             "$var wire 1 ( clk $end", "$var reg 1 ) running $end",
             "$var reg 32 * word_v1 [31:0] $end",
             "$upscope $end", "$upscope $end", "$upscope $end", "$upscope $end", "$upscope $end",
             "$upscope $end", "$enddefinitions $end", "#0", "0!", "0(", "1\"", "b101 #", "b0 $",
             "0%", "b0 &", "b0 '", "0)", "b0 *"]
    time = 0
    # edge 1 reads 7 from word 5, edge 2 writes 7 back, edge 3 writes 9
    steps = [({"$": "b111", "*": "b1"}, {"%": "1", "&": "b101", "'": "b111", "\"": "0"}),
             ({"*": "b11"}, {"'": "b1001"}),
             ({"*": "b111"}, {"%": "0"})]
    for after_edge, before_next in steps:
        time += 3333
        lines += [f"#{time}", "1!", "1("]
        lines += [f"{value} {code}" if value.startswith("b") else f"{value}{code}"
                  for code, value in after_edge.items()]
        time += 3333
        lines += [f"#{time}", "0!", "0("]
        lines += [f"{value} {code}" if value.startswith("b") else f"{value}{code}"
                  for code, value in before_next.items()]
    return "\n".join(lines) + "\n"


def build(tmp_path, power=POWER, activity=ACTIVITY, report_figures=None):
    signoff = tmp_path / "signoff"
    for folder in ("power", "layout", "activity", "parasitics"):
        (signoff / folder).mkdir(parents=True, exist_ok=True)
    (tmp_path / "mini.lib").write_text(LIBERTY)
    (signoff / "power" / "power.tcl").write_text(f'set ::so::libs [list "{tmp_path / "mini.lib"}"]\n')
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    total = 0.0
    for name, (cell, internal, switching, leakage) in power.items():
        rows.append(f"{name}\t{cell}\t{internal}\t{switching}\t{leakage}\t{internal + switching + leakage}")
        total += internal + switching + leakage
    (signoff / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    figures = {"power_mw": sum(v[1] + v[2] + v[3] for v in POWER.values()) * 1e3,
               "internal_power_mw": 0.0, "switching_power_mw": 0.0, "leakage_power_mw": 0.0,
               "clock_power_mw": 0.0, "sequential_power_mw": 0.0, "combinational_power_mw": 0.0,
               "macro_power_mw": 0.0, "workload_ns": 13652.0}
    if report_figures is not None:
        figures = report_figures
    (signoff / "report.json").write_text(json.dumps({"figures": figures}))
    (signoff / "layout" / "final.v").write_text(NETLIST)
    lines = [f'set "::so::activity({name.replace("[", chr(92) + "[").replace("]", chr(92) + "]")})" '
             f'{{{density} {duty}}}' for name, (density, duty) in activity.items()]
    (signoff / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")
    (signoff / "parasitics" / "typ_1p20V_25C.spef").write_text(SPEF)
    session = tmp_path / "session"
    session.mkdir(exist_ok=True)
    flops = [name for name, values in POWER.items() if values[0] == "sg13g2_sdfrbpq_1"]
    header = "instance\tinternal_w\tswitching_w\tleakage_w"
    (session / "flops_recorded.tsv").write_text(
        "\n".join([header] + [f"{name}\t{POWER[name][1]}\t{POWER[name][2]}\t{POWER[name][3]}"
                              for name in flops]) + "\n")
    clock = {flops[0]: 2.4e-6, flops[1]: 2.4e-7}
    (session / "flops_clock_only.tsv").write_text(
        "\n".join([header] + [f"{name}\t{clock[name]}\t0.0\t{POWER[name][3]}" for name in flops])
        + "\n")
    (session / "flop_clock_slew.tsv").write_text(
        "\n".join(["instance\tslew_rise_ns\tslew_fall_ns"] + [f"{name}\t0.05\t0.04" for name in flops])
        + "\n")
    macro = "u_lane[0].u_hist.u_macro"
    (session / "sram_trials.tsv").write_text(
        "trial\tinstance\tinternal_w\tswitching_w\tleakage_w\n"
        f"recorded\t{macro}\t3.9e-3\t1e-5\t1e-7\nduty_half\t{macro}\t1.9e-3\t1e-5\t1e-7\n")
    (tmp_path / "window.vcd").write_text(vcd())
    return signoff, session


def run(tmp_path, signoff, session):
    out = tmp_path / "out"
    result = subprocess.run([sys.executable, str(SCRIPT), str(signoff), "--out", str(out), "--dump",
                             str(tmp_path / "window.vcd"), "--session", str(session)],
                            capture_output=True, text=True)
    return result, out


def test_tables_add_up(tmp_path):
    signoff, session = build(tmp_path)
    result, out = run(tmp_path, signoff, session)
    assert result.returncode == 0, result.stdout + result.stderr
    summary = json.loads((out / "summary.json").read_text())
    assert abs(summary["unit_total_mw"] - summary["power_mw"]) < 0.01 * summary["power_mw"]
    assert summary["clock_tree_cells"] == 2
    assert summary["clock_gates"] == 1
    units = (out / "units.csv").read_text()
    assert "top-level port buffers" in units
    assert "register file" in units
    assert "power-breakdown: PASS" in result.stdout


def test_same_word_write_is_counted(tmp_path):
    signoff, session = build(tmp_path)
    result, out = run(tmp_path, signoff, session)
    assert result.returncode == 0, result.stdout
    row = (out / "lane_redundancy.csv").read_text().splitlines()[1].split(",")
    writes, known, same, reads, serving = int(row[2]), int(row[3]), int(row[4]), int(row[5]), int(row[6])
    assert (writes, known, same, reads, serving) == (2, 2, 1, 1, 1)


def test_clock_pin_from_liberty(tmp_path):
    signoff, session = build(tmp_path)
    result, out = run(tmp_path, signoff, session)
    assert result.returncode == 0, result.stdout
    row = (out / "clock_pin_check.csv").read_text().splitlines()[1].split(",")
    assert abs(float(row[4]) - 2.4) < 1e-3


def test_truncated_table_fails(tmp_path):
    signoff, session = build(tmp_path)
    table = signoff / "power" / "instances.tsv"
    table.write_text("\n".join(table.read_text().splitlines()[:-1]) + "\n")
    result, _ = run(tmp_path, signoff, session)
    assert result.returncode == 1
    assert "power-breakdown: FAIL" in result.stdout
    assert "more than 1% apart" in result.stdout


def test_cut_line_fails(tmp_path):
    signoff, session = build(tmp_path)
    table = signoff / "power" / "instances.tsv"
    table.write_text(table.read_text()[:-20])
    result, _ = run(tmp_path, signoff, session)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_unparsed_activity_fails(tmp_path):
    signoff, session = build(tmp_path)
    activity = signoff / "activity" / "activity.tcl"
    activity.write_text(activity.read_text() + 'set "::so::activity(x)" {fast 0.5}\n')
    result, _ = run(tmp_path, signoff, session)
    assert result.returncode == 1
    assert "activity.tcl" in result.stdout


def test_missing_figure_fails(tmp_path):
    signoff, session = build(tmp_path, report_figures={"power_mw": 1.0})
    result, _ = run(tmp_path, signoff, session)
    assert result.returncode == 1
    assert "figures" in result.stdout


def test_missing_session_file_fails(tmp_path):
    signoff, session = build(tmp_path)
    (session / "flops_clock_only.tsv").unlink()
    result, _ = run(tmp_path, signoff, session)
    assert result.returncode == 1
    assert "flops_clock_only.tsv" in result.stdout
