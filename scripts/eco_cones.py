#!/usr/bin/env python3
"""Functional ECO cones between two netlists"""

import argparse
import collections
import functools
import gzip
import hashlib
import json
import multiprocessing
import re
import sys
import time
from pathlib import Path

CONSTANTS = {"1'b0": 0, "1'b1": 1}
SEQUENTIAL_NAME = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CLOCK_GATE_NAME = re.compile(r"^ICG")
MEMORY_NAME = re.compile(r"^fake(ram|regfile)")

# The synthesis suffix of a register name follows its mapping ($_DFF_P_, $_DFFE_PP_, $_DFF_PN0_), which an ECO
# that adds an enable or a reset changes, so registers are matched on the name without it.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[PN01]+_$")

# Drive strength and threshold voltage, which the layout may change freely
CELL_SIZE = re.compile(r"x\d+(p\d+)?[A-Za-z]*_ASAP7_75t_[A-Z]+$")

# Every group of eight words holds four uniform words and four biased ones (ones at 1/8, 7/8, 1/64 and 63/64).
# The biased words reach wide AND and OR terms and equality between registers, which uniform vectors
# almost never excite.
WORD_BIAS = [("uniform", 1)] * 4 + [("and", 3), ("or", 3), ("and", 6), ("or", 6)]


class EcoError(Exception):
    pass


def say(message):
    print(f"eco_cones: {message}", flush=True)


# Liberty reading

LIBERTY_ATTRIBUTE = re.compile(
    r"(?<![\w.])(direction|function|clock|bus_type|bit_from|bit_to|clock_gating_integrated_cell)"
    r"\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;]*?)\s*;")
LIBERTY_HEADER = re.compile(r"([A-Za-z_]\w*)\s*\(([^()]*)\)\s*$")
LIBERTY_KEPT = {"library", "cell", "pin", "bus", "type"}


class CellModel:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.storage = False
        self.memory = False
        self.clock_gate = False
        self.evaluate = None
        self.functions = ()
        self.inputs = []
        self.outputs = []

    @property
    def kind(self):
        if self.memory or MEMORY_NAME.match(self.name):
            return "memory"
        if self.clock_gate or CLOCK_GATE_NAME.match(self.name):
            return "clock_gate"
        if self.storage or SEQUENTIAL_NAME.match(self.name):
            return "register"
        return "logic"

    def pin_bits(self, pin):
        if pin in self.buses:
            return self.buses[pin]
        return [pin]


