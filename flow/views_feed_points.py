#!/usr/bin/env python3
# ============================================================================
# views_feed_points.py  Static drop feed points against the abstract's supply pins
# ============================================================================
"""Hold the abstract's supply pins to the feed points of the static drop.

    python3 flow/views_feed_points.py --lef julier_bb.lef --sources signoff/power_sources.toml

The drop is computed with the grid fed at every point of the sources file,
so it holds at chip level only where each of those points is a pin of the
abstract. Every feed point must lie inside a pin shape of its own net on its
own layer, and every port of VDD and VSS (one a bump) must hold at least one
feed point. A line of either file that the script does not know, a net
without points and a point in a pin of the other net fail it as well.
"""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_lef import parse_lef  # noqa: E402

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# Half a nanometre: both files give coordinates in whole nanometres
TOLERANCE = 0.0005


def fail(message):
    print(f"views_feed_points: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Feed points
# ============================================================================
def read_sources(path):
    """Feed points by net, read line by line and checked against the TOML reader."""
    header = re.compile(r"^\[power\]$")
    opening = re.compile(r"^sources\.(\w+) = \[$")
    point = re.compile(r'^\["(M\d+)", (-?\d+\.\d+), (-?\d+\.\d+)\],?$')
    points = {}
    net = None
    section = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if not text or text.startswith("#"):
                continue
            if header.match(text):
                if section:
                    fail(f"{where}: a second [power] table")
                section = True
            elif (match := opening.match(text)) and section and net is None:
                net = match.group(1)
                if net not in SUPPLIES:
                    fail(f"{where}: {net} is not a supply of the block")
                if net in points:
                    fail(f"{where}: the points of {net} are given twice")
                points[net] = []
            elif (match := point.match(text)) and net is not None:
                points[net].append((match.group(1), float(match.group(2)), float(match.group(3))))
            elif text == "]" and net is not None:
                net = None
            else:
                fail(f"{where}: unparsed line: {text}")
    if net is not None:
        fail(f"{path}: the list of {net} is not closed")

    # The sign-off configuration reads the file as TOML: it must hold these
    # points and nothing else
    with open(path, "rb") as file:
        try:
            data = tomllib.load(file)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} is not TOML: {error}")
    if set(data) != {"power"} or set(data["power"]) != {"sources"}:
        fail(f"{path} holds more than power.sources: {sorted(data)}")
    table = data["power"]["sources"]
    as_read = {net: [(layer, float(x), float(y)) for layer, x, y in entries] for net, entries in table.items()}
    if as_read != points:
        fail(f"{path}: the TOML reader finds other points than the lines give")

    for net in SUPPLIES:
        if not points.get(net):
            fail(f"{path} gives no feed point of {net}")
    return points


# ============================================================================
# Supply pins
# ============================================================================
def supply_ports(path):
    """Ports of VDD and VSS, each a list of (layer, rectangle)."""
    _, _, _, pins, _ = parse_lef(path)
    ports = {}
    for net, use in SUPPLIES.items():
        if net not in pins:
            fail(f"{path} has no pin {net}")
        if pins[net].use != use:
            fail(f"{path}: pin {net} is {pins[net].use}, not {use}")
        if not pins[net].ports or not all(pins[net].ports):
            fail(f"{path}: pin {net} has a port without shapes")
        ports[net] = pins[net].ports
    return ports


def inside(x, y, rect):
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


def on_edge(x, y, rect):
    return min(abs(x - rect[0]), abs(x - rect[2]), abs(y - rect[1]), abs(y - rect[3])) <= TOLERANCE


def box(port):
    return (min(rect[0] for _, rect in port), min(rect[1] for _, rect in port),
            max(rect[2] for _, rect in port), max(rect[3] for _, rect in port))


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the abstract with its supply pins")
    parser.add_argument("--sources", required=True, help="feed points of the static drop")
    arguments = parser.parse_args()

    points = read_sources(arguments.sources)
    ports = supply_ports(arguments.lef)

    misses = []
    for net in SUPPLIES:
        other = next(name for name in SUPPLIES if name != net)
        held = [0] * len(ports[net])
        edges = 0
        outside = 0
        for layer, x, y in points[net]:
            found = {}
            for index, port in enumerate(ports[net]):
                for shape_layer, rect in port:
                    if shape_layer == layer and inside(x, y, rect):
                        found.setdefault(index, []).append(rect)
            if not found:
                shorted = any(shape_layer == layer and inside(x, y, rect)
                              for port in ports[other] for shape_layer, rect in port)
                misses.append(f"{net} feed point ({layer}, {x:.3f}, {y:.3f}) lies in no {layer} pin shape of {net}"
                              f"{f', but in one of {other}' if shorted else ''}")
                outside += 1
                continue
            for index in found:
                held[index] += 1
            if all(on_edge(x, y, rect) for rects in found.values() for rect in rects):
                edges += 1
        for index, count in enumerate(held):
            if count == 0:
                x0, y0, x1, y1 = box(ports[net][index])
                misses.append(f"{net} port {index + 1} ({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}) holds no feed point")

        shapes = {}
        for port in ports[net]:
            for layer, _ in port:
                shapes[layer] = shapes.get(layer, 0) + 1
        layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(shapes.items()))
        inside_count = len(points[net]) - outside
        print(f"views_feed_points: {net}: {len(points[net])} feed points, {inside_count} inside a pin shape of {net}"
              f" ({edges} on a shape's edge); {len(ports[net])} ports with {sum(shapes.values())} shapes"
              f" ({layers}); {sum(1 for count in held if count)} ports hold feed points,"
              f" {min(held)} to {max(held)} each")

    for miss in misses:
        print(f"views_feed_points: MISS {miss}")
    if misses:
        fail(f"{len(misses)} misses between {arguments.sources} and {arguments.lef}")
    total = sum(len(entries) for entries in points.values())
    print(f"views_feed_points: PASS: all {total} feed points lie in pins of their net, and every supply port holds one")


if __name__ == "__main__":
    main()
