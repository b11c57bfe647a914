#!/usr/bin/env python3
# Worst slack of named path groups in a sign-off run

import argparse
import fnmatch
import sys
from pathlib import Path

# The long paths of the canceller loop, by endpoint: a group name and the endpoint patterns
GROUPS = [
    ("engine outputs to the summing stage (cycle 4)", ["u_summing.masked_*"]),
    ("seven-term sum to the carry-save pair (cycle 5)", ["u_summing.pair_*"]),
    ("residual, rounded and saturated (cycle 6)", ["u_summing.residual_*"]),
] + [
    (f"residual to engine {engine}'s slice (cycle 7)", [f"gen_engine[[]{engine}[]].u_engine.error_*"])
    for engine in range(8)
]


def read_slacks(path):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise ValueError(f"{path}: short slack row: {line}")
        side, role, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
        rows.append((side, role, slack, end.rsplit("/", 1)[0], start.rsplit("/", 1)[0]))
    if not rows:
        raise ValueError(f"{path} has no slack rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--side", default="max", choices=["max", "min"])
    arguments = parser.parse_args()

    table = Path(arguments.run) / "timing" / arguments.mode / arguments.corner / "sta.tsv"
    try:
        rows = read_slacks(table)
    except (OSError, ValueError) as error:
        print(f"path groups: FAIL, {error}")
        return 1
    rows = [row for row in rows if row[0] == arguments.side]
    print(f"path groups: {table}, {arguments.side} side, {len(rows)} endpoints")
    found = 0
    for name, patterns in GROUPS:
        members = [row for row in rows if any(fnmatch.fnmatchcase(row[3], pattern) for pattern in patterns)]
        if not members:
            continue
        found += 1
        worst = min(members, key=lambda row: row[2])
        print(f"{name:50s} {len(members):5d} endpoints  worst {worst[2] * 1000:8.1f} ps  {worst[4]} -> {worst[3]}")
    if not found:
        print("path groups: FAIL, no endpoint matched any group")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
