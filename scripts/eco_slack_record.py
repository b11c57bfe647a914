#!/usr/bin/env python3
"""Worst slack by class before and after an ECO, from two sign-off runs' endpoint tables

Usage: eco_slack_record.py [--classes hold|crossings] BEFORE AFTER
BEFORE is a sign-off output folder, or '-' where no whole run of the start layout is at hand; AFTER is the
ECO layout's. The class set 'hold' is release 1.1's adaptation hold, 'crossings' the buffer crossing mend of
releases 1.2 and 2.2. A class that has no path in AFTER fails the run.
"""

import fnmatch
import sys

HOLD_FLOPS = ["u_registers.hold$*", "u_scheduler.slot_hold$*", "u_scheduler.u_unpack.*_hold$*"]

CLASS_SETS = {
    "hold": [
        ("engine update valid (changed, 4)", "end", ["gen_engine[[]*[]].u_engine.valid[[]3[]]$_DFF_P_/D"]),
        ("register read data and error (changed, 5)", "end",
         ["u_registers.response_data[[]0[]]*/D", "u_registers.response_data[[]8[]]*/D",
          "u_registers.response_data[[]9[]]*/D", "u_registers.response_data[[]12[]]*/D",
          "u_registers.response_error*/D"]),
        ("new hold flops, inputs (5)", "end", [flop + "/D" for flop in HOLD_FLOPS]),
        ("from the new hold flops", "start", HOLD_FLOPS),
        ("every endpoint", "end", ["*"]),
    ],
    "crossings": [
        ("read pointer Gray registers (changed, 24)", "end", ["gen_lane[[]*[]].u_buffer.read_gray[[]*[]]$*/D"]),
        ("overflow event registers (changed, 8)", "end",
         ["u_scheduler.overflow[[]*[]]$*/D", "u_scheduler.overflow_seen[[]*[]]$*/D"]),
        ("crossing copies, inputs (new, 24)", "end", ["gen_lane[[]*[]].u_buffer.cross_pointer[[]*[]]$*/D"]),
        ("from the crossing copies", "start", ["gen_lane[[]*[]].u_buffer.cross_pointer[[]*[]]$*"]),
        ("every endpoint", "end", ["*"]),
    ],
}


def read(folder, mode, corner):
    rows = []
    with open(f"{folder}/timing/{mode}/{corner}/sta.tsv") as text:
        for line in text:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or words[2] not in ("setup", "hold"):
                continue
            # Names may come escaped (gen_lane\[0\]); the classes match the plain form
            end = words[5].replace("\\", "")
            start = words[6].replace("\\", "") if len(words) > 6 else ""
            rows.append((words[2], float(words[4]), end, start))
    if not rows:
        sys.exit(f"slack record: no slack rows in {folder}/timing/{mode}/{corner}/sta.tsv")
    return rows


def worst(rows, side, where, patterns):
    found = [slack for kind, slack, end, start in rows if kind == side
             and any(fnmatch.fnmatchcase(end if where == "end" else start, pattern) for pattern in patterns)]
    return (min(found), len(found)) if found else (None, 0)


def main(arguments):
    classes = CLASS_SETS["hold"]
    if arguments[:1] == ["--classes"]:
        if len(arguments) < 2 or arguments[1] not in CLASS_SETS:
            sys.exit(f"slack record: --classes takes one of {', '.join(CLASS_SETS)}")
        classes = CLASS_SETS[arguments[1]]
        arguments = arguments[2:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    before, after = arguments
    print(f"{'class':<44} {'mode':<6} {'corner':<6} {'side':<6} {'before (ps)':>12} {'after (ps)':>12} {'endpoints':>10}")
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            old = [] if before == "-" else read(before, mode, corner)
            new = read(after, mode, corner)
            for name, where, patterns in classes:
                for side in ("setup", "hold"):
                    a, _ = worst(old, side, where, patterns)
                    b, count = worst(new, side, where, patterns)
                    if b is None:
                        sys.exit(f"slack record: no {side} path for {name} in {mode} {corner}")
                    text = "-" if a is None else f"{a * 1000:.1f}"
                    print(f"{name:<44} {mode:<6} {corner:<6} {side:<6} {text:>12} {b * 1000:>12.1f} {count:>10}")


if __name__ == "__main__":
    main(sys.argv[1:])
