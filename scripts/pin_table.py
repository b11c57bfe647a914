#!/usr/bin/env python3
"""Signal pins by edge"""

import re
import sys
from collections import defaultdict


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        sys.exit(f"pin table: no units or die area in {path}")
    units = int(units.group(1))
    die = [int(value) for value in die.groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pin table: no PINS section")
    pins = []
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        layer = re.search(r"\+ LAYER (\w+)", block)
        placed = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", block)
        if not layer or not placed:
            sys.exit(f"pin table: no layer or place for {name}")
        pins.append((name, layer.group(1), int(placed.group(1)), int(placed.group(2))))
    return units, die, pins


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py LAYOUT.def")
    units, die, pins = read_pins(sys.argv[1])
    print(f"die {die[2] / units:.3f} x {die[3] / units:.3f} um, {len(pins)} signal pins")

    # Group the pins of each bus on each edge
    groups = defaultdict(list)
    for name, layer, x, y in pins:
        edge = edge_of(x, y, die)
        along = y if edge in ("west", "east") else x
        groups[(edge, re.sub(r"\[\d+\]$", "", name), layer)].append((along / units, name))

    # Print the groups edge by edge, in order along the edge
    # Split a bus where its pins lie more than 20 um apart
    clusters = []
    for (edge, base, layer), places in groups.items():
        places.sort()
        start = 0
        for index in range(1, len(places) + 1):
            if index == len(places) or places[index][0] - places[index - 1][0] > 20:
                clusters.append((edge, places[start][0], base, layer, places[start:index]))
                start = index

    # Print the clusters edge by edge, in order along the edge
    for edge in ("west", "north", "east", "south"):
        for _, first, base, layer, places in sorted(cluster for cluster in clusters if cluster[0] == edge):
            bits = sorted(re.findall(r"\[(\d+)\]$", name)[0] for _, name in places if name.endswith("]"))
            label = base if not bits else f"{base}[{','.join(sorted(bits, key=int))}]" if len(bits) < 5 else base
            span = f"{first:.3f}" if len(places) == 1 else f"{first:.3f} to {places[-1][0]:.3f}"
            print(f"{edge:6s} {layer:3s} {label:24s} {len(places):3d} pins  {span}")


if __name__ == "__main__":
    main()
