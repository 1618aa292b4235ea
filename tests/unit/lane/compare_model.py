#!/usr/bin/env python3
"""Lane RTL against the project's bit-exact model, on random cases of every order and width."""

import argparse
import os
import random
import subprocess
import sys

import numpy as np

import lane_ref
from run_lane import ROOT, build, make_bins, random_table, table_hex

sys.path.insert(0, os.path.join(ROOT, "model"))
import ppm_model as pm                      # noqa: E402


def model_results(bins, dwells, length, table):
    """Results of consecutive whole dwells, in the order the model's Acquisition uses."""
    flat = np.asarray(bins, dtype=np.int64).reshape(-1)
    lane = pm.Lane(0)
    phases = []
    results = []
    for k, (start, hyp, stopped) in enumerate(dwells):
        hypothesis = pm.Hypothesis.from_index(hyp)
        phases.append(lane.start_dwell(hypothesis))
        if k == 0:
            continue
        old_start, old_hyp, old_stopped = dwells[k - 1]
        old = pm.Hypothesis.from_index(old_hyp)
        result = lane.run_dwell(flat, old_start, length, old, phases[k - 1], table[old_hyp >> 2])
        lane.finish_dwell(result)
        results.append(dict(hyp=result.hyp, header=result.header, periods=result.periods, phase=result.phase,
                            data=result.energy, guard=result.guard))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=2)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "rtl_acq"))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    binary = build(args.build)
    rng = random.Random(args.seed)
    stim = os.path.join(args.build, "model_stim.hex")
    hdr = os.path.join(args.build, "model_hdr.hex")
    mismatches = 0
    compared = 0
    for round_index in range(args.rounds):
        for hyp in range(16):
            length = 4096 if (hyp >> 2) + (hyp & 3) >= 4 else rng.choice([512, 1024, 2048])
            # Same-order swaps keep the new period at least the old P.
            hyps = [hyp if rng.random() < 0.7 else (hyp & 0xC) | rng.randrange(4) for _ in range(5)]
            dwells = [(64 + k * length, hyps[k], False) for k in range(5)]
            cycles = dwells[-1][0] + 200
            table = random_table(rng)
            m, w, n, period, words = lane_ref.geometry(hyp)
            level = rng.choice([3, 4, 7])
            noise = rng.choice([0.02, 0.1, 0.6])
            bins = make_bins(rng, cycles, (hyp, rng.randrange(n * w)), noise, level, table)
            with open(stim, "w") as f:
                starts = {s: h for s, h, _ in dwells}
                for cycle in range(cycles):
                    word = sum(bins[cycle][b] << (3 * b) for b in range(16))
                    if cycle in starts:
                        word |= (starts[cycle] << 48) | (1 << 52)
                    f.write("%016x\n" % (word | (1 << 53)))
            with open(hdr, "w") as f:
                f.write(table_hex(table) + "\n")
            run = subprocess.run([binary, "+stim=" + stim, "+hdr=" + hdr, "+cycles=%d" % cycles,
                                  "+dwell=%x" % length], capture_output=True, text=True)
            got = [lane_ref.unpack(int(line.split()[2], 16)) for line in run.stdout.splitlines()
                   if line.startswith("RESULT")]
            expected = model_results(bins, dwells, length, table)
            label = "hyp %2d D=%d dwells %s" % (hyp, length, hyps)
            errors = []
            if len(got) != len(expected):
                errors.append("%d results, model %d" % (len(got), len(expected)))
            for k, (g, e) in enumerate(zip(got, expected)):
                for key in e:
                    if g[key] != e[key]:
                        errors.append("result %d %s: RTL %d, model %d" % (k, key, g[key], e[key]))
            compared += len(expected)
            if errors:
                mismatches += 1
                print("DIFF %s" % label)
                for line in errors[:6]:
                    print("  " + line)
            else:
                print("same %s: headers %s" % (label, [e["header"] for e in expected]))
    print("MODEL %s (%d results compared, %d cases differ)" % ("SAME" if not mismatches else "DIFFERENT",
                                                                compared, mismatches))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
