#!/usr/bin/env python3
# ============================================================================
# netlist_edit.py  Faulty netlist copies for the gate checks
# ============================================================================
"""Writes a copy of a netlist with pins moved to other nets, so that each
gate-level check can be seen to fail. Each --connect gives an instance name
as the netlist spells it (with its backslash), a pin and the new net or
constant; a net written =PIN is the instance's own net on PIN. Each --swap
exchanges the nets of one pin between two instances."""

import argparse
import re
import sys


def find_pin(text, instance, pin):
    """Statement bounds of an instance and the match of one of its pins"""
    escaped = instance if not instance.startswith("\\") else instance + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"netlist_edit: no instance {instance}")
    end = text.index(";", start)
    statement = text[start:end]
    pattern = re.compile(r"\.%s\((\\\S+ |[^()]*)\)" % re.escape(pin))
    match = pattern.search(statement)
    if not match:
        sys.exit(f"netlist_edit: {instance} has no pin {pin}")
    return start, end, statement, match


def pin_net(text, instance, pin):
    return find_pin(text, instance, pin)[3].group(1).strip()


def reconnect(text, instance, pin, net):
    start, end, statement, match = find_pin(text, instance, pin)
    old = match.group(1).strip()
    if net.startswith("="):
        net = pin_net(text, instance, net[1:])
    statement = statement[:match.start()] + f".{pin}({net})" + statement[match.end():]
    print(f"netlist_edit: {instance} .{pin} moved from {old} to {net}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--connect", nargs=3, action="append", default=[],
                        metavar=("INSTANCE", "PIN", "NET"))
    parser.add_argument("--swap", nargs=3, action="append", default=[],
                        metavar=("INSTANCE", "INSTANCE", "PIN"))
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    for instance, pin, net in arguments.connect:
        text = reconnect(text, instance, pin, net)
    for first, second, pin in arguments.swap:
        first_net = pin_net(text, first, pin)
        second_net = pin_net(text, second, pin)
        text = reconnect(text, first, pin, second_net)
        text = reconnect(text, second, pin, first_net)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
