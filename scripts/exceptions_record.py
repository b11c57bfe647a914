#!/usr/bin/env python3
# Timing exceptions and the endpoints they cover

import argparse
import difflib
import hashlib
import json
import re
import subprocess
import sys
from itertools import product
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SDC = "constraints/spc.sdc"

# Commands that the audit counts, and those that remove paths in other ways
PATH_EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups")
OTHER_EXCEPTIONS = ("set_case_analysis", "set_disable_timing")
OBJECT_OPTIONS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to")


class RecordError(Exception):
    pass


def say(message):
    print(f"exceptions record: {message}", file=sys.stderr, flush=True)


# Split a Tcl command into words, keeping braces and brackets whole
def tcl_words(text, where):
    words = []
    word = ""
    depth = 0
    for character in text:
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
            if depth < 0:
                raise RecordError(f"{where}: unbalanced '{character}'")
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth != 0:
        raise RecordError(f"{where}: unbalanced braces or brackets")
    if word:
        words.append(word)
    return words


# Every exception command of the SDC, with its loops and the branch it sits in
def read_exceptions(lines, name):
    found = []
    blocks = []
    objects = {}
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{name}:{number}"
        if not line or line.startswith("#"):
            continue
        # Keep object lists, which the exceptions name by variable
        named = re.match(r"^set\s+(\w+)\s+(\[get_\w+ .*\])$", line)
        if named:
            objects[named.group(1)] = named.group(2)
        opening = line.count("{") - line.count("}")
        if re.match(r"^\}\s*else\s*\{$", line):
            if not blocks or blocks[-1][0] != "if":
                raise RecordError(f"{where}: else without if")
            blocks[-1] = ("else", blocks[-1][1])
            continue
        command = line.split()[0]
        if command in PATH_EXCEPTIONS + OTHER_EXCEPTIONS:
            loops = [(block[1], block[2]) for block in blocks if block[0] == "foreach"]
            branches = [block for block in blocks if block[0] in ("if", "else")]
            text = re.sub(r"\$(\w+)\b", lambda match: objects.get(match.group(1), match.group(0)), line)
            found.append({"line": number, "command": command, "text": text, "source": line, "loops": loops,
                          "scope": scope(branches, where)})
        if opening > 0:
            loop = re.match(r"^foreach\s+(\w+)\s+\{([^}]*)\}\s*\{$", line)
            branch = re.match(r"^if\s+\{(.*)\}\s*\{$", line)
            if loop:
                blocks.append(("foreach", loop.group(1), loop.group(2).split()))
            elif branch:
                blocks.append(("if", branch.group(1)))
            else:
                blocks.extend([("other",)] * opening)
        elif opening < 0:
            if len(blocks) < -opening:
                raise RecordError(f"{where}: more closing braces than open blocks")
            del blocks[opening:]
    if blocks:
        raise RecordError(f"{name}: {len(blocks)} blocks are not closed")
    if not found:
        raise RecordError(f"{name}: no exception commands")
    return found


# Which runs see a command: the layout (no sign-off mode), the sign-off modes, or both
def scope(branches, where):
    for kind, condition in branches:
        match = re.match(r'^\$signoff_mode\s+(ne|eq)\s+""$', condition.strip())
        if not match:
            raise RecordError(f"{where}: cannot tell which runs see the condition '{condition}'")
        signoff = (match.group(1) == "ne") == (kind == "if")
        return "sign-off" if signoff else "layout"
    return "every"


# One row per loop value, with options and objects spelled out
def expand(exception, name):
    rows = []
    names = [variable for variable, _ in exception["loops"]]
    for values in product(*[items for _, items in exception["loops"]]) or [()]:
        text = exception["text"]
        for variable, value in zip(names, values):
            text = re.sub(r"\$\{?" + variable + r"\}?\b", value, text)
        words = tcl_words(text, f"{name}:{exception['line']}")[1:]
        # A case analysis's level shows in the mode columns
        if exception["command"] == "set_case_analysis":
            words = words[1:]
        options, objects = [], {}
        at = 0
        while at < len(words):
            word = words[at]
            if word in OBJECT_OPTIONS:
                if at + 1 >= len(words):
                    raise RecordError(f"{name}:{exception['line']}: {word} has no value")
                objects[word] = words[at + 1]
                at += 2
                continue
            options.append(word)
            at += 1
        rows.append({"values": dict(zip(names, values)), "options": " ".join(options),
                     "from": objects.get("-from", ""), "to": objects.get("-to", ""),
                     "through": objects.get("-through", "")})
    return rows


