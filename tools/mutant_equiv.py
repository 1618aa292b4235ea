#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

CELL_LIBRARY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBRARIES = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
]
SRAM_MODEL = "sram_2p_model.sv"
TWO_PORT_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
RESULTS = {0: "proved", 1: "not equivalent", 2: "no answer"}
LISTED = ["proved", "not equivalent", "no answer"]

# UNITS
# The whole top keeps its SRAMs as boxes, compared at their pins, and holds the scan test off.
# Units that hold the SRAM model start from power-ups that are alike in paired bits, because the
# elastic buffer's output register shows the SRAM's read register before any read. The others are
# proved from any two power-ups. A register without a partner must never show in either case.
UNIT_DEFAULT = {"clocks": ["clk"], "resets": ["rst_n"], "constants": [], "sram_model": True,
                "unset": "unseen"}
UNITS = {
    "ppm_ebuf": {"unset": "coupled"},
    "ppm_lane_slice": {"unset": "coupled", "constants": ["test_mode"]},
    "ppmrx": {"clocks": ["clk", "reg_clk"], "resets": ["rst_n", "fb_rst_n", "reg_rst_n"],
              "constants": ["scan_en", "test_mode"], "sram_model": False, "unset": "coupled"},
}


def read_table(readme):
    """Rows of the first table: number, unit and the result that it lists."""
    with open(readme) as channel:
        text = channel.read()
    if ".. list-table::" not in text:
        sys.exit(f"mutant-equiv: no table in {readme}")
    rows = []
    for block in re.split(r"\n\s*\* - ", text.split(".. list-table::")[1])[1:]:
        cells = [cell.strip() for cell in re.split(r"\n\s+- ", block.strip())]
        if not cells[0].isdigit():
            continue
        if len(cells) < 5:
            sys.exit(f"mutant-equiv: row {cells[0]} of {readme} has {len(cells)} cells, 5 needed")
        unit = re.findall(r"``([A-Za-z_0-9]+)``", cells[3])
        if len(unit) != 1:
            sys.exit(f"mutant-equiv: row {cells[0]} names no single unit: {cells[3]!r}")
        listed = next((word for word in LISTED if cells[4].lower().startswith(word)), None)
        if not listed:
            sys.exit(f"mutant-equiv: row {cells[0]} lists no known result: {cells[4]!r}")
        rows.append({"number": int(cells[0]), "unit": unit[0], "listed": listed})
    if not rows:
        sys.exit(f"mutant-equiv: no mutant rows in {readme}")
    return rows


def libraries(sram_model):
    cells = os.path.join(os.environ["FLOW_HOME"], CELL_LIBRARY)
    srams = [os.path.join(os.environ["PDK_ROOT"], path) for path in SRAM_LIBRARIES]
    if sram_model:
        srams = [path for path in srams if TWO_PORT_MACRO not in path]
    return [cells] + srams


def run(command, log, cwd=None):
    with open(log, "w") as channel:
        return subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, cwd=cwd).returncode


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def yaml_map(names, value):
    return "{" + ", ".join(f"{name}: {value}" for name in names) + "}"


