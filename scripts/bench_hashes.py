#!/usr/bin/env python3
"""Print the sha256 of every file that the power work's fixed bench is made of."""
import argparse
import hashlib
import pathlib
import re
import sys

GENERATOR = ["model/gen_cases.py", "model/acquisition_rate.py"]
POWER_KEYS = ("workload", "from_ns", "to_ns")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def power_keys(config):
    table = re.search(r"^\[power\]\n(.*?)(?=^\[|\Z)", config.read_text(), re.S | re.M)
    if not table:
        sys.exit(f"bench-hashes: no [power] table in {config}")
    found = {}
    for line in table.group(1).splitlines():
        match = re.match(r"(\w+)\s*=\s*(.+)$", line)
        if match and match.group(1) in POWER_KEYS:
            found[match.group(1)] = match.group(2).strip()
    missing = [key for key in POWER_KEYS if key not in found]
    if missing:
        sys.exit(f"bench-hashes: [power] of {config} lacks {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--config", default="signoff/ppmrx.toml")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root)

    groups = {
        "testbench": sorted((root / "tb").glob("*")),
        "generator": [root / name for name in GENERATOR] + sorted((root / "model/ppm_model").glob("*.py")),
        "cases": sorted(path for path in (root / "tests/cases").rglob("*") if path.is_file()),
    }
    for name, paths in groups.items():
        if not paths:
            sys.exit(f"bench-hashes: no files for {name}")
        lines = []
        for path in paths:
            if not path.is_file():
                sys.exit(f"bench-hashes: {path} is missing")
            lines.append(f"{digest(path)}  {path.relative_to(root)}")
        whole = hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()
        print(f"{name}: {len(lines)} files, sha256 of the list {whole}")
        if name != "cases":
            for line in lines:
                print(f"  {line}")
    for path in sorted((root / "tests/cases/workload").glob("*")):
        print(f"  {digest(path)}  {path.relative_to(root)}")

    keys = power_keys(root / arguments.config)
    text = "".join(f"{key} = {keys[key]}\n" for key in POWER_KEYS)
    print(f"power keys: sha256 {hashlib.sha256(text.encode()).hexdigest()}")
    for key in POWER_KEYS:
        print(f"  {key} = {keys[key]}")


if __name__ == "__main__":
    main()
