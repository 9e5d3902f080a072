#!/usr/bin/env python3
# ============================================================================
# clock_trace.py  Flop clock pins of one clock root in a netlist
# ============================================================================
"""Follows the output of a clock root cell through buffers and inverters to
the clock pins of flops, adds every flop whose name starts with one of the
given prefixes, and writes those pins as a SystemVerilog include for the
clock controller bench."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_trace import BUFFER, INVERTER, OUTPUT_PINS, parse_netlist  # noqa: E402

RISING_FLOP = re.compile(r"^(DFFH\w*|DFFASRH\w*|SDFH\w*)_ASAP7_75t_[A-Z]+$")
ANY_FLOP    = re.compile(r"^(DFF\w*|SDF\w*|DHL\w*|DLL\w*)_ASAP7_75t_[A-Z]+$")


def clock_leaves(instances, loads, root_net, limit=64):
    """Flops reached from a net, each with the inverter count on the way,
    and every other load met"""
    leaves = []
    others = []
    frontier = [(root_net, 0)]
    seen = {root_net}
    for _ in range(limit):
        if not frontier:
            break
        next_frontier = []
        for net, inversions in frontier:
            for name, pin in loads.get(net, []):
                master, connections = instances[name]
                if pin in OUTPUT_PINS:
                    continue
                if BUFFER.match(master) and pin == "A":
                    step = (connections["Y"], inversions)
                elif INVERTER.match(master) and pin == "A":
                    step = (connections["Y"], inversions + 1)
                elif ANY_FLOP.match(master) and pin == "CLK":
                    leaves.append((name, master, inversions))
                    continue
                else:
                    others.append(f"{master} {name} .{pin}")
                    continue
                if step[0] not in seen:
                    seen.add(step[0])
                    next_frontier.append(step)
        frontier = next_frontier
    if frontier:
        others.append(f"tree deeper than {limit} levels")
    return leaves, others


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--root", required=True, help="clock root instance")
    parser.add_argument("--pin", default="Y", help="output pin of the root")
    parser.add_argument("--also", action="append", default=[],
                        help="instance name prefix of flops to watch as well")
    parser.add_argument("--name", required=True, help="SystemVerilog name stem")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--report", required=True, help="pin list to write")
    arguments = parser.parse_args()

    instances, loads = parse_netlist(arguments.netlist)
    errors = []
    root = instances.get(arguments.root)
    if root is None:
        sys.exit(f"clock_trace: no instance {arguments.root}")
    root_net = root[1].get(arguments.pin)
    if not root_net:
        sys.exit(f"clock_trace: {arguments.root} has no pin {arguments.pin}")

    leaves, others = clock_leaves(instances, loads, root_net)
    for line in others:
        errors.append(f"clock of {arguments.root} reaches {line}")
    for name, master, inversions in leaves:
        if inversions % 2 or not RISING_FLOP.match(master):
            errors.append(f"{name} ({master}) takes the clock on its falling edge")

    # Named flops that the tree does not reach are watched too
    traced = {name for name, _, _ in leaves}
    extra = sorted(name for name, (master, _) in instances.items()
                   if ANY_FLOP.match(master) and name not in traced
                   and any(name.startswith(prefix) for prefix in arguments.also))
    watched = [name for name, _, _ in leaves] + extra
    if not leaves:
        errors.append(f"no flop is clocked from {arguments.root}")

    with open(arguments.report, "w") as report:
        report.write(f"# clock pins of {arguments.root} .{arguments.pin} ({root_net}) "
                     f"in {arguments.netlist}\n")
        report.write("# index traced instance\n")
        for index, name in enumerate(watched):
            report.write(f"{index:<5d} {'yes' if name in traced else 'no '} {name}\n")
        for line in errors:
            report.write(f"ERROR {line}\n")

    stem = arguments.name
    with open(arguments.include, "w") as include:
        include.write(f"// Written by tests/gate/clock_trace.py from {arguments.netlist}\n")
        include.write(f"localparam int {stem.upper()}_LEAVES = {len(watched)};\n")
        include.write(f"localparam int {stem.upper()}_TRACED = {len(leaves)};\n")
        include.write(f"wire [{stem.upper()}_LEAVES-1:0] {stem}_leaf_clk = {{\n")
        pins = [f"  dut.{name} .CLK" for name in reversed(watched)]
        include.write(",\n".join(pins) + "\n};\n")

    print(f"clock_trace: {arguments.root} reaches {len(leaves)} flops, "
          f"{len(extra)} more watched by name")
    for line in errors[:20]:
        print(f"ERROR {line}")
    if errors:
        print(f"clock_trace: {len(errors)} errors")
        sys.exit(1)


if __name__ == "__main__":
    main()
