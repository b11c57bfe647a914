#!/usr/bin/env python3
# Single-clock model of the core domain for the mutant proofs

import argparse
import json
import sys

GATE = "ICGx8DC_ASAP7_75t_L"
ONE_BIT = {"A_SIGNED": "0", "A_WIDTH": "1", "B_SIGNED": "0", "B_WIDTH": "1", "Y_WIDTH": "1"}


def gate_cell(kind, a, b, y):
    return {"hide_name": 1, "type": kind, "parameters": dict(ONE_BIT), "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": a, "B": b, "Y": [y]}}


def main():
    parser = argparse.ArgumentParser(description="Turn clock gates into enables and free the other domains")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="spc")
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()

    design = json.load(open(arguments.source))
    module = design["modules"][arguments.top]
    cells = module["cells"]
    nets = module["netnames"]
    used = [bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int)]
    used += [bit for cell in cells.values() for bits in cell["connections"].values()
             for bit in bits if isinstance(bit, int)]
    next_bit = max(used) + 1

    # Replace each clock gate by the OR of its enables. The latch holds that value at the rising edge, so the
    # flops behind the gate step exactly when it is 1 in the cycle before the edge.
    enables = {}
    for name in [name for name, cell in cells.items() if cell["type"] == GATE]:
        gate = cells.pop(name)
        connections = gate["connections"]
        cells[f"{name}$enable"] = gate_cell("$or", connections["ENA"], connections["SE"], next_bit)
        enables[connections["GCLK"][0]] = (connections["CLK"][0], next_bit)
        next_bit += 1

    gated = 0
    for name, cell in list(cells.items()):
        clock = cell["connections"].get("CLK", [None])[0]
        if clock not in enables:
            continue
        if cell["type"] not in ("$dff", "$dffe"):
            if cell["type"].startswith("$"):
                sys.exit(f"prepare: {name} ({cell['type']}) is behind a clock gate and has no enable form")
            continue
        ungated, enable = enables[clock]
        cell["connections"]["CLK"] = [ungated]
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
        else:
            if str(cell["parameters"].get("EN_POLARITY", "1")).lstrip("0") != "1":
                sys.exit(f"prepare: {name} has a low enable")
            cells[f"{name}$gated"] = gate_cell("$and", cell["connections"]["EN"], [enable], next_bit)
            cell["connections"]["EN"] = [next_bit]
            next_bit += 1
        gated += 1
    print(f"prepare: {len(enables)} clock gates, {gated} flops behind them now take an enable")

    # Drop the flops of the other clocks and the memory boxes: what they drove becomes a free input
    kept = nets[arguments.clock]["bits"][0]
    dropped = [name for name, cell in cells.items()
               if not cell["type"].startswith("$")
               or ("CLK" in cell["connections"] and cell["connections"]["CLK"][0] != kept)]
    for name in dropped:
        del cells[name]
    print(f"prepare: {len(dropped)} flops of other clocks and boxes dropped")

    # Every flop left must be on the kept clock
    for name, cell in cells.items():
        if "CLK" in cell["connections"] and cell["connections"]["CLK"][0] != kept:
            sys.exit(f"prepare: {name} is still on another clock")

    json.dump(design, open(arguments.target, "w"))


if __name__ == "__main__":
    main()
