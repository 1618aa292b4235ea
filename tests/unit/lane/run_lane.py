#!/usr/bin/env python3
"""Random and directed cases for one lane, checked against lane_ref."""

import argparse
import os
import random
import subprocess
import sys

import lane_ref

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")


def build(build_dir, fold=None, name="lane_obj"):
    sources = [os.path.join(HERE, "lane_tb.sv"), fold or os.path.join(ROOT, "rtl", "ppm_lane_fold.sv")]
    for name_rtl in ("ppm_lane.sv", "ppm_lane_eval.sv", "ppm_lane_header.sv", "ppm_sram_2p.sv", "ppm_clock_gate.sv"):
        sources.append(os.path.join(ROOT, "rtl", name_rtl))
    sources.append(os.path.join(SRAM, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"))
    sources.append(os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    sources.append(os.path.join(CELLS, "sg13g2_stdcell.v"))
    sources.append(os.path.join(CELLS, "sg13g2_udp.v"))
    command = ["verilator", "--binary", "--timing", "--assert", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", "4", "--top-module", "lane_tb", "-Mdir", os.path.join(build_dir, name)]
    subprocess.run(command + sources, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return os.path.join(build_dir, name, "Vlane_tb")


def negative_checks(build_dir, binary, rng):
    """Both lane assertions must fire on a bad input."""
    failures = 0
    case = dict(length=512, dwell_len=512, dwells=[(0, 0, False), (544, 0, False)], cycles=1200,
                signal=(0, 0), noise=0.1, level=0, kind="plain")
    errors, *_ = run_case(binary, build_dir, rng, case)
    if not any("Assertion" in e for e in errors):
        failures += 1
        print("FAIL dwell start off the grid was not flagged")
    else:
        print("pass dwell start off the grid is flagged")
    # A fold that writes to the word it is reading must trip the port check.
    text = open(os.path.join(ROOT, "rtl", "ppm_lane_fold.sv")).read()
    broken = text.replace("assign hist_write_addr   = write_addr;", "assign hist_write_addr   = read_addr;")
    assert broken != text
    path = os.path.join(build_dir, "ppm_lane_fold_broken.sv")
    with open(path, "w") as f:
        f.write(broken)
    mutant = build(build_dir, path, "lane_obj_broken")
    case = dict(length=512, dwell_len=512, dwells=[(0, 0, False), (512, 0, False)], cycles=1200,
                signal=(0, 0), noise=0.1, level=0, kind="plain")
    errors, *_ = run_case(mutant, build_dir, rng, case)
    if not any("Assertion" in e for e in errors):
        failures += 1
        print("FAIL port conflict was not flagged")
    else:
        print("pass port conflict is flagged")
    return failures


def random_table(rng):
    return [[rng.randrange(16 << order) for _ in range(16)] for order in range(4)]


def table_hex(table):
    value = 0
    for order in range(4):
        for s in range(16):
            value |= table[order][s] << ((order * 16 + s) * 7)
    return "%0112x" % value


def make_bins(rng, cycles, signal, noise, level, table):
    """Noise plus a PPM signal of hypothesis signal[0] at bin offset signal[1]."""
    bins = [[1 if rng.random() < noise else 0 for _ in range(16)] for _ in range(cycles)]
    if level > 0:
        hyp, offset = signal
        m, w, n, period, words = lane_ref.geometry(hyp)
        header = table[hyp >> 2]
        symbol = 0
        start = offset
        while start < 16 * cycles:
            if symbol % 32 < 16:
                value = header[symbol % 16]
            else:
                value = rng.randrange(m)
            for b in range(start + value * w, start + (value + 1) * w):
                if b < 16 * cycles:
                    row = bins[b // 16]
                    row[b % 16] = min(7, row[b % 16] + rng.randrange(level + 1))
            symbol += 1
            start += n * w
    return bins


def make_case(rng, index):
    length = rng.choice([512, 576, 640, 1024, 1088])
    dwell_len = length | rng.randrange(64)
    lane_hyp = index % 16
    signal_hyp = lane_hyp if rng.random() < 0.7 else rng.randrange(16)
    m, w, n, period, words = lane_ref.geometry(signal_hyp)
    signal = (signal_hyp, rng.randrange(n * w))
    kind = rng.choice(["plain", "plain", "saturate", "abandon", "late", "swap"])
    noise = rng.choice([0.0, 0.02, 0.1, 0.3])
    level = rng.choice([0, 2, 4, 7])
    if kind == "saturate":
        noise, level = 0.9, 7
    dwells = []
    start = 64 * rng.randrange(4)
    hyp = lane_hyp
    for k in range(6):
        dwells.append((start, hyp, False))
        step = length
        if kind == "abandon" and rng.random() < 0.4:
            step = 64 * rng.randrange(1, length // 64)
        if kind == "late" and rng.random() < 0.4:
            step = length + 64 * rng.randrange(1, 4)
        if kind == "swap":
            hyp = (hyp & 0xC) | rng.randrange(4) if rng.random() < 0.5 else rng.randrange(16)
        start += step
    dwells.append((start, hyp, False))
    cycles = start + 200
    return dict(length=length, dwell_len=dwell_len, dwells=dwells, cycles=cycles, signal=signal,
                noise=noise, level=level, kind=kind)


def long_case(rng, hyp):
    """Long dwells, so that wide slots still give 16 symbols for the header."""
    length = 8192 if hyp == 15 else 4096
    m, w, n, period, words = lane_ref.geometry(hyp)
    dwells = [(64 + k * length, hyp, False) for k in range(5)]
    return dict(length=length, dwell_len=length, dwells=dwells, cycles=dwells[-1][0] + 200,
                signal=(hyp, rng.randrange(n * w)), noise=0.02, level=4, kind="long")


def edge_case(rng, hyp):
    """Photons only in the last word of the period, so the stop falls on a period edge."""
    m, w, n, period, words = lane_ref.geometry(hyp)
    start = 64 * rng.randrange(5)
    first = ((16 * start) % (n * w)) // w // 4
    last = (first - 1) % words
    dwells = [(start + k * 1024, hyp, False) for k in range(3)]
    return dict(length=1024, dwell_len=1024, dwells=dwells, cycles=dwells[-1][0] + 200, signal=(hyp, 0),
                noise=0.0, level=0, kind="edge", word=last)


def run_case(binary, work, rng, case):
    table = random_table(rng)
    bins = make_bins(rng, case["cycles"], case["signal"], case["noise"], case["level"], table)
    if case["kind"] == "edge":
        m, w, n, period, words = lane_ref.geometry(case["signal"][0])
        for cycle in range(case["cycles"]):
            for b in range(16):
                if ((16 * cycle + b) % (n * w)) // w // 4 == case["word"]:
                    bins[cycle][b] = 7
    starts = {s: h for s, h, stopped in case["dwells"]}
    stim = os.path.join(work, "stim.hex")
    hdr = os.path.join(work, "hdr.hex")
    with open(stim, "w") as f:
        for cycle in range(case["cycles"]):
            word = 0
            for b in range(16):
                word |= bins[cycle][b] << (3 * b)
            if cycle in starts:
                word |= (starts[cycle] << 48) | (1 << 52)
            word |= 1 << 53
            f.write("%016x\n" % word)
    with open(hdr, "w") as f:
        f.write(table_hex(table) + "\n")
    run = subprocess.run([binary, "+stim=" + stim, "+hdr=" + hdr, "+cycles=%d" % case["cycles"],
                          "+dwell=%x" % case["dwell_len"]], capture_output=True, text=True)
    got = []
    ended = False
    for line in run.stdout.splitlines():
        if line.startswith("RESULT"):
            got.append(lane_ref.unpack(int(line.split()[2], 16)))
        if line.startswith("END"):
            ended = True
    expected = lane_ref.lane_results(bins, case["dwells"], case["dwell_len"], table)
    errors = []
    if run.returncode != 0 or not ended or "Assertion" in run.stdout + run.stderr:
        errors.append("simulation failed: %s" % (run.stdout + run.stderr)[-600:])
    if len(got) != len(expected):
        errors.append("%d results, expected %d" % (len(got), len(expected)))
    for k, (g, e) in enumerate(zip(got, expected)):
        for key in e:
            if key != "start" and g[key] != e[key]:
                errors.append("result %d %s: got %d, expected %d" % (k, key, g[key], e[key]))
        if g["valid"] != 1:
            errors.append("result %d not valid" % k)
    scores = sum(1 for e in expected if e["header"] > 0)
    return errors, len(expected), scores, sum(1 for e in expected if e["periods"] < case["length"] // lane_ref.geometry(e["hyp"])[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=32)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "rtl_acq"))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    binary = build(args.build)
    rng = random.Random(args.seed)
    failures = 0
    total = scored = saturated = 0
    directed = [long_case(rng, hyp) for hyp in (3, 7, 11, 15)] + [edge_case(rng, hyp) for hyp in (0, 4, 8, 12, 1)]
    for index in range(args.cases + len(directed)):
        case = make_case(rng, index) if index < args.cases else directed[index - args.cases]
        errors, count, scores, stops = run_case(binary, args.build, rng, case)
        total += count
        scored += scores
        saturated += stops
        label = "case %d hyp %d %s D=%d" % (index, case["dwells"][0][1], case["kind"], case["length"])
        if errors:
            failures += 1
            print("FAIL %s" % label)
            for line in errors[:8]:
                print("  " + line)
        else:
            print("pass %s: %d results" % (label, count))
    print("results %d, with header score %d, saturated %d" % (total, scored, saturated))
    failures += negative_checks(args.build, binary, rng)
    print("LANE %s (%d failed)" % ("FAIL" if failures else "PASS", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
