#!/usr/bin/env python3
"""Search controller with 8, 12 and 16 lanes, checked against a schedule model and lane_ref."""

import argparse
import os
import random
import subprocess
import sys

import lane_ref
from run_lane import CELLS, HERE, ROOT, SRAM, make_bins, random_table, table_hex

sys.path.insert(0, os.path.join(ROOT, "model"))
import numpy as np                          # noqa: E402
import ppm_model as pm                      # noqa: E402


def build(build_dir, lanes):
    sources = [os.path.join(HERE, "search_tb.sv")]
    for name in ("ppm_search_ctrl.sv", "ppm_lane.sv", "ppm_lane_fold.sv", "ppm_lane_eval.sv", "ppm_lane_header.sv",
                 "ppm_sram_2p.sv", "ppm_clock_gate.sv"):
        sources.append(os.path.join(ROOT, "rtl", name))
    sources += [os.path.join(SRAM, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
                os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
                os.path.join(CELLS, "sg13g2_stdcell.v"), os.path.join(CELLS, "sg13g2_udp.v")]
    out = os.path.join(build_dir, "search_obj_%d" % lanes)
    command = ["verilator", "--binary", "--timing", "--assert", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", "4", "--top-module", "search_tb", "-GN_LANES=%d" % lanes, "-Mdir", out]
    subprocess.run(command + sources, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return os.path.join(out, "Vsearch_tb")


def assignment(lanes, manual, lane_hyp):
    """hyp(l, d) of a lane in dwell d of a search, None when it sits out."""
    per = lanes // 4
    dwells = 1 if manual else -(-4 // per)

    def hyp(lane, index):
        if manual:
            return lane_hyp[lane]
        width = lane % per + per * index
        return 4 * (lane // per) + width if width < 4 else None

    return dwells, hyp


def schedule(lanes, length, acq_en, manual, lane_hyp, requests, cycles):
    """Dwell entries per lane, search dwell starts, accepted and dropped requests."""
    dwells, hyp = assignment(lanes, manual, lane_hyp)
    entries = [[] for _ in range(lanes)]
    searches = []
    dropped = []
    pending = None
    busy_until = -1
    mode, index, end, active = None, 0, None, set()

    def lane_hyp_for(lane, d):
        value = hyp(lane, d)
        return value if value is not None else hyp(lane, 0)

    requests = sorted(requests)
    for t in range(0, cycles, 64):
        for r in [r for r in requests if t - 64 <= r < t]:
            if pending is not None or r <= busy_until:
                dropped.append(r)
            else:
                pending = r
        if pending is not None:
            for lane in range(lanes):
                entries[lane].append([t, lane_hyp_for(lane, 0), False])
            searches.append([t + k * length for k in range(dwells)])
            busy_until = t + dwells * length + 600
            pending = None
            mode, index, end = "search", 0, t + length
            active = set(range(lanes))
            continue
        if mode is not None and t == end:
            if mode == "search" and index < dwells - 1:
                index += 1
                following = {lane for lane in range(lanes) if hyp(lane, index) is not None}
                keep = True
            else:
                keep = acq_en
                mode = "continue"
                following = set(active) if keep else set()
            for lane in sorted(active | following):
                entries[lane].append([t, lane_hyp_for(lane, index), lane not in following])
            active = following
            if keep:
                end = t + length
            else:
                mode = None
    return entries, searches, dropped


def expected_search(bins, entries, search, dwell_len, table):
    res = {}
    for lane, lane_entries in enumerate(entries):
        for result in lane_ref.lane_results(bins, [tuple(e) for e in lane_entries], dwell_len, table):
            if result["start"] in search and result["hyp"] not in res:
                res[result["hyp"]] = result
    best = None
    for h in range(16):
        if h in res and res[h]["data"] > 0:
            if best is None or res[h]["data"] * res[best]["guard"] > res[best]["data"] * res[h]["guard"]:
                best = h
    if best is None:
        return res, 0, 0, 1
    code = (best >> 2) + (best & 3)
    cands = [4 * c + code - c for c in range(4) if 0 <= code - c <= 3 and 4 * c + code - c in res]
    cands.sort(key=lambda h: (-res[h]["header"], h))
    word = best | (len(cands) << 4)
    for k, h in enumerate(cands):
        word |= h << (8 + 4 * k)
    return res, word, res[best]["phase"] * (4 << (best & 3)), 0


def res_words(res):
    words = []
    for h in range(16):
        if h in res:
            r = res[h]
            words += [r["guard"], r["data"], (r["periods"] << 16) | r["phase"], (1 << 16) | (h << 8) | r["header"]]
        else:
            words += [0, 0, 0, 0]
    return words


def model_searches(bins, cycles, lanes, acq_en, manual, lane_hyp, dwell_len, table, requests):
    """BEST, BEST_OFFSET, no-signal flag and RES of each search, from the project's model."""
    writes = [(-1, pm.registers.CTRL, (acq_en << 2) | (manual << 4)), (-1, pm.registers.DWELL, dwell_len)]
    writes += [(-1, pm.registers.LANE_HYP + lane, lane_hyp[lane]) for lane in range(16)]
    for order in range(4):
        for k in range(4):
            word = sum(table[order][4 * k + j] << (8 * j) for j in range(4))
            writes.append((-1, pm.registers.HDR + 4 * order + k, word))
    flat = np.asarray(bins, dtype=np.int64).reshape(-1)
    acquisition = pm.Acquisition(flat, cycles, pm.registers.History(writes), requests, n_lanes=lanes)
    searches = [s for s in acquisition.run() if s.done]
    return [(s.best_word, s.best_offset, int(s.no_signal), list(s.res)) for s in searches], acquisition.dropped


def run_scenario(binary, work, rng, name, lanes, acq_en, manual, requests, cycles, signal_level=4, shared=False):
    length = rng.choice([512, 576])
    dwell_len = length | rng.randrange(64)
    lane_hyp = [rng.randrange(16) for _ in range(16)]
    if manual:
        lane_hyp[:lanes] = rng.sample(range(16), lanes)
    if shared:
        lane_hyp[:lanes] = [rng.randrange(4) for _ in range(lanes)]
    table = random_table(rng)
    signal_hyp = rng.randrange(16)
    m, w, n, period, words = lane_ref.geometry(signal_hyp)
    bins = make_bins(rng, cycles, (signal_hyp, rng.randrange(n * w)), 0.02 if signal_level else 0.0, signal_level,
                     table)
    stim = os.path.join(work, "search_stim.hex")
    hdr = os.path.join(work, "search_hdr.hex")
    with open(stim, "w") as f:
        for cycle in range(cycles):
            word = 0
            for b in range(16):
                word |= bins[cycle][b] << (3 * b)
            word |= (1 if cycle in requests else 0) << 48
            word |= acq_en << 49
            word |= manual << 50
            f.write("%016x\n" % word)
    with open(hdr, "w") as f:
        f.write(table_hex(table) + "\n")
    packed = sum(h << (4 * l) for l, h in enumerate(lane_hyp))
    run = subprocess.run([binary, "+stim=" + stim, "+hdr=" + hdr, "+cycles=%d" % cycles, "+dwell=%x" % dwell_len,
                          "+lanehyp=%016x" % packed], capture_output=True, text=True)
    entries, searches, dropped = schedule(lanes, length, acq_en, manual, lane_hyp, requests, cycles)

    errors = []
    starts, bests, drops, res_lines, final = [], [], [], [], None
    start_state = {}
    kept = []
    for line in run.stdout.splitlines():
        part = line.split()
        if part[0] == "START":
            starts.append(int(part[1]))
            start_state[int(part[1])] = (int(part[2], 16), int(part[3], 16))
        elif part[0] == "BEST":
            bests.append([int(part[2], 16), int(part[3], 16), int(part[4]), int(part[5]), int(part[6])])
            res_lines.append([])
        elif part[0] == "RES":
            res_lines[-1].append(int(part[2], 16))
        elif part[0] == "KEPT":
            kept.append(int(part[2], 16))
        elif part[0] == "DROP":
            drops.append(int(part[1]))
        elif part[0] == "FINAL":
            final = part
        elif part[0] == "ERROR":
            errors.append(line)
    if run.returncode != 0 or "END" not in run.stdout or "Assertion" in run.stdout + run.stderr:
        errors.append("simulation failed: %s" % (run.stdout + run.stderr)[-600:])
    model_starts = sorted({e[0] for lane in entries for e in lane})
    if starts != model_starts:
        errors.append("dwell starts %s, expected %s" % (starts[:12], model_starts[:12]))
    for t in model_starts:
        if t not in start_state:
            continue
        hyps, running = start_state[t]
        want = {lane: e[1] for lane in range(lanes) for e in entries[lane] if e[0] == t}
        mask = sum(1 << lane for lane in want)
        if running != mask:
            errors.append("lanes clocked at dwell start %d: %x, expected %x" % (t, running, mask))
        for lane, h in want.items():
            if (hyps >> (4 * lane)) & 15 != h:
                errors.append("lane %d hypothesis at %d: %d, expected %d" % (lane, t, (hyps >> (4 * lane)) & 15, h))
    if len(drops) != len(dropped) or any(abs(a - b) > 2 for a, b in zip(drops, dropped)):
        errors.append("drops %s, expected %s" % (drops, dropped))
    if len(bests) != len(searches):
        errors.append("%d searches finished, expected %d" % (len(bests), len(searches)))
    scored = 0
    for k, (got, search) in enumerate(zip(bests, searches)):
        res, word, offset, empty = expected_search(bins, entries, search, dwell_len, table)
        scored += sum(1 for r in res.values() if r["header"] > 0)
        if got[:3] != [word, offset, empty]:
            errors.append("search %d BEST %06x offset %d no_signal %d, expected %06x %d %d"
                          % (k, got[0], got[1], got[2], word, offset, empty))
        if got[3:] != [1, 0]:
            errors.append("search %d done %d busy %d at publish" % (k, got[3], got[4]))
        expect = res_words(res)
        for a in range(64):
            if res_lines[k][a] != expect[a]:
                errors.append("search %d RES[%d] %08x, expected %08x" % (k, a, res_lines[k][a], expect[a]))
    if searches and kept != expect:
        errors.append("RES changed after the last search: %s" % [hex(k) for k in kept[:8]])
    if lanes in (8, 16):
        model, model_dropped = model_searches(bins, cycles, lanes, acq_en, manual, lane_hyp, dwell_len, table,
                                              requests)
        if len(model) != len(bests):
            errors.append("model finished %d searches, RTL %d" % (len(model), len(bests)))
        for k, (word, offset, empty, res) in enumerate(model[:len(bests)]):
            if bests[k][:3] != [word, offset, empty] or res_lines[k] != res:
                errors.append("search %d differs from the model: BEST %06x/%06x offset %d/%d RES %s"
                              % (k, bests[k][0], word, bests[k][1], offset,
                                 [a for a in range(64) if res_lines[k][a] != res[a]][:8]))
        if len(model_dropped) != len(drops):
            errors.append("model dropped %s, RTL %s" % (model_dropped, drops))
    if not acq_en and final is not None and final[2] != "0" * len(final[2]):
        errors.append("lanes still running at the end: %s" % final[2])
    return errors, len(searches), scored


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "rtl_acq"))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    rng = random.Random(args.seed)
    binaries = {lanes: build(args.build, lanes) for lanes in (8, 12, 16)}
    scenarios = [
        ("16 lanes, one search", 16, 0, 0, [37], 1700),
        ("8 lanes, one search", 8, 0, 0, [100], 2400),
        ("12 lanes, one search", 12, 0, 0, [5], 2400),
        ("16 lanes, manual", 16, 0, 1, [64], 1700),
        ("8 lanes, manual", 8, 0, 1, [63], 1700),
        ("16 lanes, continuous, drop, second search", 16, 1, 0, [10, 300, 2500], 4200),
        ("8 lanes, continuous, second search", 8, 1, 0, [10, 4000], 6400),
        ("12 lanes, continuous, second search", 12, 1, 0, [130, 4100], 6600),
        ("16 lanes, back to back", 16, 0, 0, [0, 1300, 2600], 3900),
    ]
    failures = 0
    for name, lanes, acq_en, manual, requests, cycles in scenarios:
        errors, searches, scored = run_scenario(binaries[lanes], args.build, rng, name, lanes, acq_en, manual,
                                                requests, cycles)
        if errors:
            failures += 1
            print("FAIL %s" % name)
            for line in errors[:10]:
                print("  " + line)
        else:
            print("pass %s: %d searches, %d results with a header score" % (name, searches, scored))
    errors, searches, scored = run_scenario(binaries[16], args.build, rng, "shared", 16, 1, 1, [20, 2000], 3400,
                                            shared=True)
    if errors:
        failures += 1
        print("FAIL 16 lanes, manual, shared hypotheses")
        for line in errors[:10]:
            print("  " + line)
    else:
        print("pass 16 lanes, manual, shared hypotheses: %d searches" % searches)
    errors, searches, scored = run_scenario(binaries[16], args.build, rng, "no signal", 16, 0, 0, [20], 1700, 0)
    if errors:
        failures += 1
        print("FAIL no signal")
        for line in errors[:10]:
            print("  " + line)
    else:
        print("pass no signal")
    print("SEARCH %s (%d scenarios failed)" % ("FAIL" if failures else "PASS", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
