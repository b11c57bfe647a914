"""Check of the hand-off views against the final layout"""

import re
import sys

LOW, HIGH = 20.0, 1000.0


def read_def(path):
    die, pins, pin = None, {}, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("UNITS"):
                units = int(words[-2])
            elif words[:1] == ["-"] and pin is not None:
                pin = words[1]
                pins[pin] = {"direction": None, "layers": set()}
            elif line.startswith("PINS"):
                pin = ""
            elif line.startswith("END PINS"):
                break
            if pin:
                if "DIRECTION" in words:
                    pins[pin]["direction"] = words[words.index("DIRECTION") + 1]
                if "LAYER" in words:
                    pins[pin]["layers"].add(words[words.index("LAYER") + 1])
    return (die[0] / units, die[1] / units), pins


def read_lef(path):
    size, pins, pin = None, {}, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                pins[pin] = {"direction": None, "layers": set()}
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
            elif pin and words[:1] == ["DIRECTION"]:
                pins[pin]["direction"] = words[1]
            elif pin and words[:1] == ["LAYER"]:
                pins[pin]["layers"].add(words[1])
    return size, pins


def read_liberty(path):
    """Each pin's direction and the smallest late clock-to-output of its edge arcs, in ps"""
    pins, pin, arc = {}, None, None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if found:
                pin = found.group(1)
                pins[pin] = {"direction": None, "clock_to_output": None}
                continue
            if re.match(r"\s*bus\(", line):
                pin = None
            if pin is None:
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found:
                pins[pin]["direction"] = found.group(1)
            if re.match(r"\s*timing\(\)", line):
                arc = {"edge": False, "early": False}
            elif arc is not None:
                if re.search(r"timing_type\s*:\s*(rising|falling)_edge", line):
                    arc["edge"] = True
                if "sdf_cond" in line:
                    arc["early"] = True
                if re.match(r"\s*cell_(rise|fall)", line):
                    arc["table"] = True
                elif arc.get("table") and "values" in line:
                    arc["table"] = False
                    if arc["edge"] and not arc["early"]:
                        first = float(re.search(r'"([-\d.]+)', line).group(1))
                        known = pins[pin]["clock_to_output"]
                        pins[pin]["clock_to_output"] = first if known is None else min(known, first)
    return pins


def main(views, def_path, corners):
    failures = []
    die, def_pins = read_def(def_path)
    size, lef_pins = read_lef(f"{views}/spc.lef")
    print(f"die {die[0]:.3f} x {die[1]:.3f} um, LEF {size[0]:.3f} x {size[1]:.3f} um")
    if any(abs(a - b) > 0.001 for a, b in zip(die, size)):
        failures.append("LEF size differs from the die")

    print(f"pins: {len(def_pins)} in the layout, {len(lef_pins)} in the LEF")
    if set(def_pins) != set(lef_pins):
        failures.append(f"LEF pins differ: {sorted(set(def_pins) ^ set(lef_pins))[:10]}")
    for name in sorted(set(def_pins) & set(lef_pins)):
        if def_pins[name]["direction"] != lef_pins[name]["direction"]:
            failures.append(f"{name}: direction {lef_pins[name]['direction']} in the LEF")
        if not def_pins[name]["layers"] <= lef_pins[name]["layers"]:
            failures.append(f"{name}: layers {sorted(lef_pins[name]['layers'])} in the LEF")
    for supply in ("VDD", "VSS"):
        if lef_pins.get(supply, {}).get("layers") != {"M7"}:
            failures.append(f"{supply} is not on M7 alone in the LEF")

    signals = {name: pin for name, pin in def_pins.items() if name not in ("VDD", "VSS")}
    outputs = sorted(name for name, pin in signals.items() if pin["direction"] == "OUTPUT")
    delays = {}
    for corner in corners:
        pins = read_liberty(f"{views}/spc_{corner}.lib")
        missing = sorted(set(signals) - set(pins))
        if missing:
            failures.append(f"{corner}: ports missing from the Liberty: {missing[:10]}")
        delays[corner] = {name: pins.get(name, {}).get("clock_to_output") for name in outputs}
        without = [name for name, delay in delays[corner].items() if delay is None]
        if without:
            failures.append(f"{corner}: outputs without clock-to-output: {without[:10]}")
        known = [delay for delay in delays[corner].values() if delay is not None]
        if known:
            print(f"{corner}: {len(pins)} ports, clock-to-output {min(known):.1f} to {max(known):.1f} ps "
                  f"over {len(known)} outputs")
            if min(known) < LOW or max(known) > HIGH:
                failures.append(f"{corner}: clock-to-output outside {LOW:.0f} to {HIGH:.0f} ps")

    # Each output must be faster at each faster corner, or one corner took another's delays
    for slower, faster in zip(corners, corners[1:]):
        crossed = [name for name in outputs if None not in (delays[slower][name], delays[faster][name])
                   and delays[faster][name] >= delays[slower][name]]
        if crossed:
            failures.append(f"{faster} not faster than {slower} at {len(crossed)} outputs: {crossed[:5]}")

    for failure in failures:
        print("FAIL", failure)
    print("views: " + ("failed" if failures else "every check passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
