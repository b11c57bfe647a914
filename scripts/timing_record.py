#!/usr/bin/env python3
# Worst timing paths of a sign-off run

import argparse
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Mode, check, corner and number of endpoints in each ranking
RANKINGS = [
    ("func", "setup", "SS", 10),
    ("func", "hold", "FF", 10),
    ("shift", "setup", "SS", 5),
    ("shift", "hold", "FF", 5),
]
SIDES = {"setup": "max", "hold": "min"}
ROLES = {"setup": ("setup", "output setup"), "hold": ("hold", "output hold")}
REPORTS = {"setup": "setup.rpt", "hold": "hold.rpt"}

# Where a path fits two classes, the first in this order names it
CLASSES = ["port", "crossing", "memory output", "memory input", "unit to unit"]

# Columns of the table of endpoints near their limit
NEAR_COLUMNS = [
    ("func", "setup", "SS"),
    ("func", "hold", "SS"),
    ("func", "hold", "FF"),
    ("shift", "setup", "SS"),
    ("shift", "hold", "SS"),
    ("shift", "hold", "FF"),
]
NEAR_NS = 0.050

# Slack agreement between an own session and the sign-off, in ns
SESSION_TOLERANCE = 0.0005
# The reports print four decimals
REPORT_TOLERANCE = 0.00006

# The layout's hold repair names its buffers so
HOLD_BUFFER = re.compile(r"^hold\d+/")


class RecordError(Exception):
    pass


def say(message):
    print(f"timing record: {message}", flush=True)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{where}: '{text}' is not a number")


def read_lines(path):
    if not path.is_file():
        raise RecordError(f"missing report {path}")
    return path.read_text().splitlines()


# Read one corner's per-endpoint table
def read_facts(path):
    facts = {"slack": [], "ports": set(), "macro_pins": set(), "clock_of": {}, "worst": {}}
    ended = False
    for index, line in enumerate(read_lines(path), 1):
        where = f"{path}:{index}"
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise RecordError(f"{where}: a line follows the 'end' row")
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise RecordError(f"{where}: slack row does not parse")
            facts["slack"].append({
                "side": fields[1], "role": fields[2], "port": fields[3] == "1",
                "slack": number(fields[4], where), "end": fields[5], "start": fields[6],
            })
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise RecordError(f"{where}: worst row does not parse")
            facts["worst"][fields[1]] = number(fields[2], where)
        elif kind == "port":
            if len(fields) < 6:
                raise RecordError(f"{where}: port row does not parse")
            facts["ports"].add(fields[1])
        elif kind == "macro_pin":
            if len(fields) != 2:
                raise RecordError(f"{where}: macro_pin row does not parse")
            facts["macro_pins"].add(fields[1])
        elif kind == "sink":
            if len(fields) != 4 or "/" not in fields[2]:
                raise RecordError(f"{where}: sink row does not parse")
            facts["clock_of"][fields[2].rsplit("/", 1)[0]] = fields[1]
        elif kind == "end":
            ended = True
    if not ended:
        raise RecordError(f"{path}: no 'end' row, the table is cut short")
    for section in ("slack", "ports", "macro_pins", "clock_of"):
        if not facts[section]:
            raise RecordError(f"{path}: no {section.replace('_', ' ')} rows")
    for side in ("max", "min"):
        if side not in facts["worst"]:
            raise RecordError(f"{path}: no worst {side} row")
    return facts


# Read the clocks between which the audit found each endpoint, before any exception
def read_audit(path):
    audit = {"pairs": set(), "capture": {}}
    ended = False
    for index, line in enumerate(read_lines(path), 1):
        where = f"{path}:{index}"
        fields = line.split("\t")
        if fields[0] == "start":
            if len(fields) != 5:
                raise RecordError(f"{where}: start row does not parse")
            audit["pairs"].add((fields[3], fields[4]))
        elif fields[0] == "before-pair":
            if len(fields) < 4:
                raise RecordError(f"{where}: before-pair row does not parse")
            for pin in fields[3:]:
                audit["capture"].setdefault(pin, set()).add(fields[2])
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise RecordError(f"{path}: no 'end' row, the audit is cut short")
    if not audit["pairs"] or not audit["capture"]:
        raise RecordError(f"{path}: no start or before-pair rows")
    return audit