# The audit's 'covers' rows: command, the SDC lines of the call (innermost first) and the endpoints
def read_covers(path, sdc_name):
    if not path.is_file():
        raise RecordError(f"missing report {path}")
    covers = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "covers":
            continue
        if len(fields) != 4 or not fields[3].isdigit():
            raise RecordError(f"{path}:{number}: covers row does not parse")
        site = fields[2].split("|")[0]
        match = re.match(r"^(.*):(\d+)$", site)
        if not match or Path(match.group(1)).name != sdc_name:
            raise RecordError(f"{path}:{number}: covers row names no line of {sdc_name}: {site}")
        covers.setdefault((fields[1], int(match.group(2))), []).append(int(fields[3]))
    if not ended:
        raise RecordError(f"{path}: no 'end' row, the audit is cut short")
    if not covers:
        raise RecordError(f"{path}: no covers rows")
    return covers


def timed_endpoints(path):
    pins = {line.split("\t")[1] for line in path.read_text().splitlines() if line.startswith("timed\t")}
    if not pins:
        raise RecordError(f"{path}: no timed rows")
    return len(pins)


def effective_exceptions(path):
    if not path.is_file():
        raise RecordError(f"missing report {path}")
    return sum(1 for line in path.read_text().splitlines() if line.split(" ")[0] in PATH_EXCEPTIONS)


# The level at which each port is held, as the timer wrote it back
def case_levels(path):
    levels = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]$", line)
        if match:
            levels[match.group(2)] = match.group(1)
    return levels


# Text of the SDC as the run read it: the file itself, or the commit whose hash the run recorded
def signed_off_text(path, expected):
    text = path.read_text()
    if hashlib.sha256(text.encode()).hexdigest() == expected:
        return text, None
    try:
        commits = subprocess.run(["git", "-C", str(ROOT), "log", "--format=%H", "--", SDC], capture_output=True,
                                 text=True, check=True).stdout.split()
    except (OSError, subprocess.CalledProcessError) as error:
        raise RecordError(f"{SDC} differs from the signed-off version and git cannot be asked: {error}")
    for commit in commits:
        old = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{SDC}"], capture_output=True).stdout
        if hashlib.sha256(old).hexdigest() == expected:
            return old.decode(), commit[:7]
    raise RecordError(f"{SDC} differs from the version that the run read (SHA-256 {expected[:12]}...), "
                      "and no commit holds that version")


# Map the signed-off version's command lines to the present file's
def line_map(old_lines, new_lines):
    mapping = {}
    matcher = difflib.SequenceMatcher(a=old_lines, b=new_lines, autojunk=False)
    for block in matcher.get_matching_blocks():
        for offset in range(block.size):
            mapping[block.a + offset + 1] = block.b + offset + 1
    return mapping


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="List the SDC's timing exceptions with the endpoints they cover.")
    parser.add_argument("--run", default="build/signoff-full", help="the sign-off run folder")
    parser.add_argument("--sdc", default=SDC)
    arguments = parser.parse_args()
    try:
        print(record(arguments))
    except RecordError as error:
        print(f"exceptions record: {error}", file=sys.stderr)
        print("EXCEPTIONS RECORD FAIL", file=sys.stderr)
        return 1
    return 0


