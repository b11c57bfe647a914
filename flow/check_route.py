#!/usr/bin/env python3
# Route gate

import fnmatch
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def main(checks_path, pending_path):
    keys = pending_keys(pending_path) if Path(pending_path).exists() else []
    text = Path(checks_path).read_text()
    faults = []

    # Read the stage's counts
    counts = {}
    for name in ("unrouted", "router_violations"):
        found = re.search(rf"^{name} (\d+)$", text, re.M)
        if not found:
            faults.append(f"{checks_path} gives no {name} count")
            continue
        counts[name] = int(found.group(1))
        print(f"check_route: {name} {counts[name]}")
    if counts.get("unrouted"):
        faults.append(f"{counts['unrouted']} nets are not routed")
    if counts.get("router_violations") and not listed("spc:routing:rules/*", keys):
        faults.append(f"{counts['router_violations']} router violations, not in {pending_path}")

    # Compare each corner's worst slack with the pending list
    slacks = re.findall(r"^(slow|fast) (setup|hold) worst slack (-?[\d.]+)$", text, re.M)
    if len(slacks) != 4:
        faults.append(f"{checks_path} gives {len(slacks)} of the 4 corner slacks")
    for corner, side, value in slacks:
        print(f"check_route: {corner} {side} worst slack {value} ps")
        key = f"spc:slack:{side}/func/{CORNERS[corner]}"
        if float(value) < 0 and not listed(key, keys):
            faults.append(f"{side} slack {value} ps at {CORNERS[corner]}, and {pending_path} has no row {key}")

    for fault in faults:
        print(f"check_route: FAIL, {fault}")
    if not faults:
        print("check_route: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_route.py CHECKS PENDING")
    sys.exit(main(sys.argv[1], sys.argv[2]))