# Split a timing report into paths
def split_paths(lines, source, first_line=1):
    paths = []
    current = None
    for index, line in enumerate(lines, first_line):
        if line.startswith("Startpoint: "):
            if current is not None and current["slack"] is None:
                raise RecordError(f"{source}:{index}: the path of {current['start']} has no slack line")
            current = {"start": line.split()[1], "group": None, "type": None, "lines": [], "slack": None,
                       "at": index}
            paths.append(current)
        if current is None:
            continue
        current["lines"].append(line)
        if line.startswith("Path Group: "):
            current["group"] = line.split(": ", 1)[1]
        elif line.startswith("Path Type: "):
            current["type"] = line.split(": ", 1)[1]
        elif re.search(r"\bslack \((MET|VIOLATED)\)", line):
            if current["slack"] is not None:
                raise RecordError(f"{source}:{index}: a second slack line in one path")
            current["slack"] = number(line.split()[0], f"{source}:{index}")
    if paths and paths[-1]["slack"] is None:
        raise RecordError(f"{source}: the last path has no slack line, the report is cut short")
    for found in paths:
        if found["group"] is None or found["type"] not in ("max", "min"):
            raise RecordError(f"{source}:{found['at']}: the path has no group or type line")
        found["steps"] = path_steps(found, source)
    return paths