def record(arguments):
    run = Path(arguments.run) if Path(arguments.run).is_absolute() else ROOT / arguments.run
    sdc = Path(arguments.sdc) if Path(arguments.sdc).is_absolute() else ROOT / arguments.sdc
    report_path = run / "report.json"
    if not report_path.is_file():
        raise RecordError(f"missing report {report_path}")
    try:
        report = json.loads(report_path.read_text())
        figures = report["figures"]
        expected = {key: figures[key] for key in ("exceptions", "excepted_endpoints", "timed_endpoints")}
        signed_hash = report["inputs"][SDC]
    except (ValueError, KeyError) as error:
        raise RecordError(f"{report_path} does not parse or lacks a figure: {error}")
    if not sdc.is_file():
        raise RecordError(f"missing constraints {sdc}")

    # Find the commands in the present file, and where the run saw them
    say(f"reading {sdc}")
    text, commit = signed_off_text(sdc, signed_hash)
    present_lines = sdc.read_text().splitlines()
    signed_lines = text.splitlines()
    mapping = line_map(signed_lines, present_lines)
    present = read_exceptions(present_lines, sdc.name)
    signed = read_exceptions(signed_lines, sdc.name)
    if [item["command"] for item in present] != [item["command"] for item in signed]:
        raise RecordError(f"{sdc.name}: its exception commands differ from the version that the run read")
    for old, new in zip(signed, present):
        if mapping.get(old["line"]) != new["line"] or old["source"] != new["source"]:
            raise RecordError(f"{sdc.name}:{new['line']}: the command differs from line {old['line']} of the version "
                              "that the run read")

    covers = {mode: read_covers(run / "timing" / mode / "SS" / "audit.tsv", sdc.name) for mode in ("func", "shift")}
    levels = {mode: case_levels(run / "timing" / mode / "SS" / "effective.sdc") for mode in ("func", "shift")}
    used = {mode: set() for mode in covers}
    rows = []
    sums = {"func": 0, "shift": 0}
    for old, new in zip(signed, present):
        expanded = expand(new, sdc.name)
        counts = {}
        for mode in ("func", "shift"):
            key = (old["command"], old["line"])
            found = covers[mode].get(key)
            if new["command"] in OTHER_EXCEPTIONS or new["scope"] == "layout":
                if found:
                    raise RecordError(f"{sdc.name}:{new['line']}: the audit has covers rows for a command it should "
                                      "not count")
                counts[mode] = [None] * len(expanded)
                continue
            if found is None or len(found) != len(expanded):
                raise RecordError(f"{sdc.name}:{new['line']}: {len(expanded)} calls but "
                                  f"{0 if found is None else len(found)} covers rows in {mode}")
            used[mode].add(key)
            counts[mode] = found
            sums[mode] += sum(found)
        for at, row in enumerate(expanded):
            if new["command"] == "set_case_analysis":
                note = "sign-off only"
            elif new["scope"] == "layout":
                note = "layout only, not read in sign-off"
            else:
                note = ""
            cells = []
            for mode in ("func", "shift"):
                value = counts[mode][at]
                if new["command"] == "set_case_analysis":
                    port = re.search(r"get_ports \{?(\w+)", row["options"])
                    if not port or port.group(1) not in levels[mode]:
                        raise RecordError(f"{sdc.name}:{new['line']}: no level for this port in {mode}'s effective.sdc")
                    cells.append(f"held at {levels[mode][port.group(1)]}")
                else:
                    cells.append("" if value is None else f"{value:,}")
            rows.append([str(new["line"]), new["command"], row["options"].replace("*", r"\*"),
                         row["from"].replace("*", r"\*"), row["to"].replace("*", r"\*"), *cells, note])
    for mode in covers:
        left = set(covers[mode]) - used[mode]
        if left:
            raise RecordError(f"{mode} audit covers rows for lines {sorted(line for _, line in left)} that hold no "
                              "exception of the SDC")

    # Reconcile with the run's figures
    total = sums["func"] + sums["shift"]
    if total != expected["excepted_endpoints"]:
        raise RecordError(f"covers add up to {total}, but the run counts {expected['excepted_endpoints']} excepted "
                          "endpoints")
    merged = {mode: effective_exceptions(run / "timing" / mode / "SS" / "effective.sdc") for mode in ("func", "shift")}
    if any(count != expected["exceptions"] for count in merged.values()):
        raise RecordError(f"the timer holds {merged} exceptions, but the run counts {expected['exceptions']}")
    timed = {mode: timed_endpoints(run / "timing" / mode / "SS" / "audit.tsv") for mode in ("func", "shift")}
    if sum(timed.values()) != expected["timed_endpoints"]:
        raise RecordError(f"timed endpoints add up to {sum(timed.values())}, but the run counts "
                          f"{expected['timed_endpoints']}")
    calls = sum(1 for row in rows if row[1] in PATH_EXCEPTIONS and row[5])
    read = sum(1 for item in present if item["command"] in PATH_EXCEPTIONS and item["scope"] != "layout")
    layout = sum(1 for item in present if item["command"] in PATH_EXCEPTIONS and item["scope"] == "layout")

    lines = rst_table(["Line", "Command", "Options", "From", "To", "Func", "Shift", "Note"], rows)
    origin = f", as signed off at commit {commit} and found by line in the present file" if commit else ""
    lines += [
        "",
        f"Endpoints covered, from the 'covers' rows of the audits in {run.name}/timing/func/SS and "
        f"{run.name}/timing/shift/SS{origin}: "
        f"{sums['func']:,} in func and {sums['shift']:,} in shift, {total:,} in all, which is the run's "
        f"excepted_endpoints ({expected['excepted_endpoints']:,}). Each call counts every endpoint that it reaches, "
        "so an endpoint covered by a maximum delay and by its hold false path counts twice, and one reached from "
        "two reset ports counts once for each.",
        "",
        f"The {read} path exception lines that sign-off reads make {calls} calls in each mode, and the {layout} "
        "layout-only lines none. The timer merges "
        f"calls of one kind and value into {merged['func']} commands in func and {merged['shift']} in shift "
        "(effective.sdc), the run's exceptions figure "
        f"({expected['exceptions']}). The run's {expected['timed_endpoints']:,} timed endpoints are the distinct "
        f"endpoints timed for setup in each mode added up: {timed['func']:,} in func and {timed['shift']:,} in shift.",
    ]
    say(f"{len(present)} commands, {total} excepted endpoints, reconciled with {report_path}")
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
