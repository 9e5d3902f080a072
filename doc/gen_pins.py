#!/usr/bin/env python3
# ============================================================================
# gen_pins.py  Port tables of the routed DEF
# ============================================================================

import argparse
import difflib
import re
import sys

# A pin counts as on an edge within this distance. It covers the ports on
# the notch's inner edges, which stand two tracks (0.096 um) inside the die.
EDGE_TOLERANCE_UM = 0.5

# Sections that the tables do not need, skipped to their END line
SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
    "COMPONENTS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
    "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
}
SKIPPED_STATEMENTS = {
    "VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "TECHNOLOGY", "HISTORY",
    "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT",
}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
USES = {"SIGNAL", "CLOCK", "RESET", "SCAN", "POWER", "GROUND"}

# Orientation of a pin: (x, y) of a shape point around the pin's origin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class DefError(Exception):
    pass


# ============================================================================
# DEF reading
# ============================================================================
def statement_tokens(lines, first, number):
    """Tokens of one statement that may span lines, up to its semicolon"""
    text = first
    while not text.rstrip().endswith(";"):
        line = next(lines, None)
        if line is None:
            raise DefError(f"line {number}: statement without ';': {first.strip()[:60]}")
        text += " " + line
    return text.split()


def read_def(path):
    design = {"pins": None, "units": None, "die": None, "bus": "[]", "name": None}
    with open(path) as handle:
        lines = iter(handle)
        number = 0
        for line in lines:
            number += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword in SKIPPED_SECTIONS:
                end = f"END {keyword}"
                for line in lines:
                    number += 1
                    if line.strip() == end:
                        break
                else:
                    raise DefError(f"{keyword} has no '{end}'")
            elif keyword in SKIPPED_STATEMENTS:
                statement_tokens(lines, line, number)
            elif keyword == "DESIGN":
                design["name"] = statement_tokens(lines, line, number)[1]
            elif keyword == "BUSBITCHARS":
                tokens = statement_tokens(lines, line, number)
                design["bus"] = tokens[1].strip('"')
                if len(design["bus"]) != 2:
                    raise DefError(f"line {number}: BUSBITCHARS {tokens[1]} not understood")
            elif keyword == "UNITS":
                tokens = statement_tokens(lines, line, number)
                if tokens[1:3] != ["DISTANCE", "MICRONS"] or not tokens[3].isdigit():
                    raise DefError(f"line {number}: UNITS not understood: {' '.join(tokens)}")
                design["units"] = int(tokens[3])
            elif keyword == "DIEAREA":
                design["die"] = points(statement_tokens(lines, line, number)[1:-1], number)
            elif keyword == "PINS":
                if design["pins"] is not None:
                    raise DefError(f"line {number}: a second PINS section")
                body = []
                for line in lines:
                    number += 1
                    if line.strip() == "END PINS":
                        break
                    body.append(line)
                else:
                    raise DefError("PINS has no 'END PINS'")
                design["pins"] = parse_pins(words, " ".join(body))
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            else:
                raise DefError(f"line {number}: unknown statement {keyword}")
        else:
            raise DefError("no END DESIGN")

    for key, what in (("units", "UNITS"), ("die", "DIEAREA"), ("pins", "PINS")):
        if design[key] is None:
            raise DefError(f"no {what} statement")
    return design


def points(tokens, number):
    text = " ".join(tokens)
    found = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not found or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", text).strip():
        raise DefError(f"line {number}: DIEAREA points not understood: {text[:80]}")
    return [(int(x), int(y)) for x, y in found]


def parse_pins(header, body):
    if len(header) != 3 or not header[1].isdigit() or header[2] != ";":
        raise DefError(f"PINS header not understood: {' '.join(header)}")
    pins = []
    for statement in body.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        pins.append(parse_pin(tokens))
    if len(pins) != int(header[1]):
        raise DefError(f"PINS announces {header[1]} pins and holds {len(pins)}")
    return pins


