import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]

MUTANTS = [
    # lane
    ("lane.py", "np.roll(sums, (first_bin", "np.roll(sums, -(first_bin"),
    ("lane.py", "periods = dwell_length // hyp.T", "periods = (dwell_length + hyp.T - 1) // hyp.T"),
    ("lane.py", "periods = int(saturated[0]) + 1", "periods = int(saturated[0]) + 2"),
    ("lane.py", "totals.max(axis=1) >= SLOT_SUM_MAX", "totals.max(axis=1) > SLOT_SUM_MAX"),
    ("lane.py", "start = int(np.argmin(guards))",
     "start = len(guards) - 1 - int(np.argmin(guards[::-1]))"),
    ("lane.py", "(start + span) % hyp.N", "(start + span + 1) % hyp.N"),
    ("lane.py", "return np.argmax(sums, axis=1)",
     "return hyp.M - 1 - np.argmax(sums[:, ::-1], axis=1)"),
    ("lane.py", "    if phase is None:\n        return 0\n", "    if phase is None:\n        phase = 0\n"),
    ("lane.py", "if peaks.size < 16:", "if peaks.size < 1:"),
    ("lane.py", "count = (end - data - start) // hyp.NW + 1", "count = (end - start) // hyp.NW + 1"),
    ("lane.py", "        if hyp != self.hyp:\n            self.phase = None\n", ""),
    ("lane.py", "if result.hyp == (self.hyp.index if self.hyp else None):", "if True:"),
    ("lane.py", "return int((windows == reference).sum(axis=1).max())",
     "return int((windows == reference).sum(axis=1)[-1])"),
    ("frame.py", "((BINS_PER_CYCLE * cycle + bin_index) % hyp.NW)", "((BINS_PER_CYCLE * cycle + bin_index + 1) % hyp.NW)"),
    # search
    ("search.py", "return result_a.energy * result_b.guard > result_b.energy * result_a.guard",
     "return result_a.energy * result_b.guard >= result_b.energy * result_a.guard"),
    ("search.py", "        if result.energy == 0:\n            continue\n", ""),
    ("search.py", "group.sort(key=lambda hyp: (-results[hyp].header, hyp))",
     "group.sort(key=lambda hyp: (results[hyp].header, hyp))"),
    ("search.py", "group.sort(key=lambda hyp: (-results[hyp].header, hyp))",
     "group.sort(key=lambda hyp: (-results[hyp].header, -hyp))"),
    ("search.py", "word = best | len(candidates) << 4", "word = best | len(candidates) << 5"),
    ("search.py", "(result.periods & 0xFFFF) << 16", "(result.periods & 0xFFFF) << 15"),
    ("search.py", "sorted(outcome.lane_results, key=lambda r: r.lane)",
     "sorted(outcome.lane_results, key=lambda r: -r.lane)"),
    ("search.py", "+ 2 * dwell_number", "+ dwell_number"),
    ("search.py", "busy = pending is not None or", "busy = False and"),
    ("search.py", "elif self.ctrl(ended.end) & reg.ACQ_EN:", "elif False:"),
    ("search.py", "busy_until = ended.end + self.result_latency", "busy_until = ended.end"),
    ("search.py", "outcome.best_offset = results[outcome.best].phase * hyp.W",
     "outcome.best_offset = results[outcome.best].phase"),
    ("rules.py", "return (request_cycle // DWELL_GRID + 1) * DWELL_GRID",
     "return (request_cycle + DWELL_GRID - 1) // DWELL_GRID * DWELL_GRID"),
    ("registers.py", "return max(512, word & 0xFFC0)", "return max(256, word & 0xFFC0)"),
    # slot former
    ("tracking.py", "value if remainder >= width >> 1 else -value",
     "value if remainder > width >> 1 else -value"),
    ("rules.py", "REPEATED_LAST_INDEX_DEFERS_COMPLETION = True",
     "REPEATED_LAST_INDEX_DEFERS_COMPLETION = False"),
    ("tracking.py", "elif next_dec == -1 and index + 1", "elif False and index + 1"),
    ("tracking.py", "step = 1 - next_dec", "step = 1 + next_dec"),
    ("tracking.py", "(BINS_PER_CYCLE * cycle - offset % hyp.NW)", "(BINS_PER_CYCLE * cycle + offset % hyp.NW)"),
    ("tracking.py", "        self.restarts.append((cycle, hyp.index, offset % hyp.NW))",
     "        self.acc = 1 << 20\n        self.restarts.append((cycle, hyp.index, offset % hyp.NW))"),
    ("tracking.py", "                first = True\n                self.sending = True",
     "                self.sending = True"),
    ("tracking.py", "if index >= self.hyp.NW and bin_index < BINS_PER_CYCLE - 1:",
     "if index >= self.hyp.NW:"),
    # timing loop
    ("tracking.py", "return (acc >= limit) - (acc <= -limit)", "return (acc > limit) - (acc < -limit)"),
    ("tracking.py", "self.decisions[cycle + 4] = dec", "self.decisions[cycle + 3] = dec"),
    ("frame.py", "return max(-(1 << 23), min((1 << 23) - 1, value))",
     "return max(-(1 << 24), min((1 << 24) - 1, value))"),
    ("tracking.py", "+ (integ >> loop[\"ki_shift\"]))", "+ ((integ + error) >> loop[\"ki_shift\"]))"),
    ("tracking.py", "acc = sat24(acc - (previous_dec << loop[\"t_shift\"])", "acc = sat24(acc"),
    ("tracking.py", "if count >= self.threshold:", "if count > self.threshold:"),
    ("registers.py", "\"kp_shift\": (word >> 8) & 0xF", "\"kp_shift\": (word >> 9) & 0xF"),
    # correlator
    ("tracking.py", "[previous[j - 1] + ((mask >> j) & 1)", "[previous[j] + ((mask >> j) & 1)"),
    ("tracking.py", "matched = self.counters[31] >= threshold", "matched = self.counters[31] > threshold"),
    ("tracking.py", "self.symbol_in_codeword = 31", "self.symbol_in_codeword = 32"),
    ("tracking.py", "if self.misses >= miss_limit:", "if self.misses > miss_limit:"),
    ("registers.py", "return word & 0x3F, ((word >> 8) & 3) + 1", "return word & 0x3F, ((word >> 8) & 3)"),
    ("rules.py", "PENDING_SWITCH_APPLIED_ON_UNLOCK = True", "PENDING_SWITCH_APPLIED_ON_UNLOCK = False"),
    ("tracking.py", "self.symbol_in_codeword = 31\n                self.misses = 0\n                self.sending = False",
     "self.symbol_in_codeword = 31\n                self.misses = 0\n                self.sending = True"),
    ("tracking.py", "(order & 1) * 128 + value", "(order & 1) * 64 + value"),
    ("tracking.py", "elif count > self.peak[0]:", "elif count >= self.peak[0]:"),
    ("tracking.py", "            self.pending = hyp\n", "            self.restart(cycle, hyp, offset)\n"),
    # metric unit
    ("tracking.py", "return clamp((count * a - b) >> 2, -512, 511)",
     "return clamp(int((count * a - b) / 4), -512, 511)"),
    ("tracking.py", "return clamp((count * a - b) >> 2, -512, 511)",
     "return clamp((count * a - b) >> 2, -511, 511)"),
    ("tracking.py", "return clamp((count * a - b) >> 2, -512, 511)",
     "return clamp((count * a - b) // 3, -512, 511)"),
    ("tracking.py", "return clamp((count * a - b) >> 2, -512, 511)",
     "return clamp((count * a - b) >> 2, -512, 510)"),
    ("tracking.py", "(value & 0x3FF) << (10 * position)", "(value & 0x3FF) << (10 * (3 - position))"),
    ("tracking.py", "        a, b = self.group_coef\n",
     "        a, b = reg.split_coef(self.registers[reg.COEF + symbol[0]])\n"),
    ("tracking.py", "first = symbol[2] and number == 3", "first = symbol[2]"),
    ("tracking.py", "HYPOTHESES[symbol[0]].order_code, metrics", "HYPOTHESES[symbol[0]].width_code, metrics"),
    # elastic buffer
    ("ebuf.py", "if len(held) >= capacity:", "if len(held) > capacity:"),
    ("ebuf.py", "                outcome.dropped.append(beat)\n",
     "                outcome.dropped.append(held.popleft())\n                held.append(beat)\n"),
    ("ebuf.py", "if held and ready_at(cycle):", "if held and not ready_at(cycle):"),
    # generator
    ("generator.py", "np.minimum(counts, BIN_MAX)", "np.minimum(counts, 8)"),
    ("generator.py", "word = sum(1 << j for j, symbol", "word = sum(1 << (31 - j) for j, symbol"),
    ("generator.py", "    bins[~valid] = 0\n", ""),
    ("generator.py", "rng = np.random.default_rng(seed)", "rng = np.random.default_rng()"),
    ("generator.py", "starts >= cycle * BINS_PER_CYCLE", "starts >= cycle"),
    ("generator.py", "s.start + s.value * (4 << s.width)", "s.start + s.value * 4"),
    ("generator.py", "(marker[4 * k + j] & 0x7F) << (8 * j)", "(marker[4 * k + j] & 0x7F) << (7 * j)"),
    ("generator.py", "if index < 32:", "if index < 31:"),
    ("generator.py", "3 * np.arange(BINS_PER_CYCLE, dtype=np.int64)", "3 * np.arange(BINS_PER_CYCLE, dtype=np.int64)[::-1]"),
    # registers and scenario
    ("registers.py", "DWELL: (8192, 0xFFC0)", "DWELL: (8192, 0xFFFF)"),
    ("registers.py", "ID_VALUE = 0x5050_4D52", "ID_VALUE = 0x5050_4D53"),
    ("registers.py", "table[HDR + hyp] = (0, 0x7F7F7F7F)", "table[HDR + hyp] = (0, 0xFFFFFFFF)"),
    ("registers.py", "index = bisect.bisect_right(self.cycles[addr], cycle) - 1",
     "index = bisect.bisect_left(self.cycles[addr], cycle) - 1"),
    ("tracking.py", "            if self.registers[reg.CTRL] & reg.RX_EN:\n                self.sticky |= reg.ST_TMPL_REFUSED\n",
     "            if False:\n                self.sticky |= reg.ST_TMPL_REFUSED\n"),
    ("scenario.py", "            if tracking.registers[reg.CTRL] & reg.RX_EN:\n                tracking.sticky |= reg.ST_TMPL_REFUSED\n                return 0\n",
     ""),
    ("tracking.py", "self.sticky &= ~(data & reg.STICKY)", "self.sticky &= ~(data & 0)"),
    ("scenario.py", "np.cumsum(~valid)", "np.cumsum(valid)"),
    ("scenario.py", "                word |= reg.ST_DONE\n            else:\n                word |= reg.ST_BUSY",
     "                word |= reg.ST_DONE\n            else:\n                word |= reg.ST_DONE"),
    ("tracking.py", "trial.deadline = cycle + self.registers[reg.LOCK_WAIT]", "trial.deadline = cycle + 100"),
    ("tracking.py", "            self.auto_locked = True\n", ""),
    ("scenario.py", "result_latency=64", "result_latency=0"),
    ("tracking.py", "            self.sticky |= reg.ST_AUTO_FAILED\n", "            pass\n"),
    ("tracking.py", "        if self.registers[reg.CTRL] & reg.LOOP_EN:\n            self.acc, self.integ, dec",
     "        if True:\n            self.acc, self.integ, dec"),
    # lock losses
    ("tracking.py", "self.shown.append(cycle + 1 + rules.LOSS_COUNT_DELAY)", "self.shown.append(cycle + 1)"),
    ("tracking.py", "count -= bisect.bisect_right(self.shown, cleared)", "count -= bisect.bisect_left(self.shown, cleared)"),
    ("tracking.py", "return min(count, reg.LOCK_LOSSES_MAX)", "return count"),
    ("tracking.py", "                self.losses.loss(cycle)\n", ""),
    ("tracking.py", "        if self.locked:\n            self.lock_events.append((self.cycle, False))\n",
     "        if self.locked:\n            self.lock_events.append((self.cycle, False))\n            self.losses.loss(self.cycle)\n"),
    ("tracking.py", "        if self.locked:\n            self.lock_events.append((cycle, False))\n        self.hyp = hyp",
     "        if self.locked:\n            self.lock_events.append((cycle, False))\n            self.losses.loss(cycle)\n        self.hyp = hyp"),
    ("scenario.py", "            return tracking.losses.value(cycle)\n", "            return tracking.losses.value(cycle + 1)\n"),
    ("tracking.py", "self.misses = 0 if matched else self.misses + 1", "self.misses = 0 if matched else self.misses + 2"),
    ("tracking.py", "            self.misses = 0 if matched else self.misses + 1\n",
     "            self.misses = 0 if matched else self.misses + 1\n            if not matched:\n                self.losses.loss(cycle)\n"),
    # revision
    ("registers.py", "BASE_MAJOR = 3", "BASE_MAJOR = 2"),
    ("scenario.py", "        if addr == reg.REVISION:\n            return reg.REVISION_VALUE\n", ""),
    ("tracking.py", "        if addr not in reg.RW:\n            return\n",
     "        if addr == reg.REVISION:\n            self.registers[reg.LOOP] = data & reg.RW[reg.LOOP][1]\n"
     "        if addr not in reg.RW:\n            return\n"),
    # lock lost, STATUS[14]
    ("tracking.py", "                self.lost.loss(cycle)\n", ""),
    ("tracking.py", "if self.lost.value(cycle):", "if self.lost.value(cycle + 1):"),
    ("tracking.py", "            if data & reg.ST_LOCK_LOST:\n", "            if True:\n"),
    ("tracking.py", "            self.losses.clear(cycle)\n",
     "            self.losses.clear(cycle)\n            self.lost.clear(cycle)\n"),
    ("tracking.py", "        if self.locked:\n            self.lock_events.append((self.cycle, False))\n        self.clear(0)",
     "        if self.locked:\n            self.lock_events.append((self.cycle, False))\n            self.lost.loss(self.cycle)\n"
     "        self.clear(0)"),
    ("registers.py", "ST_LOCK_LOST = 1 << 14", "ST_LOCK_LOST = 1 << 15"),
]