# The rows of a path up to its data arrival, and the check's own time
def path_steps(found, source):
    steps = []
    arrived = False
    for line in found["lines"]:
        if "data arrival time" in line:
            arrived = True
            continue
        if arrived:
            check = re.match(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+library (setup|hold) time", line)
            if check:
                found["check"] = abs(number(check.group(1), source))
            continue
        tokens = line.split()
        edges = [at for at, token in enumerate(tokens) if token in ("^", "v")]
        if not edges or len(tokens) <= edges[0] + 1:
            continue
        edge = edges[0]
        values = [number(token, f"{source}:{found['at']}") for token in tokens[:edge]]
        if len(values) not in (2, 3, 5):
            raise RecordError(f"{source}:{found['at']}: a row does not parse: {line.strip()}")
        rest = tokens[edge + 1:]
        steps.append({
            "pin": rest[0], "note": " ".join(rest[1:]), "output": len(values) == 5,
            "fanout": int(values[0]) if len(values) == 5 else 0, "delay": values[-2], "time": values[-1],
            "line": line,
        })
    if not arrived:
        raise RecordError(f"{source}:{found['at']}: the path has no data arrival line")
    return steps


# Cells, cell delay and wire delay of the data part of a path
def path_detail(found, source):
    steps = found["steps"]
    start = found["start"]
    launch = None
    for at, step in enumerate(steps):
        if step["pin"] == start and step["note"] == "(in)":
            launch = at
            break
        if step["pin"].startswith(start + "/"):
            launch = at + 1
            break
    if launch is None:
        raise RecordError(f"{source}:{found['at']}: no row of the startpoint {start}")
    data = steps[launch:]
    if len(data) < 2 or not data[0]["output"] or data[-1]["output"]:
        raise RecordError(f"{source}:{found['at']}: the path of {start} has no launch or no endpoint row")
    outputs = [step for step in data if step["output"]]
    hold_buffers = [step for step in outputs if HOLD_BUFFER.match(step["pin"])]
    return {
        "end": data[-1]["pin"], "depth": len(outputs) - 1,
        "cell": sum(step["delay"] for step in outputs),
        "wire": sum(step["delay"] for step in data if not step["output"]),
        "launch_delay": data[0]["delay"], "fanout": max(step["fanout"] for step in outputs),
        "hold_buffers": len(hold_buffers), "hold_delay": sum(step["delay"] for step in hold_buffers),
        "cells": [step["note"].strip("()") for step in outputs[1:]],
        "check": found.get("check"),
    }


# Read an own session's log: the worst path to each endpoint that it was asked for
def read_session(path, wanted):
    if not path.is_file():
        raise RecordError(f"missing session log {path}; run with --time")
    lines = read_lines(path)
    if "=== done" not in lines:
        raise RecordError(f"{path}: the session did not finish (no '=== done' line)")
    found = {}
    worst = {}
    current = None
    block = []
    for index, line in enumerate(lines + ["=== done"], 1):
        heading = re.match(r"^=== path (max|min) (\S+)$", line)
        if heading or line == "=== done":
            if current is not None:
                paths = split_paths(block, path, current[2] + 1)
                if not paths:
                    raise RecordError(f"{path}:{current[2]}: no path reported for {current[1]}")
                found[current[:2]] = min(paths, key=lambda piece: piece["slack"])
            current = (heading.group(1), heading.group(2), index) if heading else None
            block = []
            continue
        level = re.match(r"^=== worst (max|min) (\S+)$", line)
        if level:
            worst[level.group(1)] = number(level.group(2), f"{path}:{index}")
        elif current is not None:
            block.append(line)
    if len(worst) != 2:
        raise RecordError(f"{path}: no worst slack lines")
    for key in wanted:
        if key not in found:
            raise RecordError(f"{path}: no path for {key[0]} {key[1]}; run the sessions again (--time)")
    return found, worst


def session_script(run, mode, corner, wanted):
    sta_tcl = run / "timing" / mode / corner / "sta.tcl"
    text = "\n".join(read_lines(sta_tcl))
    libraries = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    database = re.search(r'set ::so::odb "([^"]+)"', text)
    if not libraries or not database:
        raise RecordError(f"{sta_tcl}: no library list or database")
    spef = run / "parasitics" / f"{corner}.spef"
    sdc = run / "timing" / mode / corner / "effective.sdc"
    for needed in (spef, sdc, Path(database.group(1))):
        if not needed.is_file():
            raise RecordError(f"missing {needed}")
    divider = "/"
    with open(spef) as header:
        for line in header:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                break
    reports = []
    for side, pin in wanted:
        getter = "get_ports" if "/" not in pin else "get_pins"
        reports.append(f"report_path {side} [{getter} {{{pin}}}] {{{pin}}}")
    return "\n".join([
        f"# Worst paths, {mode} at {corner}",
        f"foreach library [list {libraries.group(1)}] {{ read_liberty $library }}",
        f"read_db {database.group(1)}",
        "",
        "# Read the sign-off's own constraints, which it wrote in ns",
        "set_cmd_units -time ns -capacitance fF -resistance kohm",
        f"read_sdc {sdc}",
        f"sta::set_path_divider {divider}",
        f"read_spef {spef}",
        "sta::set_path_divider /",
        "sta::set_analysis_type_cmd on_chip_variation",
        "sta::set_recovery_removal_checks_enabled 1",
        "sta::set_gated_clk_checks_enabled 1",
        "",
        "# Report each endpoint with its input pins, so that wire and cell delays stand apart",
        "proc report_path {side pins name} {",
        '    puts "=== path $side $name"',
        "    report_checks -path_delay $side -to $pins -format full_clock_expanded \\",
        "        -fields {input_pin slew cap fanout} -digits 6",
        "}",
        'puts "=== worst max [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"',
        'puts "=== worst min [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]"',
        *reports,
        'puts "=== done"',
        "",
    ])


def run_session(run, session, mode, corner, wanted, threads):
    session.mkdir(parents=True, exist_ok=True)
    script = session / f"{mode}-{corner}.tcl"
    log = session / f"{mode}-{corner}.log"
    script.write_text(session_script(run, mode, corner, wanted))
    say(f"timing session {mode} {corner}: {len(wanted)} endpoints, log {log}")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RecordError(f"timing session {mode} {corner} exited with {result.returncode}, see {log}")


# Class of one path from its endpoint and startpoint
def path_class(row, facts, audit):
    end, start = row["end"], row["start"]
    if row["port"] or start in facts["ports"] or end in facts["ports"]:
        return "port"
    if (end, start) in audit["pairs"]:
        return "crossing"
    launch = facts["clock_of"].get(start.rsplit("/", 1)[0])
    capture = audit["capture"].get(end, set())
    if launch and len(capture) == 1 and launch not in capture:
        return "crossing"
    if start in facts["macro_pins"]:
        return "memory output"
    if end in facts["macro_pins"]:
        return "memory input"
    return "unit to unit"


# Worst row of each endpoint for one check
def worst_by_endpoint(facts, check):
    side = SIDES[check]
    worst = {}
    for row in facts["slack"]:
        if row["side"] != side or row["role"] not in ROLES[check]:
            continue
        if row["end"] not in worst or row["slack"] < worst[row["end"]]["slack"]:
            worst[row["end"]] = row
    if not worst:
        raise RecordError(f"no {check} rows")
    return worst


def ps(value):
    return f"{value * 1000:.1f}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def literal(name):
    return f"``{name}``"


# A few lines of a report's path: the heading, the data part and the check
def quote(found, limit):
    head = found["lines"][:5]
    start = next(at for at, step in enumerate(found["steps"])
                 if step["pin"].startswith(found["start"] + "/") or step["pin"] == found["start"])
    body = [step["line"] for step in found["steps"][start:]]
    if len(body) > limit:
        body = body[:limit // 2] + ["   ..."] + body[-(limit - limit // 2):]
    after = found["lines"][found["lines"].index(next(line for line in found["lines"] if "data arrival time" in line)):]
    check = [line for line in after if re.search(r"library (setup|hold) time|uncertainty|max_delay|slack \(", line)]
    return head + ["   ..."] + body + ["   ..."] + check


def main():
    parser = argparse.ArgumentParser(description="Write the record of the worst timing paths of a sign-off run.")
    parser.add_argument("--run", default="build/signoff-full", help="the sign-off run folder")
    parser.add_argument("--session", default="build/timing-record", help="folder of the own timing sessions")
    parser.add_argument("--time", action="store_true", help="run the own timing sessions before reading them")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default="runs/worst-paths.rst")
    parser.add_argument("--def", dest="layout", default="build/spc/eco/eco.def", help="the layout that the run read")
    arguments = parser.parse_args()
    run = Path(arguments.run) if Path(arguments.run).is_absolute() else ROOT / arguments.run
    session = Path(arguments.session) if Path(arguments.session).is_absolute() else ROOT / arguments.session
    out = Path(arguments.out) if Path(arguments.out).is_absolute() else ROOT / arguments.out
    try:
        text = record(run, session, arguments)
    except RecordError as error:
        print(f"timing record: {error}", file=sys.stderr)
        print("TIMING RECORD FAIL")
        return 1
    out.write_text(text)
    say(f"wrote {out}")
    return 0


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def record(run, session, arguments):
    report_path = run / "report.json"
    if not report_path.is_file():
        raise RecordError(f"missing report {report_path}")
    try:
        report = json.loads(report_path.read_text())
        figures = report["figures"]
        layout_hash = report["inputs"][arguments.layout]
        core_period = figures["period_core_clk_ns"]
    except (ValueError, KeyError) as error:
        raise RecordError(f"{report_path} does not parse or lacks an entry: {error}")

    # Read the per-endpoint tables and the audits
    facts = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            say(f"reading {mode} {corner}")
            facts[mode, corner] = read_facts(run / "timing" / mode / corner / "sta.tsv")
    audits = {mode: read_audit(run / "timing" / mode / "SS" / "audit.tsv") for mode in ("func", "shift")}

    # Compare the tables' worst slack with the run's figures
    worst_rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            cells = [mode, corner]
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise RecordError(f"{report_path}: no figure {key}")
                table_worst = facts[mode, corner]["worst"][SIDES[check]]
                if abs(figures[key] - table_worst) > 0.0000015:
                    raise RecordError(f"{key} is {figures[key]} in report.json but {table_worst} in sta.tsv")
                ranked = min(row["slack"] for row in worst_by_endpoint(facts[mode, corner], check).values())
                cells += [ps(figures[key]), ps(ranked)]
            worst_rows.append(cells)

    # Rank the endpoints, and find the worst of each class in func
    classes = {}
    rankings = []
    for mode, check, corner, count in RANKINGS:
        rows = sorted(worst_by_endpoint(facts[mode, corner], check).values(), key=lambda row: (row["slack"], row["end"]))
        for row in rows:
            row["class"] = path_class(row, facts[mode, corner], audits[mode])
        rankings.append((mode, check, corner, rows[:count]))
        if mode == "func":
            for kind in CLASSES:
                first = next((row for row in rows if row["class"] == kind), None)
                if first:
                    classes[check, kind] = first

    # Own timing sessions for the paths' cells and wires
    wanted = {}
    for mode, check, corner, rows in rankings:
        wanted.setdefault((mode, corner), []).extend((SIDES[check], row["end"]) for row in rows)
    for (check, _), row in classes.items():
        corner = "SS" if check == "setup" else "FF"
        if (SIDES[check], row["end"]) not in wanted["func", corner]:
            wanted["func", corner].append((SIDES[check], row["end"]))
    if arguments.time:
        for (mode, corner), pins in wanted.items():
            run_session(run, session, mode, corner, pins, arguments.threads)
    sessions = {}
    for (mode, corner), pins in wanted.items():
        log = session / f"{mode}-{corner}.log"
        found, worst = read_session(log, pins)
        for side in ("max", "min"):
            if abs(worst[side] - facts[mode, corner]["worst"][side]) > SESSION_TOLERANCE:
                raise RecordError(f"{log}: worst {side} slack {worst[side]} differs from the sign-off's "
                                  f"{facts[mode, corner]['worst'][side]}")
        sessions[mode, corner] = found

    # Paths of the sign-off's own reports
    reports = {}
    for mode, check, corner, _ in rankings:
        report_file = run / "timing" / mode / corner / REPORTS[check]
        reports[mode, check, corner] = split_paths(read_lines(report_file), report_file)
        if not reports[mode, check, corner]:
            raise RecordError(f"{report_file}: no paths")

    # Detail of one endpoint: the session always, the sign-off's report where it holds the path
    def detail(mode, check, corner, row):
        side = SIDES[check]
        own = sessions[mode, corner][side, row["end"]]
        if abs(own["slack"] - row["slack"]) > SESSION_TOLERANCE:
            raise RecordError(f"session slack {own['slack']} for {row['end']} differs from sta.tsv's {row['slack']}")
        result = path_detail(own, session / f"{mode}-{corner}.log")
        if result["end"] != row["end"]:
            raise RecordError(f"the session's path ends at {result['end']}, not {row['end']}")
        if row["class"] == "crossing" and own["group"] != "path delay":
            raise RecordError(f"{row['end']} counts as a crossing but is timed in group {own['group']}")
        result["source"] = "session"
        result["path"] = None
        for found in reports.get((mode, check, corner), []):
            if found["type"] != side or not found["steps"] or found["steps"][-1]["pin"] != row["end"]:
                continue
            if abs(found["slack"] - row["slack"]) > REPORT_TOLERANCE:
                continue
            from_report = path_detail(found, f"{mode}/{corner}/{REPORTS[check]}")
            if from_report["depth"] != result["depth"]:
                raise RecordError(f"{row['end']}: depth {from_report['depth']} in {REPORTS[check]} but "
                                  f"{result['depth']} in the session")
            result["source"] = "rpt"
            result["path"] = found
            break
        return result

    lines = [
        f".. Generated by scripts/timing_record.py from {shown(run)}. Do not edit by hand.",
        "",
        "Worst timing paths",
        "==================",
        "",
        f"This record is generated by ``scripts/timing_record.py`` from the whole sign-off run in ``{shown(run)}``",
        f"(verdict {report.get('verdict', '?')}, layout ``{arguments.layout}`` with SHA-256 {layout_hash[:12]}). "
        "It ranks that run's endpoints",
        "in both modes and shows what limits each class of path. You regenerate it with:",
        "",
        ".. code-block:: text",
        "",
        f"   python3 scripts/timing_record.py --run {shown(run)} --time"
        + ("" if arguments.layout == "build/spc/eco/eco.def" else f" --def {arguments.layout} --out {arguments.out}"),
        "",
        "The figures come from these files:",
        "",
        "* Slack, and the ranking: the run's per-endpoint tables (``timing/MODE/CORNER/sta.tsv``), which hold the",
        "  worst path of every endpoint.",
        "* Logic depth where the Detail column says ``rpt``: the run's ``setup.rpt`` or ``hold.rpt``. These hold",
        "  five paths per path group, so most ranked endpoints are not in them.",
        f"* Logic depth where it says ``session``, and cell and wire delay in every row: own timing sessions in",
        f"  ``{shown(session)}``, one per mode and corner, on the run's netlist, ``effective.sdc`` and",
        "  ``parasitics/CORNER.spef``. Their worst slack, and the slack of every endpoint shown, agree with the run's",
        "  tables to 0.5 ps.",
        "",
        "Logic depth counts the cells between the launching register, memory or port and the endpoint. Cell delay",
        "includes the launch's clock-to-output delay (or the port's driver model), and wire delay the wire into the",
        "endpoint. Together they are the data arrival less the launch clock's arrival. A path's class is the first",
        "of these that applies: port (an input or output port at either end), crossing (a max-delay path between",
        "two clocks), memory output, memory input, unit to unit.",
        "",
        "Worst slack",
        "-----------",
        "",
        "The run's figures (``report.json``, which takes every check type) beside the worst ranked endpoint",
        "(setup and output setup checks, or hold and output hold checks), in ps:",
        "",
    ]
    lines += table(["Mode", "Corner", "Setup (run)", "Setup (ranked)", "Hold (run)", "Hold (ranked)"], worst_rows)

    # One table per ranking
    quoted = {}
    header = ["#", "Startpoint", "Endpoint", "Class", "Depth", "Cell (ps)", "Wire (ps)", "Slack (ps)", "Detail"]
    widths = [3, 30, 30, 9, 5, 6, 6, 6, 6]
    for mode, check, corner, rows in rankings:
        title = f"{check.capitalize()}, {mode}, {corner}"
        lines += [title, "-" * len(title), ""]
        body = []
        for rank, row in enumerate(rows, 1):
            found = detail(mode, check, corner, row)
            if found["path"] is not None:
                quoted.setdefault((mode, check, corner), found["path"])
            body.append([str(rank), literal(row["start"]), literal(row["end"]), row["class"], str(found["depth"]),
                         ps(found["cell"]), ps(found["wire"]), ps(row["slack"]), found["source"]])
        lines += table(header, body, widths)

    # Worst path of each class in func
    missing = [kind for kind in CLASSES if ("hold", kind) not in classes]
    lines += ["Worst path of each class", "------------------------", "",
              "The worst endpoint of each class in func, for setup at SS and hold at FF. Hold buffers are the cells",
              "that the layout's hold repair inserted (``holdN``) on the path, with their delay."]
    if missing:
        lines += [f"No endpoint's worst hold path is of the class {' or '.join(missing)}, as crossings carry no hold",
                  "check."]
    lines += [""]
    body = []
    class_detail = {}
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        for kind in CLASSES:
            row = classes.get((check, kind))
            if row is None:
                body.append([f"{check}, {corner}", kind, "none", "", "", "", "", "", ""])
                continue
            found = detail("func", check, corner, row)
            class_detail[check, kind] = (row, found)
            buffers = f"{found['hold_buffers']}, {ps(found['hold_delay'])} ps" if found["hold_buffers"] else "none"
            body.append([f"{check}, {corner}", kind, f"{literal(row['start'])} to {literal(row['end'])}",
                         str(found["depth"]), ps(found["cell"]), ps(found["wire"]), buffers, ps(row["slack"]),
                         found["source"]])
    lines += table(["Check", "Class", "Path", "Depth", "Cell (ps)", "Wire (ps)", "Hold buffers", "Slack (ps)",
                    "Detail"], body, [8, 9, 40, 5, 6, 6, 8, 6, 6])

    # Lines of the sign-off's reports
    lines += ["Sign-off report lines", "---------------------", ""]
    for key, limit in ((("func", "setup", "SS"), 14), (("func", "hold", "FF"), 10)):
        found = quoted.get(key)
        if found is None:
            raise RecordError(f"{REPORTS[key[1]]} of {key[0]} {key[2]} holds none of the ranked paths")
        lines += [f"The worst {key[1]} path of ``timing/{key[0]}/{key[2]}/{REPORTS[key[1]]}`` that is ranked above "
                  "(times in ns):", "", ".. code-block:: text", ""]
        lines += ["   " + line.rstrip() for line in quote(found, limit)]
        lines += [""]

    # Endpoints near their limit
    lines += ["Endpoints within 50 ps", "----------------------", "",
              "Endpoints whose worst path has less than 50 ps of slack, by the class of that path, from the run's",
              "``sta.tsv``:", ""]
    counts = {}
    totals = {}
    for column in NEAR_COLUMNS:
        mode, check, corner = column
        worst = worst_by_endpoint(facts[mode, corner], check)
        totals[column] = len(worst)
        for row in worst.values():
            if row["slack"] < NEAR_NS:
                kind = path_class(row, facts[mode, corner], audits[mode])
                counts[kind, column] = counts.get((kind, column), 0) + 1
    body = [[kind] + [f"{counts.get((kind, column), 0):,}" for column in NEAR_COLUMNS] for kind in CLASSES]
    body.append(["all"] + [f"{sum(counts.get((kind, column), 0) for kind in CLASSES):,}" for column in NEAR_COLUMNS])
    body.append(["endpoints timed"] + [f"{totals[column]:,}" for column in NEAR_COLUMNS])
    lines += table(["Class"] + [f"{mode} {check} {corner}" for mode, check, corner in NEAR_COLUMNS], body)
    near_fast = sum(1 for corner in ("TT", "FF") for mode in ("func", "shift")
                    for row in worst_by_endpoint(facts[mode, corner], "setup").values() if row["slack"] < NEAR_NS)
    lines += [f"{near_fast or 'No'} endpoint{' is' if near_fast == 1 else 's are'} within 50 ps for setup at TT or "
              "FF, in either mode. Most hold slacks are small,",
              "because hold repair stops as soon as a path meets its check, so the hold columns count ordinary flops",
              "and say little about a faster grade.", ""]

    lines += speed_grade(class_detail, rankings, facts, core_period)
    lines += ["Not checked", "-----------", "",
              "TT is not ranked, and hold at SS is counted but not ranked. The classes of every corner rest on the",
              "clock pairs of the SS audits, which are the same at every corner. The own sessions report only the",
              "endpoints shown here.", ""]
    return "\n".join(lines).rstrip() + "\n"


def unit_of(pin):
    match = re.search(r"u_engine\.(u_\w+)\.", pin) or re.search(r"^(u_\w+)\.", pin)
    return match.group(1) if match else pin.split(".")[0]


# What to change first for a faster speed grade, from the worst path of each class
def speed_grade(class_detail, rankings, facts, core_period):
    lines = ["Faster speed grade", "------------------", "",
             f"A faster grade shortens core_clk from {core_period * 1000:.1f} ps. The lane clocks, pclk and the "
             "600 ps crossing bound stay",
             "as they are, so the core_clk paths lose margin first. Hold does not depend on the period.", ""]

    def paragraph(title, text):
        lines.extend([textwrap.fill(f"**{title}.** " + text, width=115, break_long_words=False,
                                    break_on_hyphens=False), ""])

    if ("setup", "unit to unit") in class_detail:
        row, found = class_detail["setup", "unit to unit"]
        adders = sum(1 for cell in found["cells"] if cell.startswith(("FA", "HA", "MAJ")))
        units = sorted({unit_of(ranked["end"]) for mode, check, corner, rows in rankings
                        if (mode, check) == ("func", "setup") for ranked in rows if ranked["class"] == "unit to unit"})
        paragraph("Unit to unit", (
            f"The worst register-to-register path runs in {unit_of(row['end'])} from {literal(row['start'])}. "
            f"It has {found['depth']} cells, {adders} of them full adders, with {ps(found['cell'])} ps in the "
            f"cells and {ps(found['wire'])} ps in the wires. The other unit-to-unit paths of the setup ranking, in "
            f"{' and '.join([', '.join(units[:-1]), units[-1]] if len(units) > 1 else units)}, are arithmetic of the same kind: chains of adder and AND-OR carry cells with "
            "short wires, so placement has little left to give. The first change is the adder structure, a "
            "parallel-prefix carry in place of the ripple of carry cells. A second stage comes after that, "
            "since every stage added in the canceller loop delays the update."))
    if ("setup", "memory input") in class_detail:
        row, found = class_detail["setup", "memory input"]
        text = (f"The worst memory input path ends at {literal(row['end'])}, from {literal(row['start'])}. It has "
                f"{found['depth']} cells, one of which drives {found['fanout']} loads, and the bank's own setup time "
                f"takes {ps(found['check'] or 0)} ps of the cycle. The first change is a register for the read "
                "address beside each bank, so that the address logic gets a cycle of its own and a flop drives "
                "the macro pin.")
        if ("hold", "memory input") in class_detail:
            hold_row, hold_found = class_detail["hold", "memory input"]
            text += (f" Hold at the bank inputs is tight too: {literal(hold_row['end'])}"
                     f" leaves {ps(hold_row['slack'])} ps at FF against the bank's {ps(hold_found['check'] or 0)} ps"
                     " hold time, so any logic taken off the address path must not take its delay with it.")
        paragraph("Memory input", text)
    if ("setup", "memory output") in class_detail:
        row, found = class_detail["setup", "memory output"]
        paragraph("Memory output", (
            f"The worst memory output path starts at {literal(row['start'])}, whose clock-to-output delay is "
            f"{ps(found['launch_delay'])} ps with the memories' 10% derate, "
            f"{100 * found['launch_delay'] / core_period:.0f}% of the cycle. It reaches {literal(row['end'])} "
            f"through {found['depth']} cells and leaves {ps(row['slack'])} ps. The class keeps the most margin "
            "of the core_clk classes, but the memory's clock-to-output cannot be shortened, so the first change "
            "once a faster grade takes that margin is a register on the read data ahead of the logic behind it."))
    if ("setup", "crossing") in class_detail:
        row, found = class_detail["setup", "crossing"]
        text = (f"The worst crossing, {literal(row['start'])} to {literal(row['end'])}, has {found['depth']} cells "
                f"against the 600 ps bound, and {found['hold_buffers']} of them are hold buffers worth "
                f"{ps(found['hold_delay'])} ps.")
        lane_hold = [entry for entry in facts["func", "FF"]["slack"]
                     if entry["side"] == "min" and entry["end"] == row["end"]]
        if found["hold_buffers"] and lane_hold:
            worst = min(lane_hold, key=lambda entry: entry["slack"])
            text += (f" They serve the hold of the lane-side path into the same memory input, from "
                     f"{literal(worst['start'])}, which leaves {ps(worst['slack'])} ps at FF.")
        text += (" The start is the frame length register, which is static while the lanes are disabled, so the "
                 "bound is tighter than this path needs. The bound does not follow core_clk, so a faster grade "
                 "leaves the crossings as they are. If they must gain margin, the first change is to move the hold "
                 "buffers onto the lane-side branch, or to copy the frame length into each lane domain so that the "
                 "parity and frame logic start from a lane register.")
        paragraph("Crossing", text)
    if ("setup", "port") in class_detail:
        row, found = class_detail["setup", "port"]
        samples = [entry for entry in facts["func", "SS"]["slack"]
                   if entry["side"] == "max" and entry["role"] == "output setup" and entry["end"].startswith("smp_")]
        text = (f"The worst port path for setup is {literal(row['start'])} to {literal(row['end'])}, with "
                f"{ps(row['slack'])} ps, {found['depth']} cells and {ps(found['wire'])} ps of wire. Scan ports are "
                "budgeted at 30% of their chain's period, so their budget shrinks with core_clk.")
        if samples:
            worst = min(samples, key=lambda entry: entry["slack"])
            text += (f" The sample outputs keep their 300 ps, so their margin ({ps(worst['slack'])} ps at "
                     f"{literal(worst['end'])}) falls one for one with the period, and they are the first ports to "
                     "watch. Even so they have several times the margin of the core paths, so no port needs a change "
                     "first.")
        hold = class_detail.get(("hold", "port"))
        if hold:
            hold_row, hold_found = hold
            text += (f" The worst hold of all is a port: {literal(hold_row['start'])} to {literal(hold_row['end'])}, "
                     f"{hold_found['depth']} cells and {ps(hold_row['slack'])} ps at FF, because the bus inputs' "
                     "early budget is 0 ps from the mean clock arrival.")
        paragraph("Port", text)
    return lines


if __name__ == "__main__":
    sys.exit(main())