def parse_pin(tokens):
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"pin statement not understood: {' '.join(tokens[:8])}")
    pin = {"name": tokens[1], "special": False, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            raise DefError(f"pin {pin['name']}: '{tokens[position]}' where '+' was expected")
        option = tokens[position + 1] if position + 1 < len(tokens) else ""
        position += 2
        if option == "NET":
            position += 1
        elif option == "SPECIAL":
            pin["special"] = True
        elif option == "DIRECTION":
            pin["direction"] = tokens[position]
            position += 1
        elif option == "USE":
            pin["use"] = tokens[position]
            position += 1
        elif option == "PORT":
            port = {"shapes": [], "origin": None, "orientation": None}
            pin["ports"].append(port)
        elif option == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None, "orientation": None}
                pin["ports"].append(port)
            layer = tokens[position]
            rectangle = tokens[position + 1:position + 9]
            if len(rectangle) != 8 or rectangle[0::4] != ["(", "("] or rectangle[3::4] != [")", ")"]:
                raise DefError(f"pin {pin['name']}: LAYER {layer} shape not understood")
            values = [int(rectangle[index]) for index in (1, 2, 5, 6)]
            port["shapes"].append((layer, *values))
            position += 9
        elif option in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise DefError(f"pin {pin['name']}: {option} before any shape")
            place = tokens[position:position + 5]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: {option} not understood")
            port["origin"] = (int(place[1]), int(place[2]))
            port["orientation"] = place[4]
            position += 5
        else:
            raise DefError(f"pin {pin['name']}: unsupported pin syntax '+ {option}'")

    if pin["direction"] not in DIRECTIONS:
        raise DefError(f"pin {pin['name']}: direction {pin['direction']} not handled")
    if pin["use"] not in USES:
        raise DefError(f"pin {pin['name']}: use {pin['use']} not handled")
    if not pin["ports"]:
        raise DefError(f"pin {pin['name']}: no shape")
    for port in pin["ports"]:
        if port["origin"] is None:
            raise DefError(f"pin {pin['name']}: no placement (FIXED, PLACED or COVER)")
        if not port["shapes"]:
            raise DefError(f"pin {pin['name']}: a port without a shape")
    return pin


def absolute_shapes(pin):
    """Shapes of a pin as (layer, x0, y0, x1, y1) in die coordinates"""
    shapes = []
    for port in pin["ports"]:
        turn = ORIENTATIONS[port["orientation"]]
        origin_x, origin_y = port["origin"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                           origin_x + max(ax, bx), origin_y + max(ay, by)))
    return shapes


# ============================================================================
# Outline and edges
# ============================================================================
OPPOSITE = {"N": "S", "S": "N", "E": "W", "W": "E"}


def outline_edges(die):
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(die) < 4:
        raise DefError(f"DIEAREA with {len(die)} points")

    # Counterclockwise order, so that the outward normal is to the right
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    if area < 0:
        die = die[::-1]
    low_x = min(x for x, _ in die)
    high_x = max(x for x, _ in die)
    low_y = min(y for _, y in die)
    high_y = max(y for _, y in die)

    edges = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 != x1 and y0 != y1:
            raise DefError(f"DIEAREA edge ({x0} {y0}) to ({x1} {y1}) is not rectilinear")
        if x0 == x1 and y0 == y1:
            raise DefError(f"DIEAREA repeats the point ({x0} {y0})")
        if x0 == x1:
            facing = "W" if y1 < y0 else "E"
            outer = x0 == (low_x if facing == "W" else high_x)
        else:
            facing = "S" if x1 > x0 else "N"
            outer = y0 == (low_y if facing == "S" else high_y)
        # An inner edge bounds the notch on the side opposite its facing
        name = facing if outer else f"notch {OPPOSITE[facing]}"
        edges.append({"name": name, "start": (x0, y0), "end": (x1, y1), "facing": facing})

    names = [edge["name"] for edge in edges]
    for name in names:
        if names.count(name) > 1:
            raise DefError(f"the outline has {names.count(name)} edges that would be named '{name}'")

    # The listing starts at the west edge and walks counterclockwise
    start = names.index("W") if "W" in names else 0
    return edges[start:] + edges[:start]


def distance(shape, edge):
    _, x0, y0, x1, y1 = shape
    (ex0, ey0), (ex1, ey1) = edge["start"], edge["end"]
    gap_x = max(min(ex0, ex1) - x1, x0 - max(ex0, ex1), 0)
    gap_y = max(min(ey0, ey1) - y1, y0 - max(ey0, ey1), 0)
    return (gap_x ** 2 + gap_y ** 2) ** 0.5


def inside(die_edges, x, y):
    """Point in the outline or on it, by ray crossing"""
    crossings = 0
    for edge in die_edges:
        (x0, y0), (x1, y1) = edge["start"], edge["end"]
        if x0 == x1 and min(y0, y1) <= y <= max(y0, y1) and x == x0:
            return True
        if y0 == y1 and min(x0, x1) <= x <= max(x0, x1) and y == y0:
            return True
        if x0 == x1 and x0 > x and min(y0, y1) <= y < max(y0, y1):
            crossings += 1
    return crossings % 2 == 1


