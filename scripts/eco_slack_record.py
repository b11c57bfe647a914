#!/usr/bin/env python3
"""Worst slack by class before and after the release 1.1 ECO, from two sign-off runs"""

import fnmatch
import sys

CLASSES = [
    ("engine update valid (changed, 4)", "end", ["gen_engine[[]*[]].u_engine.valid[[]3[]]$_DFF_P_/D"]),
    ("register read data and error (changed, 5)", "end",
     ["u_registers.response_data[[]0[]]*/D", "u_registers.response_data[[]8[]]*/D",
      "u_registers.response_data[[]9[]]*/D", "u_registers.response_data[[]12[]]*/D", "u_registers.response_error*/D"]),
    ("new hold flops, inputs (5)", "end", ["u_registers.hold$*/D", "u_scheduler.slot_hold$*/D", "u_scheduler.u_unpack.*_hold$*/D"]),
    ("from the new hold flops", "start", ["u_registers.hold$*", "u_scheduler.slot_hold$*", "u_scheduler.u_unpack.*_hold$*"]),
    ("every endpoint", "end", ["*"]),
]


def read(folder, mode, corner):
    rows = []
    with open(f"{folder}/timing/{mode}/{corner}/sta.tsv") as text:
        for line in text:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or words[2] not in ("setup", "hold"):
                continue
            rows.append((words[2], float(words[4]), words[5], words[6] if len(words) > 6 else ""))
    if not rows:
        sys.exit(f"slack record: no slack rows in {folder}/timing/{mode}/{corner}/sta.tsv")
    return rows


def worst(rows, side, where, patterns):
    found = [slack for kind, slack, end, start in rows if kind == side
             and any(fnmatch.fnmatchcase(end if where == "end" else start, pattern) for pattern in patterns)]
    return (min(found), len(found)) if found else (None, 0)


def main(before, after):
    print(f"{'class':<44} {'mode':<6} {'corner':<6} {'side':<6} {'before (ps)':>12} {'after (ps)':>12} {'endpoints':>10}")
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            old, new = read(before, mode, corner), read(after, mode, corner)
            for name, where, patterns in CLASSES:
                for side in ("setup", "hold"):
                    a, _ = worst(old, side, where, patterns)
                    b, count = worst(new, side, where, patterns)
                    if b is None:
                        sys.exit(f"slack record: no {side} path for {name} in {mode} {corner}")
                    text = "-" if a is None else f"{a * 1000:.1f}"
                    print(f"{name:<44} {mode:<6} {corner:<6} {side:<6} {text:>12} {b * 1000:>12.1f} {count:>10}")


if __name__ == "__main__":
    main(*sys.argv[1:])
