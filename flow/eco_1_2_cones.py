#!/usr/bin/env python3
# ============================================================================
# eco_1_2_cones.py  Register fan-in cones of a synthesized netlist
# ============================================================================

import argparse
import re
import sys

# ============================================================================
# Cell classes
# ============================================================================
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L")
REGISTER    = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_[A-Z]+$")
BUFFER      = re.compile(r"^BUFx\w+_ASAP7_75t_[A-Z]+$")
GENERATED   = re.compile(r"^_\d+_$")
STATEMENT   = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION  = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)$")


class ConeError(Exception):
    pass


def plain(name):
    """An escaped identifier without its backslash and closing space"""
    return name[1:].strip() if name.startswith("\\") else name.strip()


def register_name(instance):
    """The RTL name of a register, without the suffix that synthesis adds"""
    cut = instance.find("$")
    return instance[:cut] if cut > 0 else instance


# ============================================================================
# Netlist
# ============================================================================
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = text.find(");", text.find("module"))
    end = text.rfind("endmodule")
    if header < 0 or end < 0:
        raise ConeError(f"{path} holds no module")
    ports = set()
    cells = {}
    drivers = {}
    for statement in text[header + 2:end].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("wire"):
            continue
        if statement.startswith("assign"):
            raise ConeError(f"assign statements are not read: {statement[:80]}")
        declared = DECLARATION.match(statement)
        if declared:
            ports.add(declared.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ConeError(f"unread statement: {statement[:120]}")
        master, name, body = match.groups()
        name = plain(name)
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                continue
            pins[pin] = plain(net)
        cells[name] = (master, pins)
        for pin in OUTPUT_PINS:
            if pin in pins and pins[pin]:
                if pins[pin] in drivers:
                    raise ConeError(f"net {pins[pin]} has two drivers")
                drivers[pins[pin]] = (name, pin)
    return ports, cells, drivers


# ============================================================================
# Cones
# ============================================================================
# A cone runs back from the data inputs of its registers and stops at
# register outputs, at outputs of cells that the RTL instantiates by name
# (reset and clock wrappers, found by the same name in the routed block),
# and at ports. Buffers are looked through.
def cone(ports, cells, drivers, registers):
    targets = []
    for name, (master, pins) in sorted(cells.items()):
        if REGISTER.match(master) and register_name(name).split("[")[0] in registers:
            if "D" not in pins:
                raise ConeError(f"register {name} has no data input")
            targets.append((name, master, pins["D"]))
    found = {register_name(name).split("[")[0] for name, _, _ in targets}
    missing = sorted(set(registers) - found)
    if missing:
        raise ConeError(f"no registers {', '.join(missing)}")

    aliases = {}
    leaves = {}
    members = {}

    def source(net):
        """The net that a buffer chain starts from"""
        seen = 0
        while net in drivers:
            name, pin = drivers[net]
            master, pins = cells[name]
            if not BUFFER.match(master) or GENERATED.match(name) is None:
                break
            aliases[net] = pins["A"]
            net = pins["A"]
            seen += 1
            if seen > 64:
                raise ConeError(f"buffer loop at {net}")
        return net

    frontier = [net for _, _, net in targets]
    visited = set()
    while frontier:
        net = source(frontier.pop())
        if net in visited:
            continue
        visited.add(net)
        if net not in drivers:
            if net.split("[")[0] in ports:
                leaves[net] = ("port", net, "")
                continue
            raise ConeError(f"net {net} has no driver and is no port")
        name, pin = drivers[net]
        master, pins = cells[name]
        if REGISTER.match(master):
            leaves[net] = ("register", register_name(name), pin)
            continue
        if GENERATED.match(name) is None:
            leaves[net] = ("cell", name, pin)
            continue
        members[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUT_PINS:
                continue
            if not input_net:
                raise ConeError(f"{name}/{input_pin} is not connected")
            frontier.append(input_net)

    def resolved(net):
        while net in aliases:
            net = aliases[net]
        return net

    return targets, members, leaves, resolved


# ============================================================================
# Tcl
# ============================================================================
def braced(text):
    if any(character in text for character in "{}\\ \t\n"):
        raise ConeError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(path, group, source, targets, members, leaves, resolved):
    lines = [f"# Written by flow/eco_1_2_cones.py from {source}", f"# group {group}"]
    lines.append(f"dict set cones {braced(group)} targets {{")
    for name, master, net in targets:
        lines.append(f"    {{{braced(name)} {braced(master)} {braced(resolved(net))}}}")
    lines.append("}")
    lines.append(f"dict set cones {braced(group)} cells {{")
    for name, (master, pins) in sorted(members.items(), key=lambda item: int(item[0].strip("_"))):
        words = " ".join(f"{pin} {braced(resolved(net) if pin not in OUTPUT_PINS else net)}"
                         for pin, net in sorted(pins.items()) if net)
        lines.append(f"    {{{braced(name)} {braced(master)} {{{words}}}}}")
    lines.append("}")
    lines.append(f"dict set cones {braced(group)} leaves {{")
    for net, (kind, name, pin) in sorted(leaves.items()):
        lines.append(f"    {braced(net)} {{{kind} {braced(name)} {braced(pin) if pin else '{}'}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--group", required=True, help="name of the cone in the Tcl dict")
    parser.add_argument("--register", action="append", required=True,
                        help="RTL name of a register whose data input the cone drives, all bits")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    try:
        ports, cells, drivers = read_netlist(arguments.netlist)
        targets, members, leaves, resolved = cone(ports, cells, drivers, arguments.register)
        write_tcl(arguments.out, arguments.group, arguments.netlist, targets, members, leaves, resolved)
    except (ConeError, OSError, KeyError, ValueError) as error:
        print(f"eco_1_2_cones: {arguments.netlist}: {error}")
        return 1
    print(f"eco_1_2_cones: {arguments.group}: {len(targets)} registers, {len(members)} cells, "
          f"{len(leaves)} inputs, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
