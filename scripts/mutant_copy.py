#!/usr/bin/env python3
# Mutated copy of the RTL

import argparse
import difflib
import filecmp
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent


@dataclass
class Mutant:
    file: str
    line: str
    old: str
    new: str
    instance: str = ""


# The numbers are those of the sign-off's mutant list. Each change is one expression of one line.
MUTANTS = {
    "106": Mutant(
        file="rtl/spc_engine_nco.sv",
        line="next_index <= next_index + 2'd1;",
        old="next_index + 2'd1",
        new="{~next_index[1], next_index[0]} + 2'd1",
        instance="spc.gen_engine[2].u_engine.u_nco"),
    # The unpack's sample_slot register drives nothing but this port of the engines, so a constant here is the
    # register's output stuck at 1 for every reader.
    "13": Mutant(
        file="rtl/spc.sv",
        line=".sample_slot      (sample_slot),",
        old="(sample_slot)",
        new="(1'b1)"),
    # The enable of the assignment to live[1] of engine 2 is stuck at 1. That assignment comes after the reset
    # branch, so the flag takes live[0] && !mode_switch in reset as well, which the reset branch here now writes.
    "100": Mutant(
        file="rtl/spc_engine.sv",
        line=" live[k] <= 1'b0;",
        old="1'b0",
        new="k == 1 ? live[k - 1] && !mode_switch : 1'b0",
        instance="spc.gen_engine[2].u_engine"),
    # Not equivalent: void samples of engine 2 read in the window of a switch get a prediction and a write-back
    "100-live": Mutant(
        file="rtl/spc_engine.sv",
        line="live[k] <= live[k - 1] && !mode_switch;",
        old="live[k - 1] && !mode_switch",
        new="1'b1",
        instance="spc.gen_engine[2].u_engine"),
    # Not equivalent: every group of engine 2 takes correction slot 0
    "106-stuck": Mutant(
        file="rtl/spc_engine_nco.sv",
        line="next_index <= next_index + 2'd1;",
        old="next_index + 2'd1",
        new="2'd0",
        instance="spc.gen_engine[2].u_engine.u_nco"),
    # spc6's list: the switch term of engine 5's template write enable is held at 1. The extra write comes in the
    # cycle after a switch edge, while the clear has every bank's write port.
    "spc6-100": Mutant(
        file="rtl/spc_engine_update.sv",
        line="write_enable <= delta_valid && !mode_switch;",
        old="!mode_switch",
        new="1'b1",
        instance="spc6.gen_engine[5].u_engine.u_update"),
    # Not equivalent: engine 5 writes its banks in every cycle outside the clear
    "spc6-100-enable": Mutant(
        file="rtl/spc_engine_update.sv",
        line="write_enable <= delta_valid && !mode_switch;",
        old="delta_valid && !mode_switch",
        new="1'b1",
        instance="spc6.gen_engine[5].u_engine.u_update"),
}

CONFIG = "spc_mutant"
LIBRARY = "mutant"


def fail(message):
    print(f"mutant copy: {message}")
    sys.exit(1)


def sources(rtl):
    words = []
    for line in (rtl / "files.f").read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            words.append(line)
    return words


def mutate(text, mutant):
    lines = text.splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if mutant.line in line]
    if len(hits) != 1:
        fail(f"'{mutant.line}' is on {len(hits)} lines of {mutant.file}, not on one")
    number = hits[0]
    if lines[number].count(mutant.old) != 1:
        fail(f"'{mutant.old}' is not once on line {number + 1} of {mutant.file}")
    lines[number] = lines[number].replace(mutant.old, mutant.new)
    return "".join(lines), number + 1


def check_one_change(before, after, mutant):
    changed = [line for line in difflib.unified_diff(before.splitlines(), after.splitlines(), lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    removed = [line[1:] for line in changed if line.startswith("-")]
    added = [line[1:] for line in changed if line.startswith("+")]
    if len(removed) != 1 or len(added) != 1:
        fail(f"{len(removed)} lines removed and {len(added)} added, not one of each")

    # Strip what the two lines share at both ends, which must leave the two expressions
    old_line, new_line = removed[0], added[0]
    start = 0
    while start < min(len(old_line), len(new_line)) and old_line[start] == new_line[start]:
        start += 1
    end = 0
    while (end < min(len(old_line), len(new_line)) - start
           and old_line[len(old_line) - 1 - end] == new_line[len(new_line) - 1 - end]):
        end += 1
    old_part = old_line[start:len(old_line) - end]
    new_part = new_line[start:len(new_line) - end]
    if old_part not in mutant.old or new_part not in mutant.new:
        fail(f"the change '{old_part}' -> '{new_part}' lies outside '{mutant.old}'")
    print(f"mutant copy: - {old_line.strip()}")
    print(f"mutant copy: + {new_line.strip()}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the RTL with one mutant in it")
    parser.add_argument("--rtl", type=Path, default=REPOSITORY / "rtl",
                        help="RTL folder to copy, with its files.f (default: the committed rtl)")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    mutant = MUTANTS[arguments.mutant]
    folder = arguments.folder.resolve()
    rtl = arguments.rtl.resolve()
    if not (rtl / "files.f").is_file():
        fail(f"{rtl}/files.f is missing")

    # Copy the RTL
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(rtl, folder / "rtl")
    print(f"mutant copy: {arguments.mutant} of {rtl} into {folder}")

    # Change one expression of one file
    source = rtl / Path(mutant.file).relative_to("rtl")
    original = source.read_text()
    changed, line = mutate(original, mutant)
    check_one_change(original, changed, mutant)
    if mutant.instance:
        # Only one instance takes the change: the changed file goes into a library of its own, and a
        # configuration binds that instance to it. The other instances keep the original module.
        target = folder / LIBRARY / Path(mutant.file).name
        target.parent.mkdir()
        target.write_text(changed)
        (folder / "lib.map").write_text(f"library {LIBRARY} {LIBRARY}/{target.name};\n")
        (folder / "config.sv").write_text(
            f"config {CONFIG};\n"
            f"    design work.{mutant.instance.split('.')[0]};\n"
            f"    default liblist work;\n"
            f"    instance {mutant.instance} liblist {LIBRARY} work;\n"
            f"endconfig\n")
        print(f"mutant copy: {source}:{line} in {mutant.instance} alone, by configuration {CONFIG}")
    else:
        (folder / mutant.file).write_text(changed)
        print(f"mutant copy: {source}:{line} in every instance")

    # Check that the rest of the copy is the RTL it was taken from
    comparison = filecmp.dircmp(rtl, folder / "rtl")
    differing = comparison.diff_files + comparison.left_only + comparison.right_only
    expected = [] if mutant.instance else [Path(mutant.file).name]
    if sorted(differing) != expected:
        fail(f"files that differ from {rtl}: {differing}")

    # List the sources of the copy in the order of files.f
    words = [str(folder / word) if not word.startswith(("+", "-")) else word for word in sources(rtl)]
    (folder / "files.f").write_text("\n".join(words) + "\n")


if __name__ == "__main__":
    main()
