#!/usr/bin/env python3
# ============================================================================
# scan_trace.py  Scan chains traced through a gate-level netlist
# ============================================================================
"""Follows every chain from scan_in[i] through SI and QN pins, buffers and
inverters to a scan_out port, and writes the chain lengths and inversion
parities as a SystemVerilog include for the shift bench."""

import argparse
import re
import sys
from collections import defaultdict

# ============================================================================
# Cell classes
# ============================================================================
SCAN_FLOP   = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
BUFFER      = re.compile(r"^(BUFx\w+|HB\d\w*)_ASAP7_75t_[A-Z]+$")
INVERTER    = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_[A-Z]+$")
CLOCK_GATE  = re.compile(r"^ICGx\w+_ASAP7_75t_[A-Z]+$")
INSTANCE    = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION  = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")


def parse_netlist(path):
    """Instances as (master, name, {pin: net}), and the net loads by pin"""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    loads = defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "endmodule", "assign")):
            if statement.startswith("assign"):
                sys.exit(f"scan_trace: assign statements are not handled: {statement[:80]}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"scan_trace: unparsed statement: {statement[:120]}")
        master, name, pins = match.groups()
        name = name.strip()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            connections[pin] = net.strip()
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if net and not net.startswith("{"):
                loads[net].append((name, pin))
    return instances, loads


# ============================================================================
# Chain walk
# ============================================================================
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


def scan_successors(instances, loads, net, limit=64):
    """SI pins and scan_out ports reached from a net through buffers and
    inverters, each with the inverter count on the way"""
    found = []
    frontier = [(net, 0)]
    for _ in range(limit):
        if not frontier:
            break
        next_frontier = []
        for current, inversions in frontier:
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found.append(("port", int(port.group(1)), inversions))
            for name, pin in loads.get(current, []):
                master, connections = instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif BUFFER.match(master) and pin == "A":
                    next_frontier.append((connections["Y"], inversions))
                elif INVERTER.match(master) and pin == "A":
                    next_frontier.append((connections["Y"], inversions + 1))
        frontier = next_frontier
    return found


def trace(instances, loads, chains):
    results = []
    errors = []
    on_chain = {}
    for index in range(chains):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            successors = scan_successors(instances, loads, net)
            if len(successors) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                listed = ", ".join(str(item[1]) for item in successors) or "nothing"
                errors.append(f"chain {index}: after {where} the scan path reaches {listed}")
                break
            kind, target, extra = successors[0]
            inversions += extra
            if kind == "port":
                if target != index:
                    errors.append(f"chain {index}: ends at scan_out[{target}]")
                break
            if target in on_chain:
                errors.append(f"chain {index}: {target} is already on chain {on_chain[target]}")
                break
            on_chain[target] = index
            flops.append(target)
            master, connections = instances[target]
            # Each scan flop stores SI and shows its complement on QN
            inversions += 1
            net = connections.get("QN")
            if net is None:
                errors.append(f"chain {index}: {target} has no QN connection")
                break
        results.append((index, flops, inversions % 2))

    # Every scan flop sits on exactly one chain
    for name, (master, _) in instances.items():
        if SCAN_FLOP.match(master) and name not in on_chain:
            errors.append(f"scan flop {name} is on no chain")
    return results, errors


def scan_enable_source(instances, loads):
    """Nets that carry scan_en true, through buffers and inverter pairs"""
    reached = {("scan_en", 0)}
    frontier = [("scan_en", 0)]
    while frontier:
        net, inversions = frontier.pop()
        for name, pin in loads.get(net, []):
            master, connections = instances[name]
            if pin != "A":
                continue
            if BUFFER.match(master):
                step = (connections["Y"], inversions)
            elif INVERTER.match(master):
                step = (connections["Y"], 1 - inversions)
            else:
                continue
            if step not in reached:
                reached.add(step)
                frontier.append(step)
    return {net for net, inversions in reached if inversions == 0}


def clock_root(instances, drivers, net, limit=64):
    """The cell at the root of a flop's clock, through the tree's buffers,
    inverters and clock gates"""
    for _ in range(limit):
        if net not in drivers:
            return net
        name = drivers[net]
        master, connections = instances[name]
        if BUFFER.match(master) or INVERTER.match(master):
            net = connections["A"]
        elif CLOCK_GATE.match(master):
            net = connections["CLK"]
        else:
            return name
    return "loop"


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--report", required=True, help="chain list to write")
    arguments = parser.parse_args()

    instances, loads = parse_netlist(arguments.netlist)
    results, errors = trace(instances, loads, arguments.chains)

    # Scan enable of every chain flop
    enable_nets = scan_enable_source(instances, loads)
    for index, flops, _ in results:
        for name in flops:
            net = instances[name][1].get("SE")
            if net not in enable_nets:
                errors.append(f"chain {index}: {name} has SE on {net}, not on scan_en")

    # One clock root a chain
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin in OUTPUT_PINS:
            if pin in connections:
                drivers[connections[pin]] = name
    roots = []
    for index, flops, _ in results:
        found = defaultdict(int)
        for name in flops:
            found[clock_root(instances, drivers, instances[name][1].get("CLK"))] += 1
        roots.append(" ".join(sorted(found)))
        if len(found) > 1:
            counts = ", ".join(f"{root} {count}" for root, count in sorted(found.items()))
            errors.append(f"chain {index}: flops clocked from several roots: {counts}")

    with open(arguments.report, "w") as report:
        report.write(f"# chains traced in {arguments.netlist}\n")
        report.write("# chain length inverted clock_root first_flop last_flop\n")
        for (index, flops, parity), root in zip(results, roots):
            first = flops[0] if flops else "-"
            last = flops[-1] if flops else "-"
            report.write(f"{index:<3d} {len(flops):5d} {parity}  {root}  {first}  {last}\n")
        for line in errors:
            report.write(f"ERROR {line}\n")

    with open(arguments.include, "w") as include:
        include.write("// Written by tests/gate/scan_trace.py from " + arguments.netlist + "\n")
        lengths = ", ".join(str(len(flops)) for _, flops, _ in results)
        parities = ", ".join(f"1'b{parity}" for _, _, parity in results)
        include.write(f"localparam int TRACED_CHAINS = {len(results)};\n")
        include.write(f"localparam int CHAIN_LENGTH [TRACED_CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERT [TRACED_CHAINS] = '{{{parities}}};\n")

    flops_total = sum(len(flops) for _, flops, _ in results)
    lengths = [len(flops) for _, flops, _ in results]
    print(f"scan_trace: {len(results)} chains, {flops_total} flops, "
          f"lengths {min(lengths)} to {max(lengths)}")
    for line in errors[:20]:
        print(f"ERROR {line}")
    if errors:
        print(f"scan_trace: {len(errors)} errors")
        sys.exit(1)


if __name__ == "__main__":
    main()