def run_mutant(number, mutant):
    filename, old, new = mutant
    with tempfile.TemporaryDirectory(prefix="ppm_mutant_") as folder:
        copy = Path(folder) / "model"
        shutil.copytree(MODEL, copy, ignore=shutil.ignore_patterns("__pycache__"))
        path = copy / "ppm_model" / filename
        text = path.read_text()
        if text.count(old) != 1:
            return number, None, f"pattern found {text.count(old)} times"
        path.write_text(text.replace(old, new))
        environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")
        run = subprocess.run([sys.executable, "-m", "pytest", "-q", "-rf", "-p", "no:cacheprovider",
                              str(copy / "tests")], capture_output=True, text=True, timeout=300,
                             env=environment)
        failed = sorted(set(re.findall(r"^FAILED \S*?tests/(\S+?)(?: - |$)", run.stdout, re.M)))
        errors = run.returncode not in (0, 1)
        return number, failed, "collection error" if errors else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    collected = subprocess.run([sys.executable, "-m", "pytest", "-q", "--collect-only",
                                "-p", "no:cacheprovider", str(MODEL / "tests")],
                               capture_output=True, text=True).stdout
    tests = sorted(set(line.split("tests/")[-1] for line in collected.splitlines() if "::" in line))

    killed_by = {test: [] for test in tests}
    bad = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for number, failed, note in pool.map(lambda item: run_mutant(*item), enumerate(MUTANTS)):
            filename, old, _ = MUTANTS[number]
            label = f"{number:3d} {filename}: {old.strip().splitlines()[0][:60]}"
            if failed is None or note:
                print(f"{label}\n      BROKEN MUTANT ({note})")
                bad += 1
                continue
            print(f"{label}\n      {len(failed)} failing")
            if not failed:
                bad += 1
                print("      SURVIVED")
            for test in failed:
                killed_by.setdefault(test, []).append(number)

    never = [test for test, numbers in killed_by.items() if not numbers]
    print(f"\n{len(MUTANTS)} mutants, {bad} survived or broken")
    print(f"{len(tests)} tests, {len(never)} never failed")
    for test in never:
        print(f"  never failed: {test}")
    for test, numbers in sorted(killed_by.items()):
        print(f"  {test}: mutants {numbers}")
    return 1 if bad or never else 0


if __name__ == "__main__":
    sys.exit(main())
