#!/usr/bin/env python3
"""Spare cell table of a final layout"""

import argparse
import hashlib
import os
import re
import sys
from collections import Counter
from pathlib import Path

SPARE = re.compile(r"^spare_(\d\d)_([a-z0-9]+)_(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SIDEWAYS = {"E", "W", "FE", "FW"}


def say(message):
    print(f"spare table: {message}", file=sys.stderr, flush=True)


def read_sizes(paths):
    """Width and height of each LEF macro, in um"""
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """The spares' cells and places, and the DEF's spare nets"""
    units = 1000
    design = "?"
    cells = []
    nets = set()
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[1].startswith("spare_"):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"spare {words[1]} is not placed")
                name, master, x, y, orient = match.groups()
                cells.append((name, master, int(x) / units, int(y) / units, orient))
            elif section == "NETS" and words[0] == "-" and words[1].startswith("spare_"):
                nets.add(words[1])
    return design, cells, nets


def main():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Write an RST table of the spare cell groups in a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append",
                        help="cell LEF for the cells' sizes (default: the platform's L and SL libraries)")
    parser.add_argument("--out", help="table file (default: standard output)")
    args = parser.parse_args()
    lefs = args.lef or [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")]

    # Read the layout
    say(f"reading {args.def_file}")
    digest = hashlib.sha256()
    with open(args.def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    design, cells, nets = read_def(args.def_file)
    sizes = read_sizes(lefs)

    # Gather the groups
    groups = {}
    for name, master, x, y, orient in cells:
        match = SPARE.match(name)
        if not match:
            say(f"{name} does not follow spare_GG_KIND_N")
            return 1
        if master not in sizes:
            say(f"no LEF size for {master}")
            return 1
        width, height = sizes[master]
        if orient in SIDEWAYS:
            width, height = height, width
        group = groups.setdefault(match.group(1), {"boxes": [], "mix": Counter()})
        group["boxes"].append((x, y, x + width, y + height))
        group["mix"][master] += 1
    if not groups:
        say(f"no spare cells in {args.def_file}")
        return 1
    mixes = Counter(tuple(sorted(group["mix"].items())) for group in groups.values())
    common, _ = mixes.most_common(1)[0]
    if len(mixes) > 1:
        say(f"{len(mixes)} different mixes among the groups")

    # One row a group
    rows = []
    for number in sorted(groups):
        boxes = groups[number]["boxes"]
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        count = str(len(boxes)) + ("" if tuple(sorted(groups[number]["mix"].items())) == common else " (own mix)")
        low, high = f"spare_{number}_lo", f"spare_{number}_hi"
        rows.append([number, f"{x:.2f}", f"{y:.2f}", count,
                     low if low in nets else f"{low} (missing)", high if high in nets else f"{high} (missing)"])
    header = ["Group", "x (um)", "y (um)", "Cells", "Low tie net", "High tie net"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    mix = ", ".join(f"{count} {master}" for master, count in common)
    cell_count = sum(count for _, count in common)
    lines = [
        f".. Generated by scripts/spare_table.py from {args.def_file} (sha256 {digest.hexdigest()[:12]}).",
        "",
        f".. table:: Spare cell groups of {design} and their centres. Each group holds {cell_count} cells: {mix}.",
        "",
        "   " + rule,
        "   " + line(header),
        "   " + rule,
    ]
    lines += ["   " + line(row) for row in rows]
    lines += ["   " + rule, ""]
    text = "\n".join(lines)
    if args.out:
        Path(args.out).write_text(text)
        say(f"wrote {args.out}: {len(rows)} groups, {len(cells)} cells")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