def prove(number, unit, patch, args, rtl_files, extra_files):
    settings = dict(UNIT_DEFAULT, **UNITS.get(unit, {}))
    settings["constants"] = sorted(set(settings["constants"]) | set(args.hold))
    if not settings["sram_model"]:
        extra_files = [path for path in extra_files if os.path.basename(path) != SRAM_MODEL]
    files = rtl_files + extra_files
    work = os.path.join(args.work, f"m{number}")
    inputs = os.path.join(work, "inputs")
    copy = os.path.join(work, "copy")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # MUTATED COPY
    for path in files:
        os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(copy, path))
    if run(["patch", "-p1", "--batch", "--forward", "-d", copy, "-i", os.path.abspath(patch)],
           os.path.join(work, "patch.log")):
        return "error", f"{patch} does not apply, see {work}/patch.log"
    libs = libraries(settings["sram_model"])

    # SYNTHESIS OF THE MUTATED UNIT
    # Registers keep their RTL names, so that the two designs pair by name. Power-up values stay
    # unknown, so that a register without a reset is neither dropped nor given a value. The SRAM
    # model's array of 8,192 bits is built from registers.
    netlist = os.path.join(inputs, "net.v")
    command = [args.synth, "--top", unit, "--same-polarity", "--keep-power-up", "--registers", "keep",
               "--mem-max-bits", "8192", "--threads", str(args.threads), "-o", netlist]
    for lib in libs:
        command += ["--lib", lib]
    if run(command + [os.path.join(copy, path) for path in files], os.path.join(work, "synth.log")):
        return "error", f"synthesis failed, see {work}/synth.log"

    # REFERENCE OF THE RELEASED UNIT
    reference = os.path.join(inputs, "ref.v")
    command = [args.synth, "ref", "--top", unit, "-o", reference, "--findings",
               os.path.join(inputs, "ref.findings"), "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    if run(command + [os.path.abspath(path) for path in files], os.path.join(work, "ref.log")):
        return "error", f"the reference could not be written, see {work}/ref.log"

    # JOB
    # Several clocks need the control rule off, which leaves glitches and crossings unchecked.
    boxes = reference + ".boxes"
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as channel:
        channel.write("input_paths:\n")
        channel.write(f"  - {yaml_list([reference, boxes])}\n")
        channel.write(f"  - {yaml_list([netlist, boxes])}\n")
        channel.write(f"verilog_design1_top: '{unit}'\n")
        channel.write(f"verilog_design2_top: '{unit}'\n")
        channel.write(f"liberty_files: {yaml_list(libs)}\n")
        channel.write("mode: reset\n")
        channel.write(f"reset: {yaml_map(settings['resets'], 0)}\n")
        channel.write(f"reset_cycles: {args.reset_cycles}\n")
        channel.write(f"unset_registers: {settings['unset']}\n")
        channel.write("coarse_cells: true\n")
        channel.write(f"clock: {yaml_list(settings['clocks'])}\n")
        if len(settings["clocks"]) > 1:
            channel.write("control_rule: off\n")
        if settings["constants"]:
            channel.write(f"constants: {yaml_map(settings['constants'], 0)}\n")
        channel.write(f"threads: {args.threads}\n")
        channel.write(f"budget_wall_s: {args.wall}\n")
        channel.write(f"report_json: '{os.path.join(work, 'report.json')}'\n")
        channel.write(f"log_file: '{os.path.join(work, 'eqcheck.log')}'\n")
        channel.write(f"trace_vcd: '{os.path.join(work, 'difference.vcd')}'\n")

    # CHECK
    # Exit 0 is the only proof. Exit 2 (no answer, also a spent budget) and 3 to 5 never pass.
    result = subprocess.run([args.checker, "--config", job], cwd=work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "check.log"), "w") as channel:
        channel.write(result.stdout)
    verdicts = [line.split("] ")[-1] for line in result.stdout.splitlines() if "Verdict:" in line]
    verdict = verdicts[-1] if verdicts else "no verdict line"
    if result.returncode in RESULTS and verdicts:
        return RESULTS[result.returncode], verdict
    return "error", f"{args.checker} exit {result.returncode}: {verdict}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", default="tests/mutants")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True, help="real path, no symbolic link on it")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=300, help="seconds for each proof")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--only", type=int, nargs="*", help="mutant numbers of the table")
    parser.add_argument("--proved", action="store_true", help="only the rows listed as proved")
    parser.add_argument("--patch", help="a patch outside the table, run as mutant 0, which must prove")
    parser.add_argument("--unit", help="the unit for --patch, or in place of the table's")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at 0 besides the unit's own, such as test_mode")
    args = parser.parse_args()

    # The checker refuses a path through a symbolic link and inputs in its own working folder.
    args.work = os.path.realpath(args.work)
    os.makedirs(args.work, exist_ok=True)
    with open(args.design) as channel:
        rtl_files = json.load(channel)["files"]
    extra_files = sorted(os.path.join(args.mutants, name) for name in os.listdir(args.mutants)
                         if name.endswith(".sv"))

    if args.patch:
        if not args.unit:
            sys.exit("mutant-equiv: --patch needs --unit")
        rows = [{"number": 0, "unit": args.unit, "listed": "proved", "patch": args.patch}]
    else:
        rows = read_table(os.path.join(args.mutants, "README.rst"))
        if args.only:
            rows = [row for row in rows if row["number"] in args.only]
            if not rows:
                sys.exit("mutant-equiv: --only names no mutant of the table")
        elif args.proved:
            for row in rows:
                if row["listed"] != "proved":
                    print(f"mutant {row['number']}: not run, listed as {row['listed']} ({row['unit']})")
            rows = [row for row in rows if row["listed"] == "proved"]

    failed = 0
    for row in rows:
        unit = args.unit or row["unit"]
        start = time.time()
        patch = row.get("patch") or os.path.join(args.mutants, f"m{row['number']}.patch")
        try:
            result, detail = prove(row["number"], unit, patch, args, rtl_files, extra_files)
        except OSError as error:
            result, detail = "error", f"could not run: {error}"
        seconds = time.time() - start
        print(f"mutant {row['number']}: {result} ({unit}, {seconds:.0f} s)", flush=True)
        print(f"    {detail}", flush=True)
        if result == "error" or (row["listed"] == "proved" and result != "proved"):
            failed += 1
    print(f"mutant-equiv: {len(rows)} run, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
