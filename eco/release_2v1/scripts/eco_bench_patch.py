#!/usr/bin/env python3
"""Rebuild eco/bench.patch, the bench, model and unit-bench sources of release 2.1.

    python3 scripts/eco_bench_patch.py tree DIR     2.1 sources in DIR, for editing
    python3 scripts/eco_bench_patch.py write DIR    eco/bench.patch (or --out FILE) from the edited DIR

Both start from the repository's rtl, tb, model and tests with eco/rtl.patch applied, as
make metal-eco-src does. If eco/bench.patch no longer applies there, tree applies it with
conflict markers and lists the files to mend.
"""
import argparse
import filecmp
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
TREES = ("rtl", "tb", "model", "tests")
RTL_PATCH = ROOT / "eco" / "rtl.patch"
BENCH_PATCH = ROOT / "eco" / "bench.patch"
# The cases are written in the copy by model/gen_cases.py, so the patch carries no case file.
SKIPPED = ("__pycache__", "*.pyc", "*.hex")


def copy_sources(target):
    target.mkdir(parents=True, exist_ok=True)
    for tree in TREES:
        shutil.copytree(ROOT / tree, target / tree, ignore=shutil.ignore_patterns(*SKIPPED[:2]))


def patch(target, patch_file, *options):
    return subprocess.run(["patch", "-d", str(target), "-p1", "--no-backup-if-mismatch", *options],
                          stdin=open(patch_file), capture_output=True, text=True)


def base_tree(target):
    copy_sources(target)
    result = patch(target, RTL_PATCH)
    if result.returncode != 0:
        sys.exit(f"eco/rtl.patch does not apply:\n{result.stdout}{result.stderr}")


def differences(one, two):
    found = []
    compare = filecmp.dircmp(one, two, ignore=["__pycache__"])
    found += [str(pathlib.Path(compare.left, name)) for name in compare.left_only + compare.right_only
              + compare.diff_files + compare.funny_files]
    for name, sub in compare.subdirs.items():
        found += differences(sub.left, sub.right)
    return [path for path in found if not path.endswith((".hex", ".pyc"))]


def make_tree(args):
    target = pathlib.Path(args.dir)
    if target.exists():
        sys.exit(f"{target} exists")
    base_tree(target)
    result = patch(target, BENCH_PATCH)
    if result.returncode == 0:
        print(f"{target}: eco/bench.patch applied")
        return
    # Start again and let patch mark what it cannot place.
    shutil.rmtree(target)
    base_tree(target)
    result = patch(target, BENCH_PATCH, "--merge")
    current = ""
    for line in result.stdout.splitlines():
        if line.startswith("patching file "):
            current = line[len("patching file "):]
        else:
            print(f"{current}: {line}")
    sys.exit(f"{target}: eco/bench.patch applied with conflicts, mend the files marked above and run write")


def write_patch(args):
    edited = pathlib.Path(args.dir).resolve()
    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        base_tree(scratch / "a")
        (scratch / "b").symlink_to(edited)
        stray = differences(scratch / "a" / "rtl", edited / "rtl")
        if stray:
            sys.exit("the RTL differs from eco/rtl.patch's, which the bench patch must not change:\n"
                     + "\n".join(stray))
        excludes = [f"--exclude={name}" for name in SKIPPED + ("rtl",)]
        diff = subprocess.run(["diff", "-ruN", *excludes, "a", "b"], cwd=scratch, capture_output=True, text=True)
        if diff.returncode not in (0, 1):
            sys.exit(diff.stderr)
        # File headers without dates, so that a rebuild changes only what changed.
        lines = []
        for line in diff.stdout.splitlines(keepends=True):
            if line.startswith(("--- a/", "+++ b/")):
                line = line.split("\t")[0].rstrip("\n") + "\n"
            lines.append(line)
        text = "".join(lines)

        # The patch must apply cleanly after eco/rtl.patch and give the edited tree back.
        check = scratch / "check"
        base_tree(check)
        candidate = scratch / "bench.patch"
        candidate.write_text(text)
        result = patch(check, candidate)
        noise = [line for line in result.stdout.splitlines() if not line.startswith("patching file")]
        if result.returncode != 0 or noise:
            sys.exit("the new patch does not apply cleanly:\n" + "\n".join(noise) + result.stderr)
        stray = differences(check, edited)
        if stray:
            sys.exit("the patched copy differs from the edited tree:\n" + "\n".join(stray))

        # Cases written in the copy must equal those of the edited tree.
        generated = subprocess.run([sys.executable, "model/gen_cases.py"], cwd=check, capture_output=True,
                                   text=True)
        if generated.returncode != 0:
            sys.exit(f"model/gen_cases.py failed in the copy:\n{generated.stdout}{generated.stderr}")
        cases = filecmp.dircmp(check / "tests" / "cases", edited / "tests" / "cases")
        unequal = []
        for name in cases.common_dirs:
            sub = filecmp.dircmp(check / "tests" / "cases" / name, edited / "tests" / "cases" / name)
            unequal += [f"{name}/{file}" for file in sub.left_only + sub.right_only]
            match, mismatch, errors = filecmp.cmpfiles(sub.left, sub.right, sub.common_files, shallow=False)
            unequal += [f"{name}/{file}" for file in mismatch + errors]
        unequal += cases.left_only + cases.right_only
        if unequal:
            sys.exit("cases written in the copy differ from the edited tree's: " + ", ".join(sorted(unequal)))

    out = pathlib.Path(args.out)
    out.write_text(text)
    files = sum(line.startswith("+++ b/") for line in lines)
    print(f"{out} written, {files} files; it applies cleanly and the copy's cases equal the tree's")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    tree = commands.add_parser("tree", help="2.1 sources in DIR")
    tree.add_argument("dir")
    tree.set_defaults(run=make_tree)
    write = commands.add_parser("write", help="eco/bench.patch from DIR")
    write.add_argument("dir")
    write.add_argument("--out", default=str(BENCH_PATCH), help="default eco/bench.patch")
    write.set_defaults(run=write_patch)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
