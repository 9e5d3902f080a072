#!/usr/bin/env python3
# ============================================================================
# views_lef.py  Abstract LEF with bump supply pins and the notch
# ============================================================================
"""Finish the layout tool's abstract of julier_bb for the chip.

    python3 flow/views_lef.py --lef RAW.lef --outline outline.txt \
        --supply-pins supply_pins.txt --out julier_bb.lef

Signal pins are kept and each is placed on an edge of the notched outline.
VDD and VSS take one port for each bump, the parts of their M8 and M9
straps under its pad. Every routing layer from M1 to M9 is blocked over the
notch. Any statement that the script does not know stops it.
"""

import argparse
import os
import re
import sys

ROUTING_LAYERS = [f"M{number}" for number in range(1, 10)]
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# A pin counts as on an edge when its shape lies within this distance of it
EDGE_TOLERANCE = 0.2
# The chip's bumps land on Pad over the block, which the block leaves free
PAD_LAYER = "Pad"


def fail(message):
    print(f"views_lef: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Raw abstract
# ============================================================================
class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []


def parse_rect(words, where):
    if len(words) != 6 or words[0] != "RECT" or words[5] != ";":
        fail(f"{where}: unparsed rectangle: {' '.join(words)}")
    try:
        return tuple(float(word) for word in words[1:5])
    except ValueError:
        fail(f"{where}: unparsed rectangle: {' '.join(words)}")


def parse_lef(path):
    """Header lines, macro name, SIZE, pins and obstructions of a one-macro LEF."""
    with open(path) as file:
        lines = file.read().splitlines()
    header = []
    macro = None
    size = None
    pins = {}
    obstructions = {}
    state = "header"
    pin = None
    layer = None
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            fail(f"{where}: text after END LIBRARY: {line}")
        if state == "header":
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                state = "macro"
            elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") or words == ["END", "UNITS"]:
                header.append(line)
            else:
                fail(f"{where}: unknown header statement: {line}")
        elif state == "macro":
            if words == ["FOREIGN", macro, "0", "0", ";"] or words == ["CLASS", "BLOCK", ";"]:
                continue
            elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = Pin(words[1])
                if pin.name in pins:
                    fail(f"{where}: pin {pin.name} twice")
                pins[pin.name] = pin
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
                layer = None
            elif words == ["END", macro]:
                state = "library"
            else:
                fail(f"{where}: unknown macro statement: {line}")
        elif state == "pin":
            if words[0] == "DIRECTION" and len(words) == 3:
                pin.direction = words[1]
            elif words[0] == "USE" and len(words) == 3:
                pin.use = words[1]
            elif words == ["PORT"]:
                pin.ports.append([])
                layer = None
                state = "port"
            elif words == ["END", pin.name]:
                state = "macro"
            else:
                fail(f"{where}: unknown pin statement: {line}")
        elif state == "port":
            if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    fail(f"{where}: rectangle before any layer")
                pin.ports[-1].append((layer, parse_rect(words, where)))
            elif words == ["END"]:
                state = "pin"
            else:
                fail(f"{where}: unknown port statement: {line}")
        elif state == "obs":
            if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[0] == "RECT":
                if layer is None:
                    fail(f"{where}: obstruction before any layer")
                obstructions[layer].append(parse_rect(words, where))
            elif words == ["END"]:
                state = "macro"
            else:
                fail(f"{where}: unknown obstruction statement: {line}")
        elif state == "library":
            if words == ["END", "LIBRARY"]:
                ended = True
            else:
                fail(f"{where}: unknown statement after the macro: {line}")
    if not ended or macro is None or size is None:
        fail(f"{path} is not one whole macro with a SIZE")
    return header, macro, size, pins, obstructions


# ============================================================================
# Outline and edges
# ============================================================================
def read_points(path):
    points = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2:
                fail(f"{path}:{number}: unparsed point: {line.strip()}")
            points.append((float(words[0]), float(words[1])))
    return points


def notched_outline(points, size):
    """The bounding box less one rectangular corner: its notch and edges."""
    if len(points) != 6:
        fail(f"the outline has {len(points)} points, not the six of a box with one notch")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 3 or len(ys) != 3:
        fail(f"the outline {points} is not a box with one corner notch")
    x_min, x_max, y_min, y_max = xs[0], xs[-1], ys[0], ys[-1]
    if abs(x_min) > 1e-6 or abs(y_min) > 1e-6 or abs(x_max - size[0]) > 1e-6 or abs(y_max - size[1]) > 1e-6:
        fail(f"the outline's box ({x_min}, {y_min}, {x_max}, {y_max}) differs from the SIZE {size}")
    corners = {(x, y) for x in (x_min, x_max) for y in (y_min, y_max)}
    missing = corners - set(points)
    inner = [point for point in points if point[0] == xs[1] and point[1] == ys[1]]
    if len(missing) != 1 or len(inner) != 1:
        fail(f"the outline {points} is not a box with one corner notch")
    (corner_x, corner_y), (inner_x, inner_y) = missing.pop(), inner[0]
    notch = (min(corner_x, inner_x), min(corner_y, inner_y), max(corner_x, inner_x), max(corner_y, inner_y))

    # Edges, named by the side of the block that they bound
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if (x0, y0) == (inner_x, inner_y) or (x1, y1) == (inner_x, inner_y):
            horizontal = y0 == y1
            name = "notch " + ("south" if horizontal and inner_y == notch[1] else
                               "north" if horizontal else
                               "west" if inner_x == notch[0] else "east") + " edge"
        elif y0 == y1:
            name = "south edge" if y0 == y_min else "north edge"
        elif x0 == x1:
            name = "west edge" if x0 == x_min else "east edge"
        else:
            fail(f"the outline has a slanted edge from {(x0, y0)} to {(x1, y1)}")
        edges.append((name, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return notch, edges


def distance(rect, edge):
    """Gap between a rectangle and an edge segment, 0 where they touch."""
    _, x0, y0, x1, y1 = edge
    dx = max(x0 - rect[2], rect[0] - x1, 0.0)
    dy = max(y0 - rect[3], rect[1] - y1, 0.0)
    return max(dx, dy)


def inside(rect, box):
    return rect[0] >= box[0] - 1e-6 and rect[1] >= box[1] - 1e-6 and rect[2] <= box[2] + 1e-6 and rect[3] <= box[3] + 1e-6


def overlaps(rect, box):
    return rect[0] < box[2] - 1e-6 and box[0] < rect[2] - 1e-6 and rect[1] < box[3] - 1e-6 and box[1] < rect[3] - 1e-6


# ============================================================================
# Supply pins
# ============================================================================
def read_supply_pins(path):
    ports = {}
    pattern = re.compile(r"^(VDD|VSS) (\d+) (M8|M9) ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$")
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = pattern.match(line.strip())
            if match is None:
                fail(f"{path}:{number}: unparsed supply pin: {line.strip()}")
            net, bump, layer = match.group(1), int(match.group(2)), match.group(3)
            rect = tuple(float(match.group(index)) for index in range(4, 8))
            ports.setdefault((net, bump), []).append((layer, rect))
    for net in SUPPLIES:
        if not any(key[0] == net for key in ports):
            fail(f"{path} gives no bump of {net}")
    for (net, bump), shapes in ports.items():
        layers = {layer for layer, _ in shapes}
        if layers != {"M8", "M9"}:
            fail(f"{net} bump {bump} has shapes on {sorted(layers)}, not on M8 and M9")
    return ports


# ============================================================================
# Output
# ============================================================================
def rect_line(rect):
    return "        RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in rect) + " ;"


def write_lef(path, header, macro, size, pins, supply_ports, obstructions, sources):
    out = [f"# Written by flow/views_lef.py from {sources}"]
    out += header
    out += ["", f"MACRO {macro}", f"  FOREIGN {macro} 0 0 ;", "  CLASS BLOCK ;",
            f"  SIZE {size[0]:g} BY {size[1]:g} ;"]
    for name in sorted(pins):
        pin = pins[name]
        out += [f"  PIN {name}", f"    DIRECTION {pin.direction} ;", f"    USE {pin.use} ;"]
        for port in pin.ports:
            out.append("    PORT")
            for layer in sorted({layer for layer, _ in port}):
                out.append(f"      LAYER {layer} ;")
                out += [rect_line(rect) for shape_layer, rect in port if shape_layer == layer]
            out.append("    END")
        out.append(f"  END {name}")
    for net, use in SUPPLIES.items():
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for key in sorted(key for key in supply_ports if key[0] == net):
            out.append("    PORT")
            for layer in ("M8", "M9"):
                out.append(f"      LAYER {layer} ;")
                out += [rect_line(rect) for shape_layer, rect in supply_ports[key] if shape_layer == layer]
            out.append("    END")
        out.append(f"  END {net}")
    out.append("  OBS")
    for layer in obstructions:
        out.append(f"    LAYER {layer} ;")
        out += [rect_line(rect) for rect in obstructions[layer]]
    out += ["  END", f"END {macro}", "", "END LIBRARY"]
    with open(path, "w") as file:
        file.write("\n".join(out) + "\n")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract written by the layout tool")
    parser.add_argument("--outline", required=True, help="die outline points, one a line")
    parser.add_argument("--supply-pins", required=True, help="net, bump, layer and rectangle, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header, macro, size, pins, obstructions = parse_lef(arguments.lef)
    notch, edges = notched_outline(read_points(arguments.outline), size)
    supply_ports = read_supply_pins(arguments.supply_pins)

    # Signal pins on the outline's edges
    for net, use in SUPPLIES.items():
        if net not in pins or pins[net].use != use:
            fail(f"the abstract has no {use} pin {net}")
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    if not signals:
        fail("the abstract has no signal pin")
    sides = {}
    worst_gap = 0.0
    for name, pin in signals.items():
        if pin.direction not in ("INPUT", "OUTPUT", "INOUT") or pin.use != "SIGNAL":
            fail(f"pin {name} is {pin.direction} {pin.use}, not a signal")
        shapes = [shape for port in pin.ports for shape in port]
        if not shapes:
            fail(f"pin {name} has no shape")
        for layer, rect in shapes:
            if layer not in SIGNAL_LAYERS:
                fail(f"pin {name} has a shape on {layer}, which carries no signals")
            if overlaps(rect, notch):
                fail(f"pin {name} reaches into the notch")
            gaps = sorted((distance(rect, edge), edge[0]) for edge in edges)
            if gaps[0][0] > EDGE_TOLERANCE:
                fail(f"pin {name} on {layer} lies {gaps[0][0]:.3f} um from the nearest edge ({gaps[0][1]})")
            worst_gap = max(worst_gap, gaps[0][0])
            sides.setdefault((gaps[0][1], layer), set()).add(name)

    # Supply pins inside the outline, outside the notch
    for (net, bump), shapes in supply_ports.items():
        for layer, rect in shapes:
            if not inside(rect, (0.0, 0.0, size[0], size[1])) or overlaps(rect, notch):
                fail(f"{net} bump {bump} has a {layer} shape {rect} outside the block")

    # The notch is blocked on every routing layer. Pad, which the block
    # uses only for the notch's blockage, is left free elsewhere.
    added = []
    for layer in ROUTING_LAYERS:
        rects = obstructions.setdefault(layer, [])
        if not any(inside(notch, rect) for rect in rects):
            rects.append(notch)
            added.append(layer)
    if PAD_LAYER in obstructions:
        obstructions[PAD_LAYER] = [notch]

    # The view names its source without the build folder
    write_lef(arguments.out, header, macro, size, signals, supply_ports, obstructions,
              os.path.basename(arguments.lef))

    for (edge, layer), names in sorted(sides.items()):
        print(f"views_lef: {len(names):4d} pins on the {edge} on {layer}")
    print(f"views_lef: pins lie at most {worst_gap:.3f} um from their edge")
    for net in SUPPLIES:
        bumps = [key for key in supply_ports if key[0] == net]
        shapes = sum(len(supply_ports[key]) for key in bumps)
        print(f"views_lef: {net} {len(bumps)} ports (one a bump), {shapes} shapes on M8 and M9")
    print(f"views_lef: notch {notch} blocked on {', '.join(ROUTING_LAYERS)}"
          f"{' (added on ' + ', '.join(added) + ')' if added else ' (already in the abstract)'}; "
          f"{PAD_LAYER} blocked over the notch only")
    print(f"views_lef: wrote {arguments.out}")


if __name__ == "__main__":
    main()