def place_signal(pin, edges, units):
    shapes = absolute_shapes(pin)
    if len(shapes) != 1:
        raise DefError(f"pin {pin['name']} has {len(shapes)} shapes; a signal pin must have one")
    shape = shapes[0]
    layer, x0, y0, x1, y1 = shape
    centre_x2, centre_y2 = x0 + x1, y0 + y1
    if not inside(edges, centre_x2 / 2, centre_y2 / 2):
        raise DefError(f"pin {pin['name']} lies outside the die")
    near = [edge for edge in edges if distance(shape, edge) <= EDGE_TOLERANCE_UM * units]
    if len(near) != 1:
        listed = ", ".join(edge["name"] for edge in near) or "no edge"
        raise DefError(f"pin {pin['name']}: side undecided ({listed} within {EDGE_TOLERANCE_UM} um)")
    edge = near[0]
    (ex0, ey0), (ex1, _) = edge["start"], edge["end"]
    along = abs(centre_y2 - 2 * ey0) if ex0 == ex1 else abs(centre_x2 - 2 * ex0)
    return {"name": pin["name"], "direction": DIRECTIONS[pin["direction"]], "edge": edge,
            "layer": layer, "centre2": (centre_x2, centre_y2), "size": (x1 - x0, y1 - y0),
            "along2": along}


# ============================================================================
# Numbers and names
# ============================================================================
def micron(value, units, halves=False):
    """A DEF value in um, exact, with the places of UNITS or one more;
    halves for doubled centre coordinates"""
    scale = 2 * units if halves else units
    start = len(str(units)) - 1
    for places in range(start, start + 3):
        whole, rest = divmod(abs(value) * 10 ** places, scale)
        if rest == 0:
            sign = "-" if value < 0 else ""
            if places == 0:
                return f"{sign}{whole}"
            return f"{sign}{whole // 10 ** places}.{whole % 10 ** places:0{places}d}"
    raise DefError(f"{value} at UNITS {units} has no exact decimal form")


