"""Check of the hand-off views against the final layout"""

import os
import re
import sys
import time
from array import array
from bisect import bisect_right

LOW, HIGH = 20.0, 1000.0
MODES = ("func", "shift")
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
TECH_LEF = f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"
SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYER = "M7"
SHOWN = 5

# x' = a x + b y, y' = c x + d y for each DEF orientation
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0)}


class Unparsed(Exception):
    pass


def place(rect, x, y, orient="N"):
    a, b, c, d = ORIENTS[orient]
    x1, y1, x2, y2 = rect
    u1, v1 = a * x1 + b * y1, c * x1 + d * y1
    u2, v2 = a * x2 + b * y2, c * x2 + d * y2
    return (min(u1, u2) + x, min(v1, v2) + y, max(u1, u2) + x, max(v1, v2) + y)


def microns(rect, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in rect) + ")"


def read_tech(path, units):
    """Layers in stack order with type, direction and width, and the fixed vias, in DEF units"""
    layers, vias, block, name = {}, {}, None, None
    with open(path) as text:
        for line in text:
            words = line.split("#")[0].split()
            if not words:
                continue
            if block is None:
                if words[0] == "LAYER" and len(words) == 2:
                    block, name = "layer", words[1]
                    layers[name] = {"type": None, "direction": None, "width": None}
                elif words[0] == "VIA" and len(words) >= 2:
                    block, name, layer = "via", words[1], None
                    vias[name] = []
                elif words[0] in ("VIARULE", "SITE", "MACRO", "SPACING", "PROPERTYDEFINITIONS"):
                    block, name = "other", words[1] if len(words) > 1 else words[0]
                continue
            if words[0] == "END" and words[1:2] == [name]:
                block = None
            elif block == "layer":
                layer = layers[name]
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "DIRECTION":
                    layer["direction"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 3 and layer["width"] is None:
                    layer["width"] = round(float(words[1]) * units)
            elif block == "via":
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    numbers = [round(float(word) * units) for word in words[1:5]]
                    vias[name].append((layer, tuple(numbers)))
    return layers, vias


def def_vias(statement):
    """One via of the DEF's VIAS section as (layer, rect) pairs, fixed or generated from its rule"""
    name, shapes, words = statement[1], [], statement
    if "VIARULE" in words:
        def numbers(key, count):
            if key not in words:
                return [0] * count
            start = words.index(key) + 1
            return [int(word) for word in words[start:start + count]]
        if "PATTERN" in words:
            raise Unparsed(f"via {name} has a cut pattern")
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        origin_x, origin_y = numbers("ORIGIN", 2)
        offset = numbers("OFFSET", 4)
        start = words.index("LAYERS") + 1
        bottom, cut, top = words[start:start + 3]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        left, low = -(width // 2) + origin_x, -(height // 2) + origin_y
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_x + space_x)
                y = low + row * (cut_y + space_y)
                shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
        shapes.append((bottom, (left - bottom_x + offset[0], low - bottom_y + offset[1],
                                left + width + bottom_x + offset[0], low + height + bottom_y + offset[1])))
        shapes.append((top, (left - top_x + offset[2], low - top_y + offset[3],
                             left + width + top_x + offset[2], low + height + top_y + offset[3])))
        return name, shapes
    for index, word in enumerate(words):
        if word == "RECT" and words[index - 1] == "+":
            values = [int(value) for value in words[index + 3:index + 5] + words[index + 7:index + 9]]
            shapes.append((words[index + 1], tuple(values)))
        elif word == "POLYGON":
            raise Unparsed(f"via {name} has a polygon")
    if not shapes:
        raise Unparsed(f"via {name}")
    return name, shapes


class Layout:
    """The DEF's die, pins and every routed shape, per layer"""

    def __init__(self, tech_layers, tech_vias):
        self.tech_layers = tech_layers
        self.vias = dict(tech_vias)
        self.rules = {}
        self.die = None
        self.pins = {}
        self.shapes = {}
        self.stripes = {}

    def add(self, layer, x1, y1, x2, y2):
        if layer not in self.shapes:
            self.shapes[layer] = array("i")
        self.shapes[layer].extend((x1, y1, x2, y2))

    def add_via(self, name, x, y, orient="N"):
        for layer, rect in self.vias[name]:
            self.add(layer, *place(rect, x, y, orient))

    def via_layers(self, name):
        return [layer for layer, _ in self.vias[name]
                if self.tech_layers.get(layer, {}).get("type") == "ROUTING"]

    def wiring(self, words, net, special):
        """Shapes of one net's routing statement"""
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = self.rules[words[words.index("NONDEFAULTRULE") + 1]]
        index, count = 0, len(words)
        while index < count:
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.path(words, index + 2, net, special, rule)
            elif key == "SHIELD":
                index = self.path(words, index + 3, net, special, rule)
            elif key == "RECT" and special:
                layer = words[index + 2]
                numbers = [int(word) for word in words[index + 4:index + 6] + words[index + 8:index + 10]]
                self.add(layer, *numbers)
                index += 11
            elif key in ("POLYGON", "VIA") and special:
                raise Unparsed(f"{net}: special {key} shapes")
            else:
                index += 2

    def path(self, words, index, net, special, rule):
        """One path and its NEW continuations; returns the index of the word after it"""
        count = len(words)
        while True:
            layer = words[index]
            index += 1
            if special:
                width = int(words[index])
                index += 1
                while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if words[index + 1] == "STYLE":
                        raise Unparsed(f"{net}: wire style")
                    index += 3
            else:
                width = (rule or {}).get(layer) or self.tech_layers[layer]["width"]
                if words[index] == "TAPER":
                    width = self.tech_layers[layer]["width"]
                    index += 1
                elif words[index] == "TAPERRULE":
                    width = self.rules[words[index + 1]].get(layer) or self.tech_layers[layer]["width"]
                    index += 2
                elif words[index] == "STYLE":
                    raise Unparsed(f"{net}: wire style")
            last, connected = None, True
            while index < count:
                word = words[index]
                if word == "(":
                    x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                    y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                    # Special wires end flush with their points, as the layout database writes them. With a
                    # half-width extension the M7 straps would stick out of the die.
                    if words[index + 3] == ")":
                        extension = 0 if special else width // 2
                        index += 4
                    else:
                        extension = int(words[index + 3])
                        index += 5
                    if last is not None and connected:
                        self.segment(layer, width, last, (x, y, extension), net, special)
                    last, connected = (x, y, extension), True
                elif word == "NEW":
                    index += 1
                    break
                elif word == "+" or word == ";":
                    return index
                elif word == "RECT":
                    numbers = [int(value) for value in words[index + 2:index + 6]]
                    self.add(layer, last[0] + numbers[0], last[1] + numbers[1],
                             last[0] + numbers[2], last[1] + numbers[3])
                    index += 7
                elif word == "VIRTUAL":
                    connected = False
                    index += 1
                elif word == "MASK":
                    index += 2
                elif word in self.vias:
                    index += 1
                    orient = "N"
                    if index < count and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    if index < count and words[index] == "DO":
                        columns, rows = int(words[index + 1]), int(words[index + 3])
                        step_x, step_y = int(words[index + 5]), int(words[index + 6])
                        index += 7
                    else:
                        columns, rows, step_x, step_y = 1, 1, 0, 0
                    for column in range(columns):
                        for row in range(rows):
                            self.add_via(word, last[0] + column * step_x, last[1] + row * step_y, orient)
                    others = [other for other in self.via_layers(word) if other != layer]
                    if others:
                        layer = others[0]
                        if not special:
                            width = (rule or {}).get(layer) or self.tech_layers[layer]["width"]
                else:
                    raise Unparsed(f"{net}: '{word}' in a wire")
            else:
                return index

    def segment(self, layer, width, start, end, net, special):
        (x1, y1, extension1), (x2, y2, extension2) = start, end
        low = width // 2
        if y1 == y2:
            if x1 > x2:
                (x1, extension1), (x2, extension2) = (x2, extension2), (x1, extension1)
            rect = (x1 - extension1, y1 - low, x2 + extension2, y1 - low + width)
        elif x1 == x2:
            if y1 > y2:
                (y1, extension1), (y2, extension2) = (y2, extension2), (y1, extension1)
            rect = (x1 - low, y1 - extension1, x1 - low + width, y2 + extension2)
        else:
            raise Unparsed(f"{net}: diagonal wire on {layer}")
        self.add(layer, *rect)
        if special and layer == SUPPLY_LAYER:
            self.stripes.setdefault(net, set()).add(rect)

    def pin(self, words):
        """Direction, layers and placed shapes of one pin"""
        name = words[1]
        pin = {"direction": None, "layers": set(), "shapes": set()}
        port, placed, index = [], False, 2

        def settle():
            if port and not placed:
                raise Unparsed(f"pin {name} is not placed")
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif key == "PORT":
                settle()
                port, placed = [], False
            elif key == "LAYER":
                layer = words[index + 2]
                start = words.index("(", index)
                numbers = [int(word) for word in words[start + 1:start + 3] + words[start + 5:start + 7]]
                port.append((layer, tuple(numbers)))
                pin["layers"].add(layer)
            elif key == "VIA":
                start = words.index("(", index)
                x, y = int(words[start + 1]), int(words[start + 2])
                port.extend((layer, place(rect, x, y)) for layer, rect in self.vias[words[index + 2]])
            elif key == "POLYGON":
                raise Unparsed(f"pin {name} has a polygon")
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                pin["shapes"].update((layer, place(rect, x, y, orient)) for layer, rect in port)
                placed = True
            index += 2
        settle()
        self.pins[name] = pin


def read_layout(path, tech_layers, tech_vias):
    layout = Layout(tech_layers, tech_vias)
    section, statement = None, []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    layout.die = tuple(numbers[:4])
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    print(f"reading the layout's {section}", flush=True)
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "VIAS":
                name, shapes = def_vias(statement)
                layout.vias[name] = shapes
            elif section == "NONDEFAULTRULES":
                layout.rules[statement[1]] = {statement[index + 1]: int(statement[index + 3])
                                              for index, word in enumerate(statement) if word == "LAYER"}
            elif section == "PINS":
                layout.pin(statement)
            elif section in ("SPECIALNETS", "NETS"):
                layout.wiring(statement, statement[1], section == "SPECIALNETS")
            statement = []
    return layout


def read_lef(path, units):
    """The abstract's macro name, size, origin, pins and obstructions, in DEF units"""
    macro, size, origin, pins, obstructions = None, None, (0, 0), {}, {}
    pin, block, layer = None, None, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (round(float(words[1]) * units), round(float(words[2]) * units))
            elif words[0] == "PIN" and block is None:
                pin = words[1]
                pins[pin] = {"direction": None, "layers": set(), "shapes": set()}
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                pin = None
            elif words[0] == "PORT" and pin:
                block = "port"
            elif words[0] == "OBS":
                block = "obs"
            elif words[0] == "END" and len(words) == 1 and block:
                block = None
            elif block and words[0] == "LAYER":
                layer = words[1]
                if block == "port":
                    pins[pin]["layers"].add(layer)
            elif block and words[0] == "RECT":
                numbers = [word for word in words[1:] if word not in ("MASK", ";")]
                if len(numbers) != 4 or "ITERATE" in words:
                    raise Unparsed(f"abstract: {line.strip()}")
                x1, y1, x2, y2 = (round(float(word) * units) for word in numbers)
                rect = (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
                        max(x1, x2) + origin[0], max(y1, y2) + origin[1])
                if block == "port":
                    pins[pin]["shapes"].add((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
            elif block:
                raise Unparsed(f"abstract: {line.strip()}")
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
    return macro, size, pins, obstructions


def cover(rects, across):
    """Slabs of the union of rectangles, each with its merged intervals; across swaps x and y"""
    if across:
        rects = [(y1, x1, y2, x2) for x1, y1, x2, y2 in rects]
    rects = [rect for rect in rects if rect[0] < rect[2] and rect[1] < rect[3]]
    starts = sorted(rects)
    ends = sorted(rects, key=lambda rect: rect[2])
    bounds = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    active, slabs, edges = {}, [], []
    first = last = 0
    for left in bounds:
        while last < len(ends) and ends[last][2] <= left:
            active[ends[last]] -= 1
            if not active[ends[last]]:
                del active[ends[last]]
            last += 1
        while first < len(starts) and starts[first][0] <= left:
            active[starts[first]] = active.get(starts[first], 0) + 1
            first += 1
        lows, highs = array("i"), array("i")
        for _, low, _, high in sorted(active, key=lambda rect: rect[1]):
            if highs and low <= highs[-1]:
                highs[-1] = max(highs[-1], high)
            else:
                lows.append(low)
                highs.append(high)
        if slabs and slabs[-1] == (lows, highs):
            continue
        edges.append(left)
        slabs.append((lows, highs))
    return edges, slabs


def outside(shapes, edges, slabs, across):
    """Shapes not inside the union, as (x1, y1, x2, y2)"""
    found = []
    end = edges[-1] if edges else None
    for index in range(0, len(shapes), 4):
        x1, y1, x2, y2 = shapes[index:index + 4]
        a1, b1, a2, b2 = (y1, x1, y2, x2) if across else (x1, y1, x2, y2)
        slab = bisect_right(edges, a1) - 1
        if slab < 0 or a2 > end:
            found.append((x1, y1, x2, y2))
            continue
        while True:
            lows, highs = slabs[slab]
            interval = bisect_right(lows, b1) - 1
            if interval < 0 or highs[interval] < b2:
                found.append((x1, y1, x2, y2))
                break
            slab += 1
            if slab >= len(edges) or edges[slab] >= a2:
                break
    return found


def read_liberty(path):
    """The library's and cell's names, and each pin's direction and the smallest late clock-to-output of its
    edge arcs, in ps"""
    names, pins, pin, arc = {}, {}, None, None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*(library|cell)\s*\("?([^")]+)"?\)', line)
            if found and found.group(1) not in names:
                names[found.group(1)] = found.group(2)
                continue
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
    return names, pins


def compare_shapes(name, layout_shapes, lef_shapes, units, failures):
    missing = sorted(layout_shapes - lef_shapes)
    extra = sorted(lef_shapes - layout_shapes)
    if missing or extra:
        shown = [f"{layer} {microns(rect, units)}" for layer, rect in missing[:2]]
        found = [f"{layer} {microns(rect, units)}" for layer, rect in extra[:2]]
        failures.append(f"{name}: {len(missing)} layout shapes not in the LEF {shown}, "
                        f"{len(extra)} LEF shapes not in the layout {found}")
        return False
    return True


def main(views, def_path, top, corners):
    failures = []
    started = time.time()

    # Read the technology, the layout and the abstract
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
                break
    tech_layers, tech_vias = read_tech(TECH_LEF, units)
    print(f"technology: {len(tech_layers)} layers, {len(tech_vias)} vias from {TECH_LEF}", flush=True)
    layout = read_layout(def_path, tech_layers, tech_vias)
    macro, size, lef_pins, obstructions = read_lef(f"{views}/{top}.lef", units)
    print(f"read the layout and the LEF in {time.time() - started:.1f} s", flush=True)
    if macro != top:
        failures.append(f"the LEF's macro is {macro}, not {top}")

    # Compare the die and the pins
    die = ((layout.die[2] - layout.die[0]) / units, (layout.die[3] - layout.die[1]) / units)
    print(f"die {die[0]:.3f} x {die[1]:.3f} um, LEF {size[0]:.3f} x {size[1]:.3f} um")
    if any(abs(a - b) > 0.001 for a, b in zip(die, size)):
        failures.append("LEF size differs from the die")
    lower_left = layout.die[:2]
    for pin in lef_pins.values():
        pin["shapes"] = {(layer, place(rect, *lower_left)) for layer, rect in pin["shapes"]}
    obstructions = {layer: [place(rect, *lower_left) for rect in rects] for layer, rects in obstructions.items()}

    def_pins = layout.pins
    print(f"pins: {len(def_pins)} in the layout, {len(lef_pins)} in the LEF")
    if set(def_pins) != set(lef_pins):
        failures.append(f"LEF pins differ: {sorted(set(def_pins) ^ set(lef_pins))[:10]}")
    matched = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        if def_pins[name]["direction"] != lef_pins[name]["direction"]:
            failures.append(f"{name}: direction {lef_pins[name]['direction']} in the LEF")
        if not def_pins[name]["layers"] <= lef_pins[name]["layers"]:
            failures.append(f"{name}: layers {sorted(lef_pins[name]['layers'])} in the LEF")
        matched += compare_shapes(name, def_pins[name]["shapes"], lef_pins[name]["shapes"], units, failures)
    print(f"pin shapes: {matched} of {len(set(def_pins) & set(lef_pins))} pins, supplies included, have the "
          f"layout's layers, rectangles and places in the LEF, to 1 nm")
    for supply in SUPPLIES:
        if lef_pins.get(supply, {}).get("layers") != {SUPPLY_LAYER}:
            failures.append(f"{supply} is not on {SUPPLY_LAYER} alone in the LEF")

    # Compare the supply straps with the supply pins
    for supply in SUPPLIES:
        stripes = {(SUPPLY_LAYER, rect) for rect in layout.stripes.get(supply, ())}
        shapes = lef_pins.get(supply, {}).get("shapes", set())
        missing = sorted(stripes - shapes)
        print(f"{supply}: {len(stripes)} {SUPPLY_LAYER} stripes in the layout's special nets, "
              f"{len(stripes) - len(missing)} of them are {supply} pin shapes in the LEF")
        if not stripes:
            failures.append(f"{supply}: no {SUPPLY_LAYER} stripes in the layout")
        if missing:
            failures.append(f"{supply}: {len(missing)} {SUPPLY_LAYER} stripes are not pin shapes in the LEF, "
                            f"first {microns(missing[0][1], units)}")

    # Check that the routed shapes lie inside the obstructions and pin shapes
    print("obstructions: wires and vias of the layout's nets and special nets against the LEF's OBS and pin "
          "shapes, per layer")
    print("  the cells' and memories' own shapes are not in the layout's DEF and are not checked", flush=True)
    if not layout.shapes:
        failures.append("no routed shapes in the layout")
    for layer in sorted(layout.shapes, key=lambda name: list(tech_layers).index(name)):
        shapes = layout.shapes[layer]
        rects = list(obstructions.get(layer, []))
        rects += [rect for pin in lef_pins.values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        across = tech_layers[layer]["direction"] == "HORIZONTAL"
        edges, slabs = cover(rects, across)
        found = outside(shapes, edges, slabs, across)
        note = "" if layer in obstructions else f", the LEF has no {layer} obstruction"
        print(f"  {layer}: {len(shapes) // 4} shapes, {len(found)} outside{note}", flush=True)
        for rect in found[:SHOWN]:
            print(f"    outside {microns(rect, units)} um")
        if found:
            failures.append(f"{layer}: {len(found)} routed shapes outside the LEF's obstructions and pins")
    print(f"checked the abstract in {time.time() - started:.1f} s", flush=True)

    signals = {name: pin for name, pin in def_pins.items() if name not in SUPPLIES}
    outputs = sorted(name for name, pin in signals.items() if pin["direction"] == "OUTPUT")
    for mode in MODES:
        delays = {}
        for corner in corners:
            names, pins = read_liberty(f"{views}/{top}_{corner}_{mode}.lib")
            if names != {"library": f"{top}_{corner}_{mode}", "cell": top}:
                failures.append(f"{corner} {mode}: the Liberty's names are {names}")
            missing = sorted(set(signals) - set(pins))
            if missing:
                failures.append(f"{corner} {mode}: ports missing from the Liberty: {missing[:10]}")
            delays[corner] = {name: pins.get(name, {}).get("clock_to_output") for name in outputs}
            without = [name for name, delay in delays[corner].items() if delay is None]
            if without:
                failures.append(f"{corner} {mode}: outputs without clock-to-output: {without[:10]}")
            known = [delay for delay in delays[corner].values() if delay is not None]
            if known:
                print(f"{corner} {mode}: {len(pins)} ports, clock-to-output {min(known):.1f} to {max(known):.1f} ps "
                      f"over {len(known)} outputs")
                if min(known) < LOW or max(known) > HIGH:
                    failures.append(f"{corner} {mode}: clock-to-output outside {LOW:.0f} to {HIGH:.0f} ps")

        # Each output must be faster at each faster corner, or one corner took another's delays
        for slower, faster in zip(corners, corners[1:]):
            crossed = [name for name in outputs if None not in (delays[slower][name], delays[faster][name])
                       and delays[faster][name] >= delays[slower][name]]
            if crossed:
                failures.append(f"{mode}: {faster} not faster than {slower} at {len(crossed)} outputs: {crossed[:5]}")

    for failure in failures:
        print("FAIL", failure)
    print("views: " + ("failed" if failures else "every check passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]))
    except Exception as error:
        print(f"FAIL cannot read the views or the layout: {type(error).__name__} {error}")
        print("views: failed")
        sys.exit(1)
