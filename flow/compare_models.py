"""Timing models against the flat timing of the layout"""

import argparse
import fnmatch
import sys
from collections import defaultdict

OPTIMISTIC_PS = 2.0
# No pulse width of a model may ask for less than flat timing
PULSE_OPTIMISTIC_PS = 0.0
CLOSE_PS = 5.0
CLASSES = ("input", "output", "clock_to_output", "pulse_width", "clock_pin")


def read_figures(path):
    figures = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5 or words[0] not in CLASSES:
                sys.exit(f"compare models: {path}:{number}: cannot read: {line.strip()}")
            kind, name, figure, value, clocks = words
            figures[(kind, name, figure)] = (None if value == "none" else float(value), clocks)
    if not figures:
        sys.exit(f"compare models: no figures in {path}")
    return figures


def read_causes(path):
    """Named causes of pessimism: class, clock, object and figure patterns, then the cause after '|'"""
    causes = []
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            patterns, cause = line.split("|", 1)
            words = patterns.split()
            if len(words) != 4:
                sys.exit(f"compare models: cannot read cause: {line.strip()}")
            causes.append((words, cause.strip()))
    return causes


def optimism(kind, figure, flat, model):
    """How much the model promises beyond flat timing, in ps; negative where it is more pessimistic"""
    if kind in ("input", "output", "pulse_width"):
        return model - flat
    if figure.startswith("late"):
        return flat - model
    if figure.startswith("early"):
        return model - flat
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare timing models with flat timing.")
    parser.add_argument("--causes", required=True)
    parser.add_argument("runs", nargs="+", help="CORNER:MODE:FLAT:MODEL")
    arguments = parser.parse_args()
    causes = read_causes(arguments.causes)

    failures = []
    rows = defaultdict(lambda: {"count": 0, "optimistic": None, "pessimistic": None, "causes": set()})
    for run in arguments.runs:
        corner, mode, flat_path, model_path = run.split(":")
        flat, model = read_figures(flat_path), read_figures(model_path)
        print(f"{corner} {mode}: {len(flat)} flat figures, {len(model)} model figures")
        for key in sorted(set(flat) | set(model)):
            kind, name, figure = key
            if key not in flat or key not in model:
                failures.append(f"{corner} {mode} {kind} {name} {figure}: in one timing only")
                continue
            (flat_value, clocks), (model_value, _) = flat[key], model[key]
            if flat_value is None and model_value is None:
                continue
            if flat_value is None or model_value is None:
                failures.append(f"{corner} {mode} {kind} {name} {figure}: flat {flat_value}, model {model_value}")
                continue
            if figure.startswith("slew"):
                continue
            difference = optimism(kind, figure, flat_value, model_value)
            clock = name if kind in ("pulse_width", "clock_pin") else clocks
            edge = figure.rsplit("_", 1)[0] if kind != "pulse_width" else figure
            row = rows[(kind, clock, edge)]
            row["count"] += 1
            if row["optimistic"] is None or difference > row["optimistic"][0]:
                row["optimistic"] = (difference, f"{name} {figure} {corner} {mode}")
            if row["pessimistic"] is None or difference < row["pessimistic"][0]:
                row["pessimistic"] = (difference, f"{name} {figure} {corner} {mode}")
            limit = PULSE_OPTIMISTIC_PS if kind == "pulse_width" else OPTIMISTIC_PS
            if difference > limit:
                failures.append(f"{corner} {mode} {kind} {name} {figure}: model {difference:.1f} ps optimistic "
                                f"(flat {flat_value:.1f}, model {model_value:.1f})")
            elif difference < -CLOSE_PS:
                named = [cause for patterns, cause in causes
                         if all(fnmatch.fnmatchcase(value, pattern)
                                for value, pattern in zip((kind, clocks, name, figure), patterns))]
                if named:
                    row["causes"].add(named[0])
                else:
                    failures.append(f"{corner} {mode} {kind} {name} {figure}: model {-difference:.1f} ps "
                                    f"pessimistic with no named cause (flat {flat_value:.1f}, model {model_value:.1f})")

    # Largest differences by class, clock and figure
    print(f"{'class':<16} {'clock':<28} {'figure':<10} {'figures':>7} {'most optimistic (ps)':>22}  "
          f"{'most pessimistic (ps)':>22}  where")
    for (kind, clock, edge), row in sorted(rows.items()):
        most, where = row["optimistic"]
        least, least_where = row["pessimistic"]
        print(f"{kind:<16} {clock:<28} {edge:<10} {row['count']:>7} {most:>22.1f}  {-least:>22.1f}  "
              f"{where} / {least_where}")
        for cause in sorted(row["causes"]):
            print(f"{'':<16} cause: {cause}")

    for failure in failures[:50]:
        print("FAIL", failure)
    if len(failures) > 50:
        print(f"FAIL ... and {len(failures) - 50} more")
    print("models: " + (f"failed ({len(failures)})" if failures else "every figure within bounds"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