def bus_name(name, bus):
    match = re.fullmatch(re.escape("\\") + "?" + r"(.+?)" + re.escape(bus[0]) + r"(\d+)" + re.escape(bus[1]), name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# ============================================================================
# Tables
# ============================================================================
def groups_of(placed, bus):
    """Runs of one bus: consecutive bits, one after the other along an edge"""
    groups = []
    for item in placed:
        base, bit = bus_name(item["name"], bus)
        key = (base, id(item["edge"]), item["layer"], item["direction"], item["size"])
        if groups and continues(groups[-1], key, bit):
            groups[-1]["bits"].append(bit)
            groups[-1]["items"].append(item)
            continue
        groups.append({"key": key, "base": base, "bits": [bit], "items": [item],
                       "edge": item["edge"], "layer": item["layer"],
                       "direction": item["direction"], "size": item["size"]})
    return groups


def continues(group, key, bit):
    bits = group["bits"]
    if group["key"] != key or bit is None or bits[-1] is None:
        return False
    step = bit - bits[-1]
    if abs(step) != 1:
        return False
    return len(bits) == 1 or step == bits[-1] - bits[-2]


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def supply_rows(pin, units):
    rows = []
    by_kind = {}
    for layer, x0, y0, x1, y1 in absolute_shapes(pin):
        vertical = (y1 - y0) >= (x1 - x0)
        if vertical:
            key = (layer, "x", x1 - x0, y0, y1)
            by_kind.setdefault(key, []).append(x0 + x1)
        else:
            key = (layer, "y", y1 - y0, x0, x1)
            by_kind.setdefault(key, []).append(y0 + y1)
    for (layer, axis, width, low, high), centres in sorted(by_kind.items()):
        centres.sort()
        runs = [[centres[0]]]
        for centre in centres[1:]:
            run = runs[-1]
            if len(run) == 1 or centre - run[-1] == run[1] - run[0]:
                run.append(centre)
            else:
                runs.append([centre])
        for run in runs:
            if len(run) == 1:
                where = f"{axis} = {micron(run[0], units, True)}"
            else:
                where = (f"{axis} = {micron(run[0], units, True)} to {micron(run[-1], units, True)}"
                         f" every {micron(run[1] - run[0], units, True)}")
            other = "y" if axis == "x" else "x"
            rows.append([pin["name"], pin["use"].lower(), layer, str(len(run)), micron(width, units),
                         where, f"{other} = {micron(low, units)} to {micron(high, units)}"])
    return rows


def render(design, source_name, script_name):
    units = design["units"]
    bus = design["bus"]
    edges = outline_edges(design["die"])
    order = {id(edge): index for index, edge in enumerate(edges)}

    signals = [pin for pin in design["pins"] if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in design["pins"] if pin not in signals]
    placed = [place_signal(pin, edges, units) for pin in signals]
    placed.sort(key=lambda item: (order[id(item["edge"])], item["along2"], item["name"]))

    out = []
    out.append(".. " + "=" * 76)
    out.append(".. pins.rst  Port positions of the routed block")
    out.append(".. " + "=" * 76)
    out.append(f".. Generated by {script_name} from {source_name} (design {design['name']});")
    out.append(".. make pins writes it again. Do not edit.")
    out.append("")
    out.append(f"The tables of this section are generated by ``{script_name}`` from the routed")
    out.append(f"DEF of the layout flow (``{source_name}``, design ``{design['name']}``), and")
    out.append("``make pins`` writes them again. Coordinates are in um from the die's")
    out.append("lower left corner, and a pin's position is the centre of its shape.")
    out.append("")

    # Outline
    out.append("The die outline has the edges below, walked counterclockwise from the")
    out.append("west edge. An edge of the notch is named by the side of the notch that it")
    out.append("forms, and faces into the notch.")
    out.append("")
    rows = []
    for edge in edges:
        (x0, y0), (x1, y1) = edge["start"], edge["end"]
        rows.append([edge["name"], f"({micron(x0, units)}, {micron(y0, units)})",
                     f"({micron(x1, units)}, {micron(y1, units)})",
                     micron(abs(x1 - x0) + abs(y1 - y0), units), edge["facing"],
                     str(sum(1 for item in placed if item["edge"] is edge))])
    out += table(["edge", "from", "to", "length", "faces", "pins"], rows)
    out.append("")

    # Grouped ports
    out.append(f"The block has {len(placed)} signal pins, each one rectangle of the size")
    out.append("given below. Each row is one port or a run of bits of one bus that lie")
    out.append("next to each other on one edge and layer. Rows and runs follow the walk, so")
    out.append("a run such as ``a[31:16]`` starts with bit 31.")
    out.append("")
    rows = []
    for group in groups_of(placed, bus):
        first, last = group["items"][0], group["items"][-1]
        size = f"{micron(group['size'][0], units)} x {micron(group['size'][1], units)}"
        if group["bits"][0] is None:
            name = group["base"]
        elif len(group["bits"]) == 1:
            name = f"{group['base']}{bus[0]}{group['bits'][0]}{bus[1]}"
        else:
            name = f"{group['base']}{bus[0]}{group['bits'][0]}:{group['bits'][-1]}{bus[1]}"

        def at(item):
            x2, y2 = item["centre2"]
            return f"({micron(x2, units, True)}, {micron(y2, units, True)})"

        rows.append([name, group["direction"], group["edge"]["name"], group["layer"], size,
                     str(len(group["items"])), at(first), at(last) if len(group["items"]) > 1 else ""])
    out += table(["port", "dir", "edge", "layer", "size", "pins", "first at", "last at"], rows)
    out.append("")

    # Supply
    if supplies:
        out.append("The supply ports are straps over the core. Each row is a run of straps")
        out.append("at a constant pitch.")
        out.append("")
        rows = []
        for pin in supplies:
            rows += supply_rows(pin, units)
        out += table(["port", "use", "layer", "straps", "width", "centres", "extent"], rows)
        out.append("")

    # Every pin
    out.append("Every signal pin follows, in the same order.")
    out.append("")
    rows = []
    for item in placed:
        x2, y2 = item["centre2"]
        rows.append([item["name"], item["direction"], item["edge"]["name"], item["layer"],
                     micron(x2, units, True), micron(y2, units, True)])
    out += table(["port", "dir", "edge", "layer", "x", "y"], rows)
    return "\n".join(out) + "\n"


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="reStructuredText file to write or check")
    parser.add_argument("--check", action="store_true", help="fail when --out differs from the DEF")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        text = render(design, "final.def", "doc/gen_pins.py")
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"gen_pins: {arguments.def_file}: {error}")
        return 1

    if arguments.check:
        try:
            with open(arguments.out) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"gen_pins: {error}")
            return 1
        if committed != text:
            diff = difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                        arguments.out, arguments.def_file, lineterm="", n=1)
            print("\n".join(list(diff)[:40]))
            print(f"gen_pins: {arguments.out} differs from {arguments.def_file}")
            return 1
        print(f"gen_pins: {arguments.out} matches {arguments.def_file}")
        return 0

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"gen_pins: {arguments.out} written from {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
