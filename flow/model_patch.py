"""Timing model with the flat timing's pulse widths and bounds"""

import math
import sys


# The driver sees the model's pin as one load, and the flat net as wires and loads, which moved the pulse width
# at the pin by up to 0.2 ps in the model check: the model's pulse widths carry this margin above flat timing.
PULSE_MARGIN_PS = 0.5


def round_up(value):
    return math.ceil(value * 100.0 - 1e-6) / 100.0


def numbers(text):
    return ",".join(f"{value:.2f}" for value in text)


def read_rows(path, width):
    rows = []
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != width:
                sys.exit(f"model patch: cannot read line of {path}: {line.strip()}")
            rows.append(words)
    return rows


def pin_span(lines, port):
    """First and last line of a pin group"""
    for first, line in enumerate(lines):
        if line.strip() == f'pin("{port}") {{':
            depth = 0
            for last in range(first, len(lines)):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    return first, last
    sys.exit(f"model patch: no pin {port} in the model")


def timing_groups(lines, first, last):
    """Spans of the timing groups directly inside a pin group"""
    spans, number = [], first + 1
    while number < last:
        if lines[number].strip() == "timing() {":
            depth = 0
            for end in range(number, last):
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    spans.append((number, end))
                    break
            number = end
        number += 1
    return spans


def attribute(lines, span, name):
    for line in lines[span[0]:span[1]]:
        words = line.strip().rstrip(";").split(" : ")
        if len(words) == 2 and words[0] == name:
            return words[1].strip('"')
    return None


def table_span(lines, span, kind):
    """Lines of a rise_constraint or fall_constraint table in a group"""
    for number in range(span[0], span[1]):
        if lines[number].strip().startswith(f"{kind}("):
            depth = 0
            for end in range(number, span[1] + 1):
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    return number, end
    return None


def table_lines(indent, kind, template, rows):
    text = [f"{indent}{kind}({template}) {{"]
    body = ",\\\n".join(f'"{numbers(row)}"' for row in rows)
    text.append(f"{indent}  values({body});")
    text.append(f"{indent}}}")
    return "\n".join(text).split("\n")


def old_values(lines, span):
    text = " ".join(lines[span[0] + 1:span[1]])
    text = text.replace("values(", "").replace(");", "").replace("\\", "")
    return [[float(value) for value in row.split(",") if value] for row in text.replace('"', "").split()
            if row.strip(",")]


def main(raw_path, pulse_path, bounds_path, out_path, source):
    with open(raw_path) as text:
        lines = text.read().split("\n")

    # Pulse width: rise is the high phase, fall the low one
    for clock, port, phase, _, slews, requirements, pin in read_rows(pulse_path, 7):
        first, last = pin_span(lines, port)
        groups = [span for span in timing_groups(lines, first, last)
                  if attribute(lines, span, "timing_type") == "min_pulse_width"]
        if len(groups) != 1:
            sys.exit(f"model patch: {len(groups)} min_pulse_width groups at {port}")
        kind = "rise_constraint" if phase == "high" else "fall_constraint"
        span = table_span(lines, groups[0], kind)
        if span is None:
            sys.exit(f"model patch: no {kind} in the pulse width group of {port}")
        old = old_values(lines, span)[0]
        new = [round_up(float(value) + PULSE_MARGIN_PS) for value in requirements.split(",")]
        if len(old) != len(new):
            sys.exit(f"model patch: {port} {phase}: {len(old)} values in the model, {len(new)} from flat timing")
        template = lines[span[0]].strip().split("(")[1].split(")")[0]
        indent = lines[span[0]][:len(lines[span[0]]) - len(lines[span[0]].lstrip())]
        lines[span[0]:span[1] + 1] = table_lines(indent, kind, template, [new])
        print(f"pulse width {port} {phase}: model {old[0]:.2f} -> flat {new[0]:.2f} ps at zero slew, "
              f"{old[-1]:.2f} -> {new[-1]:.2f} ps at {slews.split(',')[-1]} ps, binding pin {pin}")

    # Bounded inputs: every row of the setup table takes the flat values, which do not depend on the clock's slew
    for port, clock, edge, _, slews, values in read_rows(bounds_path, 6):
        first, last = pin_span(lines, port)
        groups = [span for span in timing_groups(lines, first, last)
                  if attribute(lines, span, "timing_type") == "setup_rising"
                  and attribute(lines, span, "related_pin") == clock]
        if len(groups) != 1:
            sys.exit(f"model patch: {len(groups)} setup groups of {port} against {clock}")
        new = [round_up(float(value)) for value in values.split(",")]
        rise = table_span(lines, groups[0], "rise_constraint")
        template = lines[rise[0]].strip().split("(")[1].split(")")[0]
        indent = lines[rise[0]][:len(lines[rise[0]]) - len(lines[rise[0]].lstrip())]
        rows = len(old_values(lines, rise))
        kind = f"{edge}_constraint"
        span = table_span(lines, groups[0], kind)
        if span is None:
            before = "-"
            lines[rise[1] + 1:rise[1] + 1] = table_lines(indent, kind, template, [new] * rows)
        else:
            before = f"{old_values(lines, span)[0][0]:.2f}"
            lines[span[0]:span[1] + 1] = table_lines(indent, kind, template, [new] * rows)
        print(f"bound {port} {edge} against {clock}: model {before} -> flat {new[0]:.2f} ps at zero slew")

    header = (f"/* Generated by flow/model_patch.py from {source}: the timing model as written, with the\n"
              f"   pulse width of each clock pin and the setup arcs of the resets taken from the flat timing of\n"
              f"   the same layout and constraints. */")
    with open(out_path, "w") as text:
        text.write(header + "\n" + "\n".join(lines))
    print(f"Wrote {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: model_patch.py RAW.lib PULSE.txt BOUNDS.txt OUT.lib SOURCE")
    main(*sys.argv[1:])
