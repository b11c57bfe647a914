#!/usr/bin/env python3
# SLVT share of a netlist's standard cells

import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 35.0

FLAVOURS = [
    ("SLVT", "_ASAP7_75t_SL"),
    ("LVT", "_ASAP7_75t_L"),
    ("RVT", "_ASAP7_75t_R"),
]
MEMORY_PREFIXES = ("fakeram", "fakeregfile")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
    "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify",
    "generate", "endgenerate", "always", "initial", "function", "endfunction", "task", "endtask",
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(
    r"^(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*(?:\[[^\]]*\]\s*)?\(", re.S)
MODULE = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", re.S)


# Fill, tap and decap cells carry no logic, so they stay out of the share
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")


def fail(message):
    print(f"slvt: {message}")
    print("SLVT FAIL")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# Count the instances of each cell or module inside each module
def read_modules(path):
    with open(path) as netlist:
        text = strip_comments(netlist.read())
    modules = {}
    for match in MODULE.finditer(text):
        name, body = match.group(1), match.group(2)
        counts = Counter()
        # Skip the header, which ends at the first semicolon
        for statement in body.split(";")[1:]:
            found = INSTANCE.match(statement.strip())
            if found and found.group(1) not in KEYWORDS:
                counts[found.group(1)] += 1
        modules[name] = counts
    return modules


# Multiply each module's cells by the number of its instances below the top
def flatten(modules):
    used = {child for counts in modules.values() for child in counts if child in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"expected one top module, found {len(tops)}: {' '.join(tops)}")
    cells = Counter()

    def walk(name, factor, depth):
        if depth > 64:
            fail(f"hierarchy too deep at {name}")
        for child, count in modules[name].items():
            if child in modules:
                walk(child, factor * count, depth + 1)
            else:
                cells[child] += factor * count

    walk(tops[0], 1, 0)
    return tops[0], cells


def flavour_of(cell):
    if cell.startswith(PHYSICAL_PREFIXES):
        return "physical"
    for flavour, suffix in FLAVOURS:
        if cell.endswith(suffix):
            return flavour
    if cell.startswith(MEMORY_PREFIXES):
        return "memory"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Count a netlist's cells by threshold flavour.")
    parser.add_argument("netlist", help="Verilog netlist")
    parser.add_argument("--label", default="final", help="name of the netlist in the figure's name")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT,
                        help="largest SLVT share of the standard cells, in percent")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"slvt: reading {arguments.netlist}")
    try:
        modules = read_modules(arguments.netlist)
    except OSError as error:
        fail(f"cannot read the netlist: {error.strerror}")
    if not modules:
        fail("no module in the netlist")
    top, cells = flatten(modules)

    # Sum the cells by flavour
    totals = Counter()
    for cell, count in cells.items():
        totals[flavour_of(cell)] += count
    standard = sum(totals[flavour] for flavour, _ in FLAVOURS)
    if standard == 0:
        fail(f"no standard cell in {top}")

    print(f"slvt: top {top}, {len(cells)} cell types")
    print(f"slvt:   {'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour, _ in FLAVOURS:
        print(f"slvt:   {flavour:<8} {totals[flavour]:>8} {100.0 * totals[flavour] / standard:>7.2f}%")
    print(f"slvt:   {'standard':<8} {standard:>8} {100.0:>7.2f}%")
    for flavour in ("memory", "physical", "other"):
        print(f"slvt:   {flavour:<8} {totals[flavour]:>8}")
    others = sorted(cell for cell in cells if flavour_of(cell) == "other")
    if others:
        print(f"slvt: other cells: {' '.join(others[:10])}")

    # Judge the share
    share = 100.0 * totals["SLVT"] / standard
    name = "slvt_share_percent" if arguments.label == "final" else f"slvt_share_{arguments.label}_percent"
    print(f"FIGURE {name} {share:.2f}")
    if share > arguments.limit:
        print(f"slvt: SLVT share of the {arguments.label} netlist {share:.2f}% is over {arguments.limit:.0f}%")
        print("SLVT FAIL")
        return 1
    print(f"slvt: SLVT share of the {arguments.label} netlist {share:.2f}% is within {arguments.limit:.0f}%")
    print("SLVT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
