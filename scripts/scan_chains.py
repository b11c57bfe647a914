#!/usr/bin/env python3
"""Scan chain trace and shift simulation"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CHAIN_CLOCKS = ["core_clk"] * 7 + ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "pclk"]

# The platform's models come in the RVT flavour only, so the netlist's LVT and SLVT cells are renamed to them
# in the simulation copy.
STDCELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOUR = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL|R)\b")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
FIRST_STAGE_NAME = re.compile(r"_sync\.stage1\b")


def say(message):
    print(f"scan: {message}", flush=True)


def cell_base(master):
    match = FLAVOUR.fullmatch(master)
    return match.group(1) if match else master


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\];,.:=#]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}


def read_expression(tokens, position):
    """Read a connection: a net, a bit of a net, a constant or a concatenation; return its bits, MSB first"""
    token = tokens[position]
    if token == ")":
        return [], position
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = read_expression(tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return [None], position + 1
    name = net_name(token)
    position += 1
    if tokens[position] == "[":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return [name], position


def parse_netlist(path, top, outputs_of):
    tokens = tokenize(Path(path).read_text())
    netlist = Netlist()
    position = 0
    while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == top):
        position += 1
    if position == len(tokens):
        raise ValueError(f"no module {top} in {path}")
    while tokens[position] != ";":
        position += 1
    position += 1

    while tokens[position] != "endmodule":
        word = tokens[position]

        # Declarations
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = net_name(tokens[position])
                    if word != "wire" and width:
                        for bit in range(min(width), max(width) + 1):
                            netlist.ports[f"{name}[{bit}]"] = (word, width)
                    elif word != "wire":
                        netlist.ports[name] = (word, width)
                position += 1
            position += 1
            continue

        # Aliases, treated as buffers
        if word == "assign":
            left, position = read_expression(tokens, position + 1)
            right, position = read_expression(tokens, position + 1)
            for target, source in zip(left, right):
                name = f"assign {target}"
                netlist.cells[name] = {"master": "assign", "pins": {"A": source, "Y": target}}
                netlist.drivers[target] = (name, "Y")
                if source is not None:
                    netlist.loads.setdefault(source, []).append((name, "A"))
            position += 1
            continue

        # Instances
        master = word
        name = net_name(tokens[position + 1])
        position += 2
        if tokens[position] == "#":
            raise ValueError(f"parameterized instance {name} in {path}")
        position += 1
        pins = {}
        outputs = outputs_of(master)
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            bits, position = read_expression(tokens, position + 3)
            position += 1
            names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            for pin_name, bit in zip(names, bits):
                if bit is None:
                    continue
                pins[pin_name] = bit
                if pin in outputs:
                    netlist.drivers[bit] = (name, pin_name)
                else:
                    netlist.loads.setdefault(bit, []).append((name, pin_name))
        position += 2
        netlist.cells[name] = {"master": master, "pins": pins}
    return netlist


def read_model_outputs(files):
    """Output pins of each module in the cell and macro models"""
    outputs = {}
    for path in files:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+)", match.group(2)):
                names.update(word for word in re.split(r"[\s,]+", declaration.group(1)) if word)
            outputs[match.group(1)] = names
    return outputs


# Chain tracing

class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_cache = {}

    def master(self, cell):
        return cell_base(self.netlist.cells[cell]["master"])

    def back(self, net, limit=64):
        """Walk back from a net through buffers and inverters; return the source and the inversions on the way"""
        inversions = 0
        path = []
        for _ in range(limit):
            if net is None:
                return ("open", None), inversions, path
            if self.netlist.ports.get(net, ("",))[0] == "input":
                return ("port", net), inversions, path
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions, path
            cell, pin = driver
            master = self.master(cell)
            if master == "assign" or BUFFER.match(master):
                net = self.netlist.cells[cell]["pins"].get("A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.netlist.cells[cell]["pins"].get("A")
            elif FLOP.match(master) and pin in ("QN", "Q"):
                return ("flop", cell), inversions, path
            else:
                return ("logic", cell), inversions, path
            path.append(cell)
        return ("deep", net), inversions, path

    def clock(self, cell):
        """The clock port behind a flop, through buffers, inverters and clock gates"""
        if cell in self.clock_cache:
            return self.clock_cache[cell]
        net = self.netlist.cells[cell]["pins"].get("CLK")
        port = "?"
        for _ in range(64):
            if net is None:
                break
            if self.netlist.ports.get(net, ("",))[0] == "input":
                port = net
                break
            driver = self.netlist.drivers.get(net)
            if driver is None:
                break
            master = self.master(driver[0])
            pins = self.netlist.cells[driver[0]]["pins"]
            if CLOCK_GATE.match(master):
                net = pins.get("CLK")
            elif master == "assign" or BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A")
            else:
                break
        self.clock_cache[cell] = port
        return port

    def tied_clock(self, cell):
        """A flop clocked from a tie cell, as a spare flop is"""
        driver = self.netlist.drivers.get(self.netlist.cells[cell]["pins"].get("CLK"))
        return driver is not None and bool(TIE.match(self.master(driver[0])))

    def first_stage(self, cell):
        """A synchronizer's first stage: a flop loaded from another clock's flop, or named so"""
        if FIRST_STAGE_NAME.search(cell):
            return True
        (kind, source), _, _ = self.back(self.netlist.cells[cell]["pins"].get("D"), limit=4)
        return kind == "flop" and self.clock(source) != self.clock(cell)


def describe(source):
    kind, name = source
    return {"open": "nothing", "port": f"port {name}", "undriven": f"undriven net {name}",
            "flop": f"flop {name}", "logic": f"cell {name}", "deep": f"a long buffer path at {name}"}[kind]


def trace_chains(netlist, chain_clocks):
    tracer = Tracer(netlist)
    scan_flops = sorted(cell for cell, data in netlist.cells.items() if SCAN_FLOP.match(cell_base(data["master"])))
    plain_flops = sorted(cell for cell, data in netlist.cells.items()
                         if FLOP.match(cell_base(data["master"])) and cell not in scan_flops)

    # Leave out the flops with a tied clock, which no chain shifts
    tied = [flop for flop in scan_flops if tracer.tied_clock(flop)]
    scan_flops = [flop for flop in scan_flops if not tracer.tied_clock(flop)]
    problems = []

    # Find each scan flop's predecessor
    next_of = {}
    for flop in scan_flops:
        source, inversions, _ = tracer.back(netlist.cells[flop]["pins"].get("SI"))
        if source[0] == "flop" and source[1] not in scan_flops:
            source = ("logic", source[1])
        if source[0] not in ("flop", "port"):
            problems.append(("break", f"SI of {flop} comes from {describe(source)}"))
            continue
        next_of.setdefault(source, []).append((flop, inversions))
    for source, followers in next_of.items():
        if len(followers) > 1:
            names = ", ".join(flop for flop, _ in followers[:3])
            problems.append(("break", f"{describe(source)} feeds the SI of {len(followers)} flops ({names})"))

    # Check that scan_en reaches every scan flop with its own polarity
    stray = []
    for flop in scan_flops:
        source, inversions, _ = tracer.back(netlist.cells[flop]["pins"].get("SE"))
        if source != ("port", "scan_en") or inversions % 2:
            stray.append(flop)
    if stray:
        problems.append(("rule", f"{len(stray)} scan flops take SE from elsewhere than scan_en, among them {stray[0]}"))

    # Walk each chain from its input port
    chains = []
    placed = set()
    for index, expected_clock in enumerate(chain_clocks):
        chain = {"index": index, "expected": expected_clock, "flops": [], "inversions": 0, "clocks": set(),
                 "problems": []}
        chains.append(chain)
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in netlist.ports or port_out not in netlist.ports:
            chain["problems"].append(("break", "missing scan port"))
            continue
        current = ("port", port_in)
        while current in next_of:
            flop, inversions = next_of[current][0]
            if flop in placed:
                chain["problems"].append(("break", f"loops back to {flop}"))
                break
            placed.add(flop)
            chain["flops"].append(flop)
            chain["inversions"] += inversions + 1
            current = ("flop", flop)
        chain["clocks"] = {tracer.clock(flop) for flop in chain["flops"]}

        # Check the end against the output port
        source, inversions, _ = tracer.back(port_out)
        chain["inversions"] += inversions
        if not chain["flops"]:
            chain["problems"].append(("break", "no flops"))
        elif source != current:
            chain["problems"].append(("break", f"{port_out} comes from {describe(source)}, the chain ends on {current[1]}"))
        if len(chain["clocks"]) > 1:
            counts = {clock: sum(tracer.clock(flop) == clock for flop in chain["flops"]) for clock in chain["clocks"]}
            chain["problems"].append(("rule", "mixes clocks " + ", ".join(f"{clock} ({count})" for clock, count in sorted(counts.items()))))
        elif chain["clocks"] and chain["clocks"] != {expected_clock}:
            chain["problems"].append(("rule", f"clocked by {min(chain['clocks'])}, not {expected_clock}"))
        if chain["flops"] and tracer.first_stage(chain["flops"][-1]):
            chain["problems"].append(("rule", f"ends on the synchronizer first stage {chain['flops'][-1]}"))

    # Every scan flop must be on a chain
    missing = [flop for flop in scan_flops if flop not in placed]
    if missing:
        problems.append(("rule", f"{len(missing)} scan flops are on no chain, among them {', '.join(missing[:3])}"))
    return chains, problems, scan_flops, plain_flops, tied


# Bench generation

def write_netlist_copy(netlist_path, work, macro_modules, model_files):
    text = Path(netlist_path).read_text()
    flops = sorted({match.group(0) for match in FLAVOUR.finditer(text) if FLOP.match(match.group(1))})

    def rename(match):
        name = match.group(0)
        return name if name in macro_modules or name in flops else f"{match.group(1)}_ASAP7_75t_R"

    text = FLAVOUR.sub(rename, text)
    target = work / "netlist.v"
    if not target.is_file() or target.read_text() != text:
        target.write_text(text)

    # Verilator updates the models' sequential primitives at once, so a flop's new output reaches the next
    # flop's SI within the same edge. Each flop is wrapped to pass its output on as a nonblocking update, which
    # avoids that shoot-through far more cheaply than a delay.
    headers = {}
    for path in model_files:
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)", Path(path).read_text()):
            headers[match.group(1)] = [word.strip() for word in match.group(2).split(",")]
    outputs = read_model_outputs(model_files)
    lines = []
    for flop in flops:
        model = f"{FLAVOUR.fullmatch(flop).group(1)}_ASAP7_75t_R"
        ports = headers[model]
        declarations = [f"output logic {port}" if port in outputs[model] else f"input {port}" for port in ports]
        connections = [f".{port}({port}_early)" if port in outputs[model] else f".{port}({port})" for port in ports]
        lines.append(f"module {flop} ({', '.join(declarations)});")
        for port in ports:
            if port in outputs[model]:
                lines.append(f"    wire {port}_early;")
                lines.append(f"    always @({port}_early) {port} <= {port}_early;")
        lines.append(f"    {model} model ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    text = "\n".join(lines)
    target = work / "flops.v"
    if not target.is_file() or target.read_text() != text:
        target.write_text(text)


def run_logged(command, log, env=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
        except OSError as error:
            handle.write(f"{command[0]}: {error}\n")
            return 127


def simulate(args, work, chains, macro_files):
    cycles = 2 * max(len(chain["flops"]) for chain in chains) + 100
    stdcell = Path(args.platform) / "verilog" / "stdcell"
    cell_models = [stdcell / name for name in STDCELL_MODELS]
    write_netlist_copy(args.netlist, work, set(read_model_outputs(macro_files)), cell_models)
    sources = [str(path) for path in cell_models + macro_files]
    sources += [str(work / "flops.v"), str(work / "netlist.v"), str(Path(args.bench).resolve())]

    # Build without optimization, which cut the compile from 11 minutes to under one, and away from the flags of
    # a calling make, which the generated makefile would take. The bench is built again only when its sources
    # change.
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    command = [args.verilator, "--binary", "--timing", "-j", str(args.threads), "--x-initial", "unique",
               "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_bench", "-o", "scan_bench", "--Mdir", str(work / "obj")] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "obj" / "sources.sha"
    binary = work / "obj" / "scan_bench"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        say(f"reusing the bench in {work / 'obj'}")
    else:
        say(f"building the bench in {work / 'obj'}")
        started = time.time()
        if run_logged(command, work / "build.log", env=env) != 0:
            tail = (work / "build.log").read_text().splitlines()[-15:]
            print("\n".join(tail))
            say(f"the bench did not build, log in {work / 'build.log'}")
            return None
        stamp.write_text(digest.hexdigest())
        say(f"built in {time.time() - started:.0f} s")

    # Shift from a random state
    say(f"shifting {cycles} cycles")
    started = time.time()
    plusargs = [f"+cycles={cycles}", f"+seed={args.seed}"]
    for chain in chains:
        plusargs += [f"+length{chain['index']}={len(chain['flops'])}", f"+inverted{chain['index']}={chain['inversions'] % 2}"]
    status = run_logged([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"] + plusargs,
                        work / "run.log")
    lines = (work / "run.log").read_text().splitlines()
    results = {}
    for line in lines:
        match = re.match(r"chain (\d+) checked (\d+) errors (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if status != 0 or len(results) != len(chains):
        print("\n".join(lines[-15:]))
        say(f"the bench ended with status {status}, log in {work / 'run.log'}")
        return None
    say(f"shifted in {time.time() - started:.0f} s")
    return results


# Report

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/scan/run")
    parser.add_argument("--top", default="spc")
    parser.add_argument("--bench", default=str(ROOT / "tests" / "scan" / "scan_bench.sv"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--macros", default=str(ROOT / "macros" / "files.f"))
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()
    started = time.time()

    # Gather the models
    stdcell = Path(args.platform) / "verilog" / "stdcell"
    macros = Path(args.macros)
    missing = [str(path) for path in [Path(args.netlist), macros] + [stdcell / name for name in STDCELL_MODELS]
               if not path.is_file()]
    if missing:
        say(f"missing {', '.join(missing)}")
        say("SCAN SHIFT FAIL: cannot run")
        return 2
    macro_files = [ROOT / line.split("//")[0].strip() for line in macros.read_text().splitlines()
                   if line.split("//")[0].strip()]
    outputs = read_model_outputs([stdcell / name for name in STDCELL_MODELS] + macro_files)

    def outputs_of(master):
        return outputs.get(master) or outputs.get(f"{cell_base(master)}_ASAP7_75t_R", set())

    # Read and trace
    say(f"reading {args.netlist}")
    try:
        netlist = parse_netlist(args.netlist, args.top, outputs_of)
    except (ValueError, IndexError) as error:
        say(f"cannot read the netlist: {error}")
        say("SCAN SHIFT FAIL: cannot run")
        return 2
    chains, problems, scan_flops, plain_flops, tied = trace_chains(netlist, CHAIN_CLOCKS)
    say(f"{len(netlist.cells)} cells, {len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
    say(f"{len(tied)} scan flops with a tied clock left out of the trace")
    for chain in chains:
        problems += [(kind, f"chain {chain['index']}: {text}") for kind, text in chain["problems"]]
    for _, text in problems:
        say(text)

    # Shift unless a chain is broken
    broken = any(kind == "break" for kind, _ in problems)
    results = None
    if not args.trace_only and not broken:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        results = simulate(args, work, chains, macro_files)
        if results is None:
            problems.append(("break", "the shift did not run"))

    # Table per chain
    print()
    print(f"{'chain':>5}  {'clock':<9}  {'length':>6}  {'inversions':>10}  {'out':<8}  {'checked':>7}  {'errors':>6}  result")
    for chain in chains:
        index = chain["index"]
        clock = "/".join(sorted(chain["clocks"])) or "-"
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        checked = errors = "-"
        verdict = "FAIL" if chain["problems"] else "traced"
        if results:
            checked, errors, first = results[index]
            if errors or not checked:
                verdict = "FAIL"
                problems.append(("shift", f"chain {index}: {errors} wrong bits, the first at cycle {first}"))
                say(problems[-1][1])
            elif verdict != "FAIL":
                verdict = "pass"
        print(f"{index:>5}  {clock:<9}  {len(chain['flops']):>6}  {chain['inversions']:>10}  {polarity:<8}  "
              f"{checked:>7}  {errors:>6}  {verdict}")
    print()

    elapsed = time.time() - started
    word = "TRACE" if args.trace_only else "SHIFT"
    if problems or (results is None and not args.trace_only):
        say(f"SCAN {word} FAIL: {len(problems)} faults in {elapsed:.0f} s")
        return 1
    say(f"SCAN {word} PASS: {len(chains)} chains, {len(scan_flops)} flops, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