def read_liberty(path, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    # Walk the braces, and keep the attribute text of the few groups that matter
    types = {}
    stack = []
    previous = 0
    for match in re.finditer(r"[{}]", text):
        segment = text[previous:match.start()]
        previous = match.end()
        if match.group() == "{":
            cut = segment.rfind("(")
            cut = max(segment.rfind(";", 0, cut), segment.rfind("\n", 0, cut)) + 1 if cut >= 0 else len(segment)
            header = LIBERTY_HEADER.search(segment, cut)
            if stack and stack[-1]["text"] is not None:
                stack[-1]["text"].append(segment[:header.start() if header else len(segment)])
            group, name = (header.group(1), header.group(2).strip().strip('"')) if header else ("", "")
            frame = {"group": group, "name": name, "text": [] if group in LIBERTY_KEPT else None}
            if group == "cell":
                frame["cell"] = CellModel(name)
            stack.append(frame)
        else:
            if not stack:
                raise EcoError(f"{path}: unbalanced braces")
            frame = stack.pop()
            if frame["text"] is not None:
                frame["text"].append(segment)
                frame["attrs"] = {key: value.strip('"') for key, value in
                                  LIBERTY_ATTRIBUTE.findall("".join(frame["text"]))}
            else:
                frame["attrs"] = {}
            close_liberty_group(frame, stack, types, cells)
    if stack:
        raise EcoError(f"{path}: unterminated group {stack[-1]['group']}")


def close_liberty_group(frame, stack, types, cells):
    group, attrs = frame["group"], frame["attrs"]
    parent = stack[-1] if stack else None
    cell_frame = next((item for item in reversed(stack) if item["group"] == "cell"), None)

    # Collect bus widths
    if group == "type":
        if "bit_from" in attrs and "bit_to" in attrs:
            types[frame["name"]] = (int(attrs["bit_from"]), int(attrs["bit_to"]))
        return

    if group == "cell":
        model = frame["cell"]
        model.clock_gate = model.clock_gate or "clock_gating_integrated_cell" in attrs
        model.inputs = sorted(pin for pin, data in model.pins.items() if data["direction"] == "input")
        model.outputs = sorted(pin for pin, data in model.pins.items() if data["direction"] == "output")
        cells[model.name] = model
        return
    if cell_frame is None:
        return
    model = cell_frame["cell"]

    if group in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
        model.storage = True
    elif group == "memory":
        model.memory = True
    elif group == "bus":
        span = types.get(attrs.get("bus_type", ""))
        if span is None:
            raise EcoError(f"cell {model.name}: bus {frame['name']} has unknown bus_type {attrs.get('bus_type')}")
        step = -1 if span[0] >= span[1] else 1
        bits = [f"{frame['name']}[{index}]" for index in range(span[0], span[1] + step, step)]
        model.buses[frame["name"]] = bits
        for bit in bits:
            model.pins.setdefault(bit, {"direction": attrs.get("direction", ""), "clock": False})
            if "direction" in attrs:
                model.pins[bit]["direction"] = attrs["direction"]
            if attrs.get("clock") == "true":
                model.pins[bit]["clock"] = True
    elif group == "pin" and parent is not None:
        names = [name.strip().strip('"') for name in frame["name"].split(",")]
        if parent["group"] == "bus":
            names = [name if "[" in name else f"{parent['name']}[{name}]" for name in names]
        for name in names:
            pin = model.pins.setdefault(name, {"direction": "", "clock": False})
            if "direction" in attrs:
                pin["direction"] = attrs["direction"]
            if attrs.get("clock") == "true":
                pin["clock"] = True
            if "function" in attrs:
                pin["function"] = attrs["function"]


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"cannot parse function '{text}' at '{text[position:]}'")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    # Liberty precedence, lowest first: OR, AND (also by juxtaposition), XOR, NOT
    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not (token[0] in ("name", "const") or token in (("op", "!"), ("op", "("))):
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        kind, value = take() if index < len(tokens) else (None, None)
        if kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        elif (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise EcoError(f"unbalanced parenthesis in function '{text}'")
        else:
            raise EcoError(f"unexpected end or operator in function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        raise EcoError(f"trailing text in function '{text}'")
    return tree


def function_code(tree, inputs, functions, seen=()):
    kind = tree[0]
    if kind == "var":
        name = tree[1]
        if name in inputs:
            return f"a{inputs.index(name)}"
        if name in functions and name not in seen:
            return function_code(functions[name], inputs, functions, seen + (name,))
        raise EcoError(f"function refers to unknown or circular pin {name}")
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {function_code(tree[1], inputs, functions, seen)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    left = function_code(tree[1], inputs, functions, seen)
    right = function_code(tree[2], inputs, functions, seen)
    return f"({left} {operator} {right})"


def compile_cell(model):
    functions = {}
    for pin, data in model.pins.items():
        if "function" in data and data["direction"] in ("output", "internal"):
            functions[pin] = parse_function(data["function"])
    missing = [pin for pin in model.outputs if pin not in functions]
    if missing:
        raise EcoError(f"cell {model.name} has no function for output {', '.join(missing)}")
    arguments = "".join(f", a{index}" for index in range(len(model.inputs)))
    bodies = [function_code(functions[pin], model.inputs, functions) for pin in model.outputs]
    model.evaluate = eval(f"lambda M{arguments}: ({', '.join(bodies)},)", {})
    model.functions = tuple(model.pins[pin]["function"] for pin in model.outputs)


# Netlist reading

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.widths = {}
        self.ports = []
        self.port_direction = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist(path)
    Parser(tokens, netlist, path).parse()
    return netlist


class Parser:
    def __init__(self, tokens, netlist, path):
        self.tokens = tokens
        self.index = 0
        self.netlist = netlist
        self.path = path

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.index - 4):self.index + 4])
        raise EcoError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        self.index += 1
        return self.tokens[self.index - 1]

    def expect(self, token):
        if self.take() != token:
            self.index -= 1
            self.fail(f"expected '{token}'")

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.index -= 1
            self.fail("expected a name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.index -= 1
            self.fail("expected a number")
        return int(token)

    def parse(self):
        netlist = self.netlist
        while self.peek() is not None:
            if self.take() != "module":
                self.index -= 1
                self.fail("expected 'module'")
            if netlist.module is not None:
                self.fail(f"second module after '{netlist.module}'; the netlist must be flat")
            netlist.module = self.name()
            self.parse_header()
            while self.peek() != "endmodule":
                self.parse_item()
            self.take()
        if netlist.module is None:
            raise EcoError(f"{self.path}: no module")

    def parse_header(self):
        if self.peek() == "#":
            self.fail("module parameters are not supported")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    self.parse_declaration(ansi=True)
                else:
                    self.netlist.ports.append(self.name())
                if self.peek() == ",":
                    self.take()
            self.take()
        self.expect(";")

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return (msb, lsb)

    def parse_declaration(self, ansi=False):
        kind = self.take()
        if self.peek() in ("wire", "reg"):
            self.take()
        if self.peek() == "signed":
            self.take()
        span = self.parse_range()
        while True:
            name = self.name()
            self.netlist.widths[name] = span
            if kind in DIRECTIONS:
                self.netlist.port_direction[name] = kind
                if ansi:
                    self.netlist.ports.append(name)
            if self.peek() == "=":
                self.take()
                self.netlist.assigns.append((self.bits_of_name(name, span), self.parse_expression()))
            if ansi:
                if self.peek() == "," and self.tokens[self.index + 1] not in DIRECTIONS:
                    self.take()
                    continue
                return
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def parse_item(self):
        token = self.peek()
        if token in DIRECTIONS or token in ("wire", "reg", "tri", "supply0", "supply1"):
            if token in ("tri", "supply0", "supply1", "reg"):
                self.fail(f"'{token}' declarations are not supported")
            self.parse_declaration()
        elif token == "assign":
            self.take()
            while True:
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                self.netlist.assigns.append((left, right))
                if self.peek() != ",":
                    break
                self.take()
            self.expect(";")
        elif token in ("parameter", "localparam", "always", "initial", "generate", "function", "task"):
            self.fail(f"'{token}' is not part of a gate-level netlist")
        else:
            self.parse_instance()

    def parse_instance(self):
        cell = self.name()
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {cell} are not supported")
        instance = self.name()
        if self.peek() == "[":
            self.fail("instance arrays are not supported")
        self.expect("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {instance} connects by position; only named connections are supported")
            self.take()
            pin = self.name()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.parse_expression()
            self.expect(")")
            if pin in connections:
                self.fail(f"instance {instance} connects pin {pin} twice")
            connections[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        self.netlist.instances.append((instance, cell, connections))

    def bits_of_name(self, name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if token == "{":
            self.take()
            if self.peek().isdigit() and self.tokens[self.index + 1] == "{":
                count = self.number()
                inner = self.parse_expression()
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.peek() != ",":
                    break
                self.take()
            self.expect("}")
            return bits
        if "'" in token:
            return self.constant_bits(self.take())
        name = self.name()
        span = self.netlist.widths.get(name)
        if self.peek() != "[":
            return self.bits_of_name(name, span)
        self.take()
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        self.expect("]")
        if span is None:
            self.fail(f"bit select on undeclared or scalar net {name}")
        low, high = sorted(span)
        if not (low <= msb <= high and low <= lsb <= high):
            self.fail(f"index out of range on {name}")
        return self.bits_of_name(name, (msb, lsb))

    def constant_bits(self, token):
        size, _, rest = token.partition("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            self.fail(f"constant {token} has x or z bits")
        width = int(size) if size else 32
        value = int(digits, base)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


# Design graph

class Design:
    """One netlist resolved to bit nets, drivers, sources and endpoints."""

    def __init__(self, netlist, cells, mask):
        self.netlist = netlist
        self.mask = mask
        self.alias = {}
        self.driver = {}
        self.logic = []
        self.storage = {}
        self.sources = {}
        self.endpoints = {}
        self.clocks = {}
        self.port_bits = {"input": [], "output": [], "inout": []}
        self.skipped = collections.Counter()
        self.sorted = None
        self.rank = None
        self.build(cells)

    def canonical(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def build(self, cells):
        netlist = self.netlist
        widths = netlist.widths
        for port in netlist.ports:
            direction = netlist.port_direction.get(port)
            if direction is None:
                raise EcoError(f"{netlist.path}: port {port} has no direction")
            if direction == "inout":
                raise EcoError(f"{netlist.path}: inout port {port} is not supported")
            span = widths.get(port)
            if span is None:
                self.port_bits[direction].append(port)
            else:
                step = -1 if span[0] >= span[1] else 1
                self.port_bits[direction].extend(f"{port}[{i}]" for i in range(span[0], span[1] + step, step))

        # Merge assigned nets, keeping constants and input ports as the names
        rank = {name: 0 for name in CONSTANTS}
        rank.update({bit: 1 for bit in self.port_bits["input"]})
        rank.update({bit: 2 for bit in self.port_bits["output"]})
        for left, right in netlist.assigns:
            if len(left) != len(right):
                if right and all(bit in CONSTANTS for bit in right):
                    right = (["1'b0"] * len(left) + right)[-len(left):]
                else:
                    raise EcoError(f"{netlist.path}: assign of {len(right)} bits to {len(left)} bits")
            for target, value in zip(left, right):
                if target in CONSTANTS:
                    raise EcoError(f"{netlist.path}: assign to a constant")
                first, second = self.canonical(target), self.canonical(value)
                if first == second:
                    continue
                if first in CONSTANTS and second in CONSTANTS:
                    raise EcoError(f"{netlist.path}: assign ties 1'b0 to 1'b1")
                if rank.get(first, 3) < rank.get(second, 3):
                    first, second = second, first
                self.alias[first] = second

        # Drive constants and input ports
        for constant, value in CONSTANTS.items():
            self.driver[constant] = ("constant", constant)
            self.sources[constant] = {"kind": "constant", "value": value, "key": constant}
        for bit in self.port_bits["input"]:
            net = self.canonical(bit)
            self.claim(net, ("port", bit))
            self.sources[net] = {"kind": "port", "port": bit, "key": f"port:{bit}"}

        # Place every instance
        for instance, cell_name, connections in netlist.instances:
            model = cells.get(cell_name)
            if model is None:
                raise EcoError(f"{netlist.path}: instance {instance} uses cell {cell_name}, "
                               "which no Liberty file defines")
            pins = {}
            for pin, bits in connections.items():
                names = model.pin_bits(pin)
                if not bits:
                    continue
                if pin not in model.buses and pin not in model.pins:
                    raise EcoError(f"{netlist.path}: instance {instance} connects pin {pin}, "
                                   f"which cell {cell_name} lacks")
                if len(bits) != len(names):
                    raise EcoError(f"{netlist.path}: instance {instance} pin {pin} has {len(bits)} bits, "
                                   f"cell {cell_name} has {len(names)}")
                for name, bit in zip(names, bits):
                    pins[name] = self.canonical(bit)
            kind = model.kind
            if kind == "logic":
                if model.evaluate is None:
                    compile_cell(model)
                self.add_logic(instance, model, pins)
            else:
                self.add_storage(instance, model, pins, kind)

        # Read output ports
        for bit in self.port_bits["output"]:
            self.endpoints[("port", bit)] = {"net": self.canonical(bit), "port": bit}

    def claim(self, net, driver):
        if net in CONSTANTS:
            raise EcoError(f"{self.netlist.path}: {driver[1]} drives a constant")
        if net in self.driver:
            raise EcoError(f"{self.netlist.path}: net {net} has two drivers, {self.driver[net][1]} and {driver[1]}")
        self.driver[net] = driver

    def add_logic(self, instance, model, pins):
        if not model.outputs:
            self.skipped[model.name] += 1
            return
        missing = [pin for pin in model.inputs if pin not in pins]
        if missing:
            raise EcoError(f"{self.netlist.path}: instance {instance} leaves input {', '.join(missing)} open")
        inputs = [pins[pin] for pin in model.inputs]
        outputs = [pins.get(pin) for pin in model.outputs]
        record = {"name": instance, "model": model, "inputs": inputs, "outputs": outputs, "pins": pins}

        # Take tie cells as constants, so the patch can reuse any tie in the layout
        if not model.inputs:
            values = model.evaluate(self.mask)
            for pin, net, value in zip(model.outputs, outputs, values):
                if net is None:
                    continue
                constant = 1 if value else 0
                self.claim(net, ("tie", instance))
                self.sources[net] = {"kind": "constant", "value": constant, "instance": instance,
                                     "pin": pin, "key": f"1'b{constant}"}
            return
        self.logic.append(record)
        for net in outputs:
            if net is not None:
                self.claim(net, ("logic", instance, len(self.logic) - 1))

    def add_storage(self, instance, model, pins, kind):
        key = REGISTER_SUFFIX.sub("", instance)
        if key in self.storage:
            raise EcoError(f"{self.netlist.path}: instances {self.storage[key]['name']} and {instance} "
                           "have the same name without the register suffix")
        self.storage[key] = {"name": instance, "cell": model.name, "kind": kind, "pins": pins, "key": key,
                             "outputs": [pin for pin in model.outputs if pin in pins]}
        for pin in model.outputs:
            net = pins.get(pin)
            if net is None:
                continue
            self.claim(net, (kind, instance))
            self.sources[net] = {"kind": kind, "instance": instance, "pin": pin, "key": f"{key}/{pin}"}
        for pin in model.inputs:
            if pin not in pins:
                continue
            table = self.clocks if model.pins[pin]["clock"] else self.endpoints
            table[("pin", key, pin)] = {"net": pins[pin], "instance": instance, "pin": pin}
        for pin, data in model.pins.items():
            if data["direction"] not in ("input", "output", "internal"):
                raise EcoError(f"cell {model.name} pin {pin} has direction '{data['direction']}'")

    def order(self):
        """Sort the logic cells so that every cell follows its drivers; fail on a loop."""
        if self.sorted is not None:
            return self.sorted
        readers = collections.defaultdict(list)
        pending = []
        for index, record in enumerate(self.logic):
            count = 0
            for net in record["inputs"]:
                driver = self.driver.get(net)
                if driver is not None and driver[0] == "logic":
                    readers[driver[2]].append(index)
                    count += 1
            pending.append(count)
        queue = collections.deque(index for index, count in enumerate(pending) if count == 0)
        order = []
        while queue:
            index = queue.popleft()
            order.append(index)
            for reader in readers[index]:
                pending[reader] -= 1
                if pending[reader] == 0:
                    queue.append(reader)
        if len(order) != len(self.logic):
            stuck = {index for index, count in enumerate(pending) if count > 0}
            loop = self.find_loop(stuck)
            raise EcoError(f"{self.netlist.path}: combinational loop {' -> '.join(loop)} "
                           f"({len(stuck)} cells on or behind loops)")
        self.sorted = order
        self.rank = {index: position for position, index in enumerate(order)}
        return order

    def find_loop(self, stuck):
        start = min(stuck)
        path, seen = [start], {start: 0}
        index = start
        while True:
            for net in self.logic[index]["inputs"]:
                driver = self.driver.get(net)
                if driver is not None and driver[0] == "logic" and driver[2] in stuck:
                    index = driver[2]
                    break
            if index in seen:
                cycle = path[seen[index]:] + [index]
                return [self.logic[item]["name"] for item in reversed(cycle)][:12]
            seen[index] = len(path)
            path.append(index)

    def undriven(self):
        nets = set()
        for record in self.logic:
            nets.update(net for net in record["inputs"] if net not in self.driver)
        for endpoint in list(self.endpoints.values()) + list(self.clocks.values()):
            if endpoint["net"] not in self.driver:
                nets.add(endpoint["net"])
        return nets

    def simulate(self, words, seed, uniform, new_keys=frozenset()):
        """Give every source its seeded value and evaluate the logic; mark nets that read a new source."""
        schedule = [("uniform", 1) if uniform else WORD_BIAS[index % len(WORD_BIAS)] for index in range(words)]
        chunks = sum(count for _, count in schedule)
        full = (1 << 64) - 1
        values = {}
        tainted = set()
        for net, source in self.sources.items():
            if source["kind"] == "constant":
                values[net] = self.mask if source["value"] else 0
                continue
            digest = hashlib.shake_256(f"{seed}:{source['key']}".encode()).digest(8 * chunks)
            value, offset = 0, 0
            for index, (bias, count) in enumerate(schedule):
                parts = [int.from_bytes(digest[8 * (offset + part):8 * (offset + part + 1)], "little")
                         for part in range(count)]
                offset += count
                word = parts[0]
                for part in parts[1:]:
                    word = word & part if bias == "and" else word | part
                value |= (word & full) << (64 * index)
            values[net] = value
            if source["key"] in new_keys:
                tainted.add(net)

        # Undriven nets read as 0, and are reported
        for net in self.undriven():
            values[net] = 0

        logic = self.logic
        mask = self.mask
        for index in self.order():
            record = logic[index]
            inputs = record["inputs"]
            results = record["model"].evaluate(mask, *[values[net] for net in inputs])
            taint = bool(tainted) and any(net in tainted for net in inputs)
            for net, value in zip(record["outputs"], results):
                if net is not None:
                    values[net] = value
                    if taint:
                        tainted.add(net)
        return values, tainted

    def structure(self):
        """Hash every net by its cells' functions and its sources' names, seeing through buffers."""
        shapes = {net: hash(("source", source["key"])) for net, source in self.sources.items()}
        for net in self.undriven():
            shapes[net] = hash(("undriven", net))
        for index in self.order():
            record = self.logic[index]
            model = record["model"]
            inputs = tuple(shapes[net] for net in record["inputs"])
            for function, net in zip(model.functions, record["outputs"]):
                if net is None:
                    continue
                if len(inputs) == 1 and function.strip("() ") == model.inputs[0]:
                    shapes[net] = inputs[0]
                else:
                    shapes[net] = hash((function, inputs))
        return shapes

    def small_cone(self, net, limit):
        """Return the ordered cells and the sources behind a net, or None past limit variable sources."""
        cells, sources, seen, stack = [], [], set(), [net]
        variables = 0
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            driver = self.driver.get(item)
            if driver is None or driver[0] != "logic":
                sources.append(item)
                if self.sources.get(item, {}).get("kind") != "constant":
                    variables += 1
                    if variables > limit:
                        return None
                continue
            cells.append(driver[2])
            stack.extend(self.logic[driver[2]]["inputs"])
        cells = sorted(set(cells), key=self.rank.get)
        return cells, sources

    def source_key(self, net):
        source = self.sources.get(net)
        if source is None:
            return f"undriven:{net}"
        return None if source["kind"] == "constant" else source["key"]

    def evaluate_cone(self, cone, variables, mask):
        cells, sources = cone
        width = len(variables)
        values = {}
        for net in sources:
            key = self.source_key(net)
            if key is None:
                values[net] = mask if self.sources[net]["value"] else 0
            else:
                values[net] = exhaustive_pattern(width, variables[key])
        for index in cells:
            record = self.logic[index]
            results = record["model"].evaluate(mask, *[values[net] for net in record["inputs"]])
            for net, value in zip(record["outputs"], results):
                if net is not None:
                    values[net] = value
        return values

    def cone(self, nets):
        """Collect the logic cells and the sources behind the given nets."""
        cells, sources, seen = set(), set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] != "logic":
                sources.add(net)
                continue
            index = driver[2]
            if index not in cells:
                cells.add(index)
                stack.extend(self.logic[index]["inputs"])
        return sorted(cells), sorted(sources)


# Comparison

@functools.lru_cache(maxsize=None)
def exhaustive_pattern(width, index):
    """Truth-table column of variable index among width variables."""
    # Build by doubling, as a big-integer division would take seconds at 22 variables
    if index == width - 1:
        return ((1 << (1 << index)) - 1) << (1 << index)
    lower = exhaustive_pattern(width - 1, index)
    return lower | (lower << (1 << (width - 1)))


def prove(old, new, old_net, new_net, limit):
    """Compare two nets over every value of their sources; None when the sources are too many."""
    old_cone = old.small_cone(old_net, limit)
    new_cone = new.small_cone(new_net, limit) if old_cone is not None else None
    if new_cone is None:
        return None
    keys = {old.source_key(net) for net in old_cone[1]} | {new.source_key(net) for net in new_cone[1]}
    keys.discard(None)
    if len(keys) > limit:
        return None
    variables = {key: index for index, key in enumerate(sorted(keys))}
    mask = (1 << (1 << len(keys))) - 1
    old_value = old.evaluate_cone(old_cone, variables, mask)[old_net]
    new_value = new.evaluate_cone(new_cone, variables, mask)[new_net]
    return (old_value ^ new_value).bit_count(), 1 << len(keys)


# Forked workers find both designs here
PROOF_DESIGNS = None


def prove_batch(batch):
    old, new, limit = PROOF_DESIGNS
    return [(key, prove(old, new, old_net, new_net, limit)) for key, old_net, new_net in batch]


def prove_all(old, new, pairs, limit, jobs):
    """Run the exhaustive checks, in forked workers when there are several jobs."""
    global PROOF_DESIGNS
    PROOF_DESIGNS = (old, new, limit)
    if jobs <= 1 or len(pairs) < 2 * jobs:
        return dict(prove_batch(pairs))

    # Deal the pairs round-robin, so that every worker gets its share of the wide cones
    batches = [pairs[start::jobs * 8] for start in range(jobs * 8)]
    results = {}
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        for part in pool.imap_unordered(prove_batch, batches):
            results.update(part)
    return results


def endpoint_label(key, endpoint):
    if key[0] == "port":
        return endpoint["port"]
    return f"{endpoint['instance']}/{endpoint['pin']}"


def compare(old, new, words, seed, uniform, diff_bits, limit, jobs):
    new_only = {key for key in new.storage if key not in old.storage}
    removed = {key for key in old.storage if key not in new.storage}
    new_source_keys = {source["key"] for source in new.sources.values()
                       if source.get("instance") and REGISTER_SUFFIX.sub("", source["instance"]) in new_only}
    new_source_keys |= {source["key"] for source in new.sources.values()
                        if source["kind"] == "port" and source["key"] not in
                        {item["key"] for item in old.sources.values()}}

    started = time.time()
    old_values, _ = old.simulate(words, seed, uniform)
    say(f"simulated {len(old.logic)} logic cells of the old netlist in {time.time() - started:.1f} s")
    started = time.time()
    new_values, tainted = new.simulate(words, seed, uniform, frozenset(new_source_keys))
    say(f"simulated {len(new.logic)} logic cells of the new netlist in {time.time() - started:.1f} s")

    started = time.time()
    old_shapes, new_shapes = old.structure(), new.structure()
    methods = collections.Counter()
    vectors = 64 * words

    # Prove what the random vectors leave equal and the structure does not, where the cone is small enough
    pairs = []
    for key, endpoint in new.endpoints.items():
        if key in old.endpoints and not (key[0] == "pin" and key[1] in new_only):
            old_net, new_net = old.endpoints[key]["net"], endpoint["net"]
            if old_values[old_net] == new_values[new_net] and old_shapes[old_net] != new_shapes[new_net]:
                pairs.append((key, old_net, new_net))
    proofs = prove_all(old, new, pairs, limit, jobs) if limit else {}

    compared, changed, removed_endpoints = 0, [], []
    for key, endpoint in new.endpoints.items():
        if key[0] == "pin" and key[1] in new_only:
            continue
        entry = {"label": endpoint_label(key, endpoint), "key": key, "endpoint": endpoint}
        if key not in old.endpoints:
            entry["reason"] = "new endpoint"
            changed.append(entry)
            continue
        compared += 1
        old_net, new_net = old.endpoints[key]["net"], endpoint["net"]
        old_value, new_value = old_values[old_net], new_values[new_net]
        differing, total, method = (old_value ^ new_value).bit_count(), vectors, "random"
        if not differing and old_shapes[old_net] == new_shapes[new_net]:
            method = "structure"
        elif proofs.get(key) is not None:
            (differing, total), method = proofs[key], "exhaustive"
        methods[method] += 1

        reasons = []
        if differing:
            reasons.append("function")
        if new_net in tainted:
            reasons.append("reads a new register")
        if reasons:
            entry["reason"] = ", ".join(reasons)
            entry["method"] = method
            if diff_bits:
                entry["differing_bits"] = differing
                entry["compared_bits"] = total
            changed.append(entry)
    say(f"compared {compared} endpoints in {time.time() - started:.1f} s")
    for key, endpoint in old.endpoints.items():
        if key not in new.endpoints and not (key[0] == "pin" and key[1] in removed):
            removed_endpoints.append(endpoint_label(key, endpoint))
    changed.sort(key=lambda entry: entry["label"])

    # Compare the clock pins apart, as they are not endpoints of the logic
    changed_clocks = []
    for key, clock in sorted(new.clocks.items()):
        if key[1] in new_only:
            continue
        if key not in old.clocks or old_values[old.clocks[key]["net"]] != new_values[clock["net"]]:
            changed_clocks.append({"key": key, "label": endpoint_label(key, clock), "endpoint": clock})
    return {"compared": compared, "changed": changed, "new_only": sorted(new_only), "removed": sorted(removed),
            "removed_endpoints": sorted(removed_endpoints), "changed_clocks": changed_clocks, "methods": methods}


def build_patch(old, new, result, diff_bits, prefix):
    def instance_record(record):
        return {"name": record["name"], "cell": record["cell"], "pins": dict(sorted(record["pins"].items()))}

    def old_name(key):
        return old.storage[key]["name"] if key in old.storage else None

    new_instances = [instance_record(new.storage[key]) for key in result["new_only"]]
    removed_instances = [instance_record(old.storage[key]) for key in result["removed"]]

    changed_endpoints, endpoint_nets, start_nets = [], {}, []
    for entry in result["changed"]:
        endpoint, key = entry["endpoint"], entry["key"]
        if key[0] == "port":
            item = {"port": endpoint["port"]}
            label = endpoint["port"]
        else:
            item = {"instance": old_name(key[1]) or endpoint["instance"], "pin": endpoint["pin"]}
            if item["instance"] != endpoint["instance"]:
                item["new_instance"] = endpoint["instance"]
            label = f"{item['instance']}/{endpoint['pin']}"
        item["reason"] = entry["reason"]
        if "method" in entry:
            item["method"] = entry["method"]
        if diff_bits and "differing_bits" in entry:
            item["differing_bits"] = entry["differing_bits"]
            item["compared_bits"] = entry["compared_bits"]
        changed_endpoints.append(item)
        endpoint_nets[label] = endpoint["net"]
        start_nets.append(endpoint["net"])

    changed_clocks = []
    for entry in result["changed_clocks"]:
        endpoint = entry["endpoint"]
        item = {"instance": old_name(entry["key"][1]), "pin": endpoint["pin"]}
        changed_clocks.append(item)
        endpoint_nets[f"{item['instance']}/{endpoint['pin']}"] = endpoint["net"]
        start_nets.append(endpoint["net"])

    # Copy every pin of a new instance, its clock included
    for key in result["new_only"]:
        record = new.storage[key]
        for pin, net in sorted(record["pins"].items()):
            if pin in record["outputs"]:
                continue
            endpoint_nets[f"{record['name']}/{pin}"] = net
            start_nets.append(net)

    cell_indexes, source_nets = new.cone(start_nets)
    cone_cells = []
    for index in cell_indexes:
        record = new.logic[index]
        cone_cells.append({"name": record["name"], "cell": record["model"].name,
                           "pins": dict(sorted(record["pins"].items()))})

    cone_sources = {}
    for net in source_nets:
        source = new.sources.get(net)
        if source is None:
            cone_sources[net] = {"kind": "undriven"}
            continue
        item = {"kind": source["kind"]}
        for field in ("instance", "pin", "port", "value"):
            if field in source:
                item[field] = source[field]
        if source["kind"] in ("register", "memory", "clock_gate"):
            key = REGISTER_SUFFIX.sub("", source["instance"])
            if key in result["new_only"]:
                item["new"] = True
            elif old_name(key) != source["instance"]:
                item["layout_instance"] = old_name(key)
        cone_sources[net] = item

    # Find the old logic that only the changed endpoints and the removed instances read
    changed_keys = {entry["key"] for entry in result["changed"]}
    kept_nets = [endpoint["net"] for key, endpoint in old.endpoints.items()
                 if key not in changed_keys and not (key[0] == "pin" and key[1] in result["removed"])]
    kept_cells, _ = old.cone(kept_nets)
    replaced_nets = [old.endpoints[key]["net"] for key in changed_keys if key in old.endpoints]
    for key in result["removed"]:
        replaced_nets.extend(net for pin, net in old.storage[key]["pins"].items()
                             if pin not in old.storage[key]["outputs"])
    replaced_cells, _ = old.cone(replaced_nets)
    dead_cells = sorted(old.logic[index]["name"] for index in set(replaced_cells) - set(kept_cells))

    retyped, resized = [], 0
    for key, record in sorted(new.storage.items()):
        if key not in old.storage or old.storage[key]["cell"] == record["cell"]:
            continue
        if CELL_SIZE.sub("", old.storage[key]["cell"]) == CELL_SIZE.sub("", record["cell"]):
            resized += 1
            continue
        retyped.append({"instance": old.storage[key]["name"], "old_cell": old.storage[key]["cell"],
                        "new_cell": record["cell"]})

    aliases = {name: new.canonical(name) for name in list(new.alias) if new.canonical(name) != name}
    patch_nets = set(endpoint_nets.values()) | set(cone_sources)
    for cell in cone_cells:
        patch_nets.update(cell["pins"].values())
    aliases = {name: net for name, net in sorted(aliases.items()) if net in patch_nets}

    # Rename the copied cells and the nets they and the new instances drive, as the layout may use the same names
    if prefix:
        renamed = {net for index in cell_indexes for net in new.logic[index]["outputs"] if net}
        for key in result["new_only"]:
            renamed.update(new.storage[key]["pins"][pin] for pin in new.storage[key]["outputs"])
        renamed -= set(new.port_bits["output"]) | set(CONSTANTS)

        def rename(net):
            return prefix + net if net in renamed else net

        for cell in cone_cells:
            cell["name"] = prefix + cell["name"]
            cell["pins"] = {pin: rename(net) for pin, net in cell["pins"].items()}
        for item in new_instances:
            item["pins"] = {pin: rename(net) for pin, net in item["pins"].items()}
        endpoint_nets = {label: rename(net) for label, net in endpoint_nets.items()}
        cone_sources = {rename(net): item for net, item in cone_sources.items()}
        aliases = {rename(name): rename(net) for name, net in aliases.items()}

    cell_types = collections.Counter(cell["cell"] for cell in cone_cells)
    patch = {
        "old_netlist": str(old.netlist.path),
        "new_netlist": str(new.netlist.path),
        "counts": {
            "endpoints_compared": result["compared"],
            "equal_by_structure": result["methods"]["structure"],
            "compared_exhaustively": result["methods"]["exhaustive"],
            "compared_by_random_vectors": result["methods"]["random"],
            "changed_endpoints": len(changed_endpoints),
            "new_instances": len(new_instances),
            "removed_instances": len(removed_instances),
            "removed_endpoints": len(result["removed_endpoints"]),
            "retyped_instances": len(retyped),
            "resized_instances": resized,
            "changed_clocks": len(changed_clocks),
            "cone_cells": len(cone_cells),
            "cone_sources": len(cone_sources),
            "dead_cells": len(dead_cells),
        },
        "new_instances": new_instances,
        "removed_instances": removed_instances,
        "removed_endpoints": result["removed_endpoints"],
        "retyped_instances": retyped,
        "changed_endpoints": changed_endpoints,
        "changed_clocks": changed_clocks,
        "endpoint_nets": endpoint_nets,
        "cone_cells": cone_cells,
        "cone_cell_types": dict(sorted(cell_types.items())),
        "cone_sources": cone_sources,
        "net_aliases": aliases,
        "dead_cells": dead_cells,
    }
    return patch


BIT_NAMES = {"random": "random vectors", "exhaustive": "input values", "structure": "input values"}


def summarize(patch, vectors, limit):
    counts = patch["counts"]
    say(f"endpoints compared: {counts['endpoints_compared']} with {vectors} random vectors; "
        f"{counts['equal_by_structure']} equal by structure, {counts['compared_exhaustively']} checked over every "
        f"input value (up to {limit} sources), {counts['compared_by_random_vectors']} by random vectors alone")
    say(f"changed endpoints: {counts['changed_endpoints']}")
    say(f"new instances: {counts['new_instances']}, removed instances: {counts['removed_instances']}, "
        f"removed endpoints: {counts['removed_endpoints']}, retyped instances: {counts['retyped_instances']} "
        f"(and {counts['resized_instances']} only resized), "
        f"changed clock pins: {counts['changed_clocks']}")
    say(f"cone cells: {counts['cone_cells']}, cone sources: {counts['cone_sources']}, "
        f"old cells left without a reader: {counts['dead_cells']}")
    for cell, count in patch["cone_cell_types"].items():
        print(f"  {count:7d}  {cell}")
    for item in patch["changed_endpoints"]:
        label = item.get("port") or f"{item['instance']}/{item['pin']}"
        extra = ""
        if "differing_bits" in item:
            extra = f", {item['differing_bits']} of {item['compared_bits']} {BIT_NAMES[item['method']]} differ"
        print(f"  changed  {label}  ({item['reason']}, by {item.get('method', 'name')}{extra})")
    for item in patch["changed_clocks"]:
        print(f"  clock    {item['instance']}/{item['pin']}")
    for item in patch["new_instances"]:
        print(f"  new      {item['name']}  ({item['cell']})")
    for item in patch["removed_instances"]:
        print(f"  removed  {item['name']}  ({item['cell']})")
    for label in patch["removed_endpoints"]:
        print(f"  removed endpoint  {label}")
    for item in patch["retyped_instances"]:
        print(f"  retyped  {item['instance']}  ({item['old_cell']} -> {item['new_cell']})")


def main():
    parser = argparse.ArgumentParser(description="Find the endpoints whose function differs between two "
                                     "synthesized netlists and write the fan-in cones to copy.")
    parser.add_argument("--old", required=True, help="released netlist, as placed and routed")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell used")
    parser.add_argument("--out", required=True, help="patch file to write (JSON)")
    parser.add_argument("--words", type=int, default=16, help="64-bit words of random vectors per source")
    parser.add_argument("--seed", default="spc", help="seed of the random vectors")
    parser.add_argument("--uniform", action="store_true", help="use uniform random vectors only, without biased words")
    parser.add_argument("--exhaustive", type=int, default=22, metavar="SOURCES",
                        help="check endpoints with up to this many sources over every input value (0: never)")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes for the exhaustive checks")
    parser.add_argument("--prefix", default="",
                        help="prefix for the names of the copied cells and of the nets they drive")
    parser.add_argument("--allow-undriven", action="store_true", help="read undriven nets as 0 instead of failing")
    parser.add_argument("--diff-bits", action="store_true",
                        help="report how many signature bits differ at each changed endpoint")
    args = parser.parse_args()
    if args.words < 1:
        parser.error("--words must be at least 1")
    if not 0 <= args.exhaustive <= 26:
        parser.error("--exhaustive must be between 0 and 26")
    if args.jobs < 1:
        parser.error("--jobs must be at least 1")
    mask = (1 << (64 * args.words)) - 1

    started = time.time()
    cells = {}
    for path in args.liberty:
        if not Path(path).is_file():
            raise EcoError(f"missing Liberty file {path}")
        read_liberty(path, cells)
    say(f"read {len(cells)} cells from {len(args.liberty)} Liberty files in {time.time() - started:.1f} s")

    designs = {}
    for label, path in (("old", args.old), ("new", args.new)):
        started = time.time()
        if not Path(path).is_file():
            raise EcoError(f"missing netlist {path}")
        netlist = read_netlist(path)
        design = Design(netlist, cells, mask)
        storage = collections.Counter(record["kind"] for record in design.storage.values())
        say(f"read the {label} netlist {path}: {len(netlist.instances)} cells, {len(design.logic)} logic, "
            f"{storage['register']} registers, {storage['memory']} memories, {storage['clock_gate']} clock gates, "
            f"{len(design.endpoints)} endpoints, in {time.time() - started:.1f} s")
        if design.skipped:
            say(f"{label} netlist: skipped {sum(design.skipped.values())} cells without outputs")
        undriven = design.undriven()
        if undriven and not args.allow_undriven:
            raise EcoError(f"{path}: {len(undriven)} nets are read but not driven, such as "
                           f"{', '.join(sorted(undriven)[:5])}")
        if undriven:
            say(f"warning: {label} netlist reads {len(undriven)} undriven nets as 0, "
                f"such as {', '.join(sorted(undriven)[:5])}")
        designs[label] = design

    result = compare(designs["old"], designs["new"], args.words, args.seed, args.uniform, args.diff_bits,
                     args.exhaustive, args.jobs)
    patch = build_patch(designs["old"], designs["new"], result, args.diff_bits, args.prefix)
    patch["vectors"] = 64 * args.words
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    summarize(patch, 64 * args.words, args.exhaustive)
    say(f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_cones: error: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
