#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

TOP = "ppmrx"
CLOCKS = ["clk", "reg_clk"]
CONSTANTS = {"scan_en": 0, "test_mode": 0}
SCAN_OUTPUTS = ["scan_out"]


def libraries():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    return [
        os.path.join(platform, "sg13g2_stdcell_slow_1p08V_125C.lib"),
        os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
        os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
    ]


def remove_outputs(text, ports):
    """Turn each named output of the top into a plain wire, as --remove-port does for the reference."""
    for port in ports:
        header = re.search(r"module\s+%s\s*\((.*?)\);" % TOP, text, re.S)
        if not header:
            sys.exit(f"equiv: no module {TOP} in the netlist")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"equiv: the netlist has no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in the netlist")
    return text


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="real path, no symbolic link on it")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    # FOLDERS
    # The checker refuses a path through a symbolic link and inputs in its own working folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    os.makedirs(inputs, exist_ok=True)
    with open(args.rtl_list) as channel:
        sources = [os.path.realpath(line.strip()) for line in channel if line.strip()]
    libs = libraries()

    # REFERENCE
    reference = os.path.join(inputs, "ref.v")
    command = [args.synth, "ref", "--top", TOP, "-o", reference,
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit("equiv: the reference could not be written, see " + log.name)

    # NETLIST COPY
    candidate = os.path.join(inputs, "net.v")
    with open(args.netlist) as channel:
        text = channel.read()
    with open(candidate, "w") as channel:
        channel.write(remove_outputs(text, SCAN_OUTPUTS))

    # JOB
    # An index of the RTL that can run past its array reads as x in the reference, where synthesis
    # is free to choose, so an x of the reference may take any value (golden_x: dont_care).
    # Two clocks need control_rule off, which leaves glitches and crossings unchecked.
    constants = ", ".join(f"{name}: {value}" for name, value in CONSTANTS.items())
    job = os.path.join(work, "job.yaml")
    boxes = reference + ".boxes"
    with open(job, "w") as channel:
        channel.write("input_paths:\n")
        channel.write(f"  - {yaml_list([reference, boxes])}\n")
        channel.write(f"  - {yaml_list([candidate, boxes])}\n")
        channel.write(f"verilog_design1_top: '{TOP}'\n")
        channel.write(f"verilog_design2_top: '{TOP}'\n")
        channel.write(f"liberty_files: {yaml_list(libs)}\n")
        channel.write("mode: replace\n")
        channel.write("golden_x: dont_care\n")
        channel.write("coarse_cells: true\n")
        channel.write(f"clock: {yaml_list(CLOCKS)}\n")
        channel.write(f"constants: {{{constants}}}\n")
        channel.write("control_rule: off\n")
        channel.write(f"threads: {args.threads}\n")
        channel.write(f"budget_wall_s: {args.wall}\n")
        channel.write(f"report_json: '{os.path.join(work, 'report.json')}'\n")
        channel.write(f"log_file: '{os.path.join(work, 'eqcheck.log')}'\n")

    # CHECK
    # Only exit 0 is a proof: 1 is a difference, 2 no answer, and 3 to 5 a refused input or a crash.
    result = subprocess.run([args.checker, "--config", job], cwd=work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    verdicts = [line for line in result.stdout.splitlines() if "Verdict:" in line]
    print("equiv: " + (verdicts[-1].split("] ")[-1] if verdicts else "no verdict line"))
    print(f"equiv: {args.checker} exit {result.returncode},"
          f" {'PASS' if result.returncode == 0 else 'FAIL'}")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
