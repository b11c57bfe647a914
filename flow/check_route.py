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


def main(checks_path, pending_path, level="spc"):
    unmeasured_key = f"{level}:route:slack"
    keys = pending_keys(pending_path) if Path(pending_path).exists() else []
    if not Path(checks_path).exists():
        print(f"check_route: FAIL, {checks_path} is missing, so the stage did not finish")
        return 1
    text = Path(checks_path).read_text()
    faults = []

    # Read the stage's counts
    counts = {}
    for name in ("unrouted", "router_violations", "shorts"):
        found = re.search(rf"^{name} (\d+)$", text, re.M)
        if not found:
            faults.append(f"{checks_path} gives no {name} count")
            continue
        counts[name] = int(found.group(1))
        print(f"check_route: {name} {counts[name]}")
    if counts.get("unrouted"):
        faults.append(f"{counts['unrouted']} nets are not routed")

    # Each marker needs its row: shorts under routing:shorts, the rest under routing:rules/RULE/LAYER
    markers = re.findall(r"^marker (\S+) (\d+)$", text, re.M)
    if sum(int(count) for _, count in markers) != counts.get("router_violations", 0):
        faults.append(f"{checks_path} lists markers that do not add up to its router_violations count")
    for rule, count in markers:
        key = f"{level}:routing:shorts" if rule.startswith("Short/") else f"{level}:routing:rules/{rule}"
        state = "pending" if listed(key, keys) else "not pending"
        print(f"check_route: markers {rule}: {count} ({key}, {state})")
        if not listed(key, keys):
            faults.append(f"markers {rule}: {count}, and {pending_path} has no row {key}")

    # Slack on extracted wires, or the reason that it could not be measured
    state = re.search(r"^routed_slack (measured|unmeasured)(.*)$", text, re.M)
    if not state:
        faults.append(f"{checks_path} does not say whether routed slack was measured")
    elif state.group(1) == "unmeasured":
        print(f"check_route: routed slack not measured{state.group(2)}")
        if not listed(unmeasured_key, keys):
            faults.append(f"routed slack was not measured, and {pending_path} has no row {unmeasured_key}")
    else:
        slacks = re.findall(r"^(slow|fast) (setup|hold) worst slack (-?[\d.]+)$", text, re.M)
        if len(slacks) != 4:
            faults.append(f"{checks_path} gives {len(slacks)} of the 4 corner slacks")
        for corner, side, value in slacks:
            print(f"check_route: {corner} {side} worst slack {value} ps")
            key = f"{level}:slack:{side}/func/{CORNERS[corner]}"
            if float(value) < 0 and not listed(key, keys):
                faults.append(f"{side} slack {value} ps at {CORNERS[corner]}, and {pending_path} has no row {key}")
        if listed(unmeasured_key, keys):
            print(f"check_route: note, routed slack was measured, so the row {unmeasured_key} can go")

    for fault in faults:
        print(f"check_route: FAIL, {fault}")
    if not faults:
        print("check_route: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: check_route.py CHECKS PENDING [LEVEL]")
    sys.exit(main(*sys.argv[1:]))
