#!/usr/bin/env python3
# ============================================================================
# picture_units.py  Layout picture of the routed DEF, cells by unit
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy

# ============================================================================
# Units
# ============================================================================
# Top-level instances of the design, with their colour and legend text. A
# cell whose name starts with an instance not listed here stops the picture.
UNITS = [
    ("u_txbuf",    "#8c564b", "payload buffer",         "core"),
    ("u_mapper",   "#e377c2", "symbol assembler",       "core"),
    ("u_dft",      "#ff7f0e", "DFT engine",             "core"),
    ("u_fft",      "#d62728", "FFT engine",             "core"),
    ("u_eq",       "#b8b81e", "equalizer",              "core"),
    ("u_demap",    "#9467bd", "soft demapper",          "core"),
    ("u_slot",     "#f0b400", "slot sequencer",         "core"),
    ("u_fifo_tx",  "#2ca02c", "transmit FIFO",          "core, smp"),
    ("u_fifo_rx",  "#8fd175", "receive FIFO",           "core, smp"),
    ("u_corr",     "#1f77b4", "correlator",             "smp"),
    ("u_window",   "#17becf", "window control",         "smp"),
    ("u_cnv",      "#26287a", "converter interface",    "smp"),
    ("u_slot_smp", "#8fb9e3", "slot timeline",          "smp"),
    ("u_ring",     "#3c5488", "ring node",              "ring"),
    ("u_regs",     "#00a087", "register file",          "ring"),
    ("clocking",   "#000000", "clock and reset: controllers, synchronizers", ""),
    ("clock tree", "#5a5a5a", "clock tree buffers",     ""),
    ("unassigned", "#c8c8c8", "reached from no unit",   ""),
]
CLOCKING = re.compile(r"^(u_occ_core|u_occ_smp|u_ring_clk_mux|u_\w+_rst_sync)$")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clkinv)")
SKIPPED_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Connections that do not tie a cell to its unit: the scan chain, scan
# enable and clocks, and nets wider than any datapath word.
IGNORED_PINS = {"SI", "SE", "CLK"}
FANOUT_LIMIT = 32

# Interface prefixes that name a group of pins in the picture
PIN_GROUPS = ("s_axis_", "m_axis_", "cnv_rx_", "cnv_tx_", "ring_in_", "ring_out_", "scan_in", "scan_out")

SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS",
}
SKIPPED_STATEMENTS = {
    "VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
    "HISTORY", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT",
}
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


class PictureError(Exception):
    pass


# ============================================================================
# LEF sizes
# ============================================================================
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


# ============================================================================
# DEF reading
# ============================================================================
def read_statement(lines, first):
    text = first
    while not text.rstrip().endswith(";"):
        line = next(lines, None)
        if line is None:
            raise PictureError(f"statement without ';': {first.strip()[:60]}")
        text += " " + line
    return text


def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": [], "nets": []}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword in SKIPPED_SECTIONS:
                for line in lines:
                    if line.strip() == f"END {keyword}":
                        break
                else:
                    raise PictureError(f"{keyword} has no END")
            elif keyword in SKIPPED_STATEMENTS:
                read_statement(lines, line)
            elif keyword == "UNITS":
                tokens = read_statement(lines, line).split()
                if tokens[1:3] != ["DISTANCE", "MICRONS"]:
                    raise PictureError(f"UNITS not understood: {' '.join(tokens)}")
                design["units"] = int(tokens[3])
            elif keyword == "DIEAREA":
                text = read_statement(lines, line)
                design["die"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
            elif keyword == "COMPONENTS":
                read_components(lines, design["components"])
            elif keyword == "PINS":
                read_pins(lines, design["pins"])
            elif keyword == "NETS":
                read_nets(lines, design["nets"])
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            else:
                raise PictureError(f"unknown statement {keyword}")
        else:
            raise PictureError("no END DESIGN")
    for key in ("units", "die"):
        if design[key] is None:
            raise PictureError(f"no {key.upper()} statement")
    if not design["components"] or not design["pins"]:
        raise PictureError("no COMPONENTS or no PINS")
    return design


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(lines, components):
    for line in lines:
        if line.strip() == "END COMPONENTS":
            return
        if not line.strip():
            continue
        text = read_statement(lines, line).strip()
        match = COMPONENT.match(text)
        if not match or match.group(6) not in ORIENTATIONS:
            raise PictureError(f"component not placed or not understood: {text[:100]}")
        name, master, _, x, y, orientation = match.groups()
        components.append((name, master, int(x), int(y), orientation))
    raise PictureError("COMPONENTS has no END")


PIN_SHAPE = re.compile(r"^-\s+(\S+)\s.*?\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                       r".*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*;", re.S)


def read_pins(lines, pins):
    for line in lines:
        if line.strip() == "END PINS":
            return
        if not line.strip():
            continue
        text = read_statement(lines, line).strip()
        if "+ SPECIAL" in text:
            continue
        match = PIN_SHAPE.match(text)
        if not match:
            raise PictureError(f"pin not understood (one shape, orientation N): {text[:100]}")
        name, layer, x0, y0, x1, y1, x, y = match.groups()
        pins.append((name, layer, (int(x0) + int(x1)) / 2 + int(x), (int(y0) + int(y1)) / 2 + int(y)))
    raise PictureError("PINS has no END")


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(lines, nets):
    current = None
    for line in lines:
        stripped = line.strip()
        if stripped == "END NETS":
            return
        if stripped.startswith("- "):
            head = stripped.split(" + ")[0].split(";")[0]
            current = CONNECTION.findall(head)
            nets.append(current)
            if " + " in stripped or stripped.endswith(";"):
                current = None
        elif current is not None and stripped.startswith("("):
            current.extend(CONNECTION.findall(stripped.split(" + ")[0].split(";")[0]))
        elif not stripped.startswith(("+", "NEW", "(")) and stripped:
            raise PictureError(f"net line not understood: {stripped[:80]}")
        else:
            current = None
    raise PictureError("NETS has no END")


# ============================================================================
# Units of the cells
# ============================================================================
def unit_of_name(name, known):
    if CLOCK_TREE.match(name):
        return "clock tree"
    if "." not in name:
        return None
    top = top_instance(name)
    if CLOCKING.match(top):
        return "clocking"
    if top not in known:
        raise PictureError(f"cell {name} belongs to {top}, which has no colour")
    return top


def assign_units(cells, nets):
    known = {unit for unit, *_ in UNITS}
    label = {name: unit_of_name(name, known) for name in cells}

    neighbours = defaultdict(list)
    for connections in nets:
        members = [inst for inst, pin in connections
                   if inst != "PIN" and pin not in IGNORED_PINS and inst in cells]
        if 2 <= len(members) <= FANOUT_LIMIT:
            for inst in members:
                neighbours[inst].extend(other for other in members if other != inst)

    # Each round gives an unnamed cell the unit most of its named
    # neighbours have, so logic joins the registers that it feeds or reads
    open_cells = {name for name, unit in label.items() if unit is None}
    while open_cells:
        found = {}
        for name in open_cells:
            votes = Counter(label[other] for other in neighbours[name]
                            if label[other] not in (None, "clock tree"))
            if votes:
                found[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not found:
            break
        label.update(found)
        open_cells -= found.keys()
    for name in open_cells:
        label[name] = "unassigned"
    return label


# ============================================================================
# Drawing
# ============================================================================
def colour(text):
    return numpy.array([int(text[index:index + 2], 16) for index in (1, 3, 5)], dtype=float)


def raster(design, sizes, label, scale, path):
    units = design["units"]
    die_x = [x for x, _ in design["die"]]
    die_y = [y for _, y in design["die"]]
    width = int(round((max(die_x) - min(die_x)) / units * scale))
    height = int(round((max(die_y) - min(die_y)) / units * scale))
    index = {unit: number for number, (unit, *_) in enumerate(UNITS)}
    area = numpy.zeros((len(UNITS), height, width))

    # Cell area by unit and pixel, spread over the pixels that each cell covers
    for name, master, x, y, orientation in design["components"]:
        if SKIPPED_MASTERS.match(master) or master.startswith("fakeram"):
            continue
        if master not in sizes:
            raise PictureError(f"no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = (x / units - min(die_x) / units) * scale
        right = left + cell_width * scale
        top = height - ((y / units - min(die_y) / units) + cell_height) * scale
        bottom = top + cell_height * scale
        layer = index[label[name]]
        for column in range(int(left), min(int(numpy.ceil(right)), width)):
            overlap_x = min(right, column + 1) - max(left, column)
            for row in range(max(int(top), 0), min(int(numpy.ceil(bottom)), height)):
                overlap_y = min(bottom, row + 1) - max(top, row)
                area[layer, row, column] += overlap_x * overlap_y

    # A 3 x 3 average before the vote, so that regions read as regions
    padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
    smooth = sum(padded[:, 1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                 for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9.0
    winner = smooth.argmax(axis=0)
    density = numpy.clip(smooth.sum(axis=0), 0.0, 1.0)
    palette = numpy.array([colour(hex_colour) for _, hex_colour, *_ in UNITS])
    strength = numpy.where(density > 0.02, 0.45 + 0.55 * numpy.clip(density / 0.6, 0, 1), 0.0)[..., None]
    image = palette[winner] * strength + 255.0 * (1 - strength)
    with open(path, "wb") as handle:
        handle.write(f"P6\n{width} {height}\n255\n".encode())
        handle.write(image.round().astype(numpy.uint8).tobytes())
    return width, height


def pin_edges(design):
    """Each signal pin with its nearest outline edge and the side it faces"""
    units = design["units"]
    die = design["die"]
    low_x, high_x = min(x for x, _ in die), max(x for x, _ in die)
    low_y, high_y = min(y for _, y in die), max(y for _, y in die)
    placed = []
    for name, layer, x, y in design["pins"]:
        best = None
        for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
            if x0 == x1:
                gap = abs(x - x0) + max(min(y0, y1) - y, y - max(y0, y1), 0)
            else:
                gap = abs(y - y0) + max(min(x0, x1) - x, x - max(x0, x1), 0)
            if best is None or gap < best[0]:
                best = (gap, (x0, y0, x1, y1))
        gap, edge = best
        if gap > 0.5 * units:
            raise PictureError(f"pin {name} is {gap / units:.3f} um from the outline")
        x0, y0, x1, _ = edge
        if x0 == x1:
            facing = "W" if x0 == low_x else "E" if x0 == high_x else ("E" if x <= x0 else "W")
            along = y
        else:
            facing = "S" if y0 == low_y else "N" if y0 == high_y else ("N" if y <= y0 else "S")
            along = x
        placed.append({"name": name, "x": x, "y": y, "edge": edge, "facing": facing, "along": along})
    return placed


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name.lstrip("\\"))
    for prefix in PIN_GROUPS:
        if base.startswith(prefix):
            return prefix.rstrip("_")
    return base


def spread(wanted, spacing):
    """Label positions near the wanted ones, at least spacing apart: each
    cluster of crowded labels is spaced evenly around its mean"""
    clusters = [[position] for position in wanted]
    starts = list(wanted)
    merged = True
    while merged:
        merged = False
        for index in range(len(clusters) - 1):
            end = starts[index] + spacing * (len(clusters[index]) - 1)
            if starts[index + 1] < end + spacing:
                members = clusters[index] + clusters[index + 1]
                mean = sum(members) / len(members)
                clusters[index:index + 2] = [members]
                starts[index:index + 2] = [mean - spacing * (len(members) - 1) / 2]
                merged = True
                break
    placed = []
    for members, start in zip(clusters, starts):
        placed += [start + spacing * number for number in range(len(members))]
    return placed


def mvg_text(text):
    return text.replace("\\", "\\\\").replace("'", "\\'")


class Frame:
    """Die coordinates in DEF units to picture pixels"""

    def __init__(self, design, scale, left, top):
        self.units = design["units"]
        self.low_x = min(x for x, _ in design["die"])
        self.high_y = max(y for _, y in design["die"])
        self.scale = scale
        self.left = left
        self.top = top

    def x(self, value):
        return self.left + (value - self.low_x) / self.units * self.scale

    def y(self, value):
        return self.top + (self.high_y - value) / self.units * self.scale


def draw_outline(design, frame):
    die = design["die"]
    units = design["units"]
    low_x, high_x = min(x for x, _ in die), max(x for x, _ in die)
    low_y, high_y = min(y for _, y in die), max(y for _, y in die)
    out = []
    inner = [(x, y) for x, y in die if x not in (low_x, high_x) or y not in (low_y, high_y)]
    if inner:
        notch_x0 = min(x for x, _ in inner)
        notch_y0 = min(y for _, y in inner)
        text_x = frame.x((notch_x0 + 2 * high_x) / 3)
        out += ["fill '#eeeeee'", "stroke none",
                f"rectangle {frame.x(notch_x0):.1f},{frame.y(high_y):.1f} {frame.x(high_x):.1f},{frame.y(notch_y0):.1f}",
                "fill '#555555'", "font-size 12", "text-anchor middle",
                f"text {text_x:.1f},{frame.y(high_y) + 30:.1f} 'notch (PHY clock macro)'",
                f"text {text_x:.1f},{frame.y(high_y) + 46:.1f}"
                f" '{(high_x - notch_x0) / units:.1f} x {(high_y - notch_y0) / units:.1f} um'"]
    points = " ".join(f"{frame.x(x):.1f},{frame.y(y):.1f}" for x, y in die)
    out += ["fill none", "stroke black", "stroke-width 1.5", f"polygon {points}", "stroke none"]
    return out


def draw_srams(design, sizes, frame):
    units = design["units"]
    colours = {unit: hex_colour for unit, hex_colour, *_ in UNITS}
    middle_y = (min(y for _, y in design["die"]) + max(y for _, y in design["die"])) / 2
    out = []
    row = []
    for name, master, x, y, orientation in design["components"]:
        if not master.startswith("fakeram"):
            continue
        if master not in sizes:
            raise PictureError(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y1 = frame.x(x), frame.y(y)
        x1, y0 = frame.x(x + width * units), frame.y(y + height * units)
        if y > middle_y:
            row += [x0, x1]
        unit = top_instance(name)
        if unit not in colours:
            raise PictureError(f"SRAM {name} belongs to {unit}, which has no colour")
        number = re.findall(r"\d+", re.sub(r"\.u_macro$", "", name.split(".", 1)[-1]))
        text = " ".join([unit] + number) + " " + re.sub(r"^fakeram7?_", "", master)
        out += [f"fill '{colours[unit]}'", "fill-opacity 0.18", "stroke black", "stroke-width 1.5",
                f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}", "fill-opacity 1", "stroke none",
                "fill black", "font-size 11", "text-anchor middle", "push graphic-context",
                f"translate {(x0 + x1) / 2 + 4:.1f},{(y0 + y1) / 2:.1f}", "rotate -90",
                f"text 0,0 '{mvg_text(text)}'", "pop graphic-context"]

    # The row along the north edge
    if row:
        left, right, above = min(row), max(row), frame.top - 6
        out += ["stroke '#777777'", "stroke-width 1",
                f"line {left:.1f},{above} {right:.1f},{above}",
                f"line {left:.1f},{above} {left:.1f},{above + 4}",
                f"line {right:.1f},{above} {right:.1f},{above + 4}", "stroke none",
                "fill black", "text-anchor middle",
                f"text {(left + right) / 2:.1f},{above - 4} 'SRAM row, logic channels between the columns'"]
    return out


def draw_pins(design, frame):
    placed = pin_edges(design)
    out = ["stroke black", "stroke-width 1"]
    for pin in placed:
        dx, dy = {"W": (-7, 0), "E": (7, 0), "S": (0, 7), "N": (0, -7)}[pin["facing"]]
        x, y = frame.x(pin["x"]), frame.y(pin["y"])
        out.append(f"line {x:.1f},{y:.1f} {x + dx:.1f},{y + dy:.1f}")
    out.append("stroke none")

    # Runs of one port group along an edge; another port between two pins
    # of a group starts a new run
    runs = []
    for pin in sorted(placed, key=lambda pin: (pin["edge"], pin["along"])):
        group = pin_group(pin["name"])
        if runs and runs[-1]["group"] == group and runs[-1]["edge"] == pin["edge"]:
            runs[-1]["along"].append(pin["along"])
        else:
            runs.append({"group": group, "edge": pin["edge"], "facing": pin["facing"], "along": [pin["along"]]})
    by_edge = defaultdict(list)
    for run in runs:
        count = len(run["along"])
        text = f"{run['group']} ({count})" if count > 1 else run["group"]
        by_edge[(run["edge"], run["facing"])].append((min(run["along"]), max(run["along"]), text))

    # Labels stand outside the die, or inside the notch, spread along the
    # edge where they would touch and joined to their pins by a leader
    out += ["font-size 11", "fill black"]
    for (edge, facing), items in by_edge.items():
        vertical = edge[0] == edge[2]
        side = {"W": -1, "E": 1, "S": 1, "N": -1}[facing]
        to_px = frame.y if vertical else frame.x
        items.sort(key=lambda item: to_px((item[0] + item[1]) / 2))
        positions = spread([to_px((low + high) / 2) for low, high, _ in items], 13.0)
        for (low, high, text), position in zip(items, positions):
            middle = to_px((low + high) / 2)
            if vertical:
                edge_x = frame.x(edge[0])
                out += ["stroke '#777777'", "stroke-width 1",
                        f"line {edge_x + side * 9:.1f},{frame.y(high):.1f} {edge_x + side * 9:.1f},{frame.y(low):.1f}",
                        f"line {edge_x + side * 9:.1f},{middle:.1f} {edge_x + side * 16:.1f},{position:.1f}",
                        "stroke none", f"text-anchor {'end' if side < 0 else 'start'}",
                        f"text {edge_x + side * 19:.1f},{position + 4:.1f} '{mvg_text(text)}'"]
            else:
                # Text reads upward: below an edge it hangs from its end,
                # above an edge it stands on its start
                edge_y = frame.y(edge[1])
                out += ["stroke '#777777'", "stroke-width 1",
                        f"line {frame.x(low):.1f},{edge_y + side * 9:.1f} {frame.x(high):.1f},{edge_y + side * 9:.1f}",
                        f"line {middle:.1f},{edge_y + side * 9:.1f} {position:.1f},{edge_y + side * 18:.1f}",
                        "stroke none", "push graphic-context",
                        f"translate {position + 4:.1f},{edge_y + side * 21:.1f}", "rotate -90",
                        f"text-anchor {'end' if side > 0 else 'start'}",
                        f"text 0,0 '{mvg_text(text)}'", "pop graphic-context"]
    return out


def draw_legend(left, top, width, rows):
    out = []
    column_width = width / ((len(UNITS) + rows - 1) // rows)
    for number, (unit, hex_colour, text, domain) in enumerate(UNITS):
        column, row = divmod(number, rows)
        x = left + column * column_width
        y = top + row * 20
        if unit in ("clocking", "clock tree", "unassigned"):
            words = text[0].upper() + text[1:]
        else:
            words = f"{unit}  {text}" + (f" ({domain})" if domain else "")
        out += [f"fill '{hex_colour}'", "stroke '#333333'", "stroke-width 0.5",
                f"rectangle {x:.1f},{y - 10:.1f} {x + 14:.1f},{y + 2:.1f}", "stroke none",
                "fill black", "text-anchor start", f"text {x + 20:.1f},{y:.1f} '{mvg_text(words)}'"]
    return out


def drawing(design, sizes, raster_path, raster_size, scale, source_name):
    width_px, height_px = raster_size
    frame = Frame(design, scale, 150, 92)
    legend_top = frame.top + height_px + 130
    legend_rows = (len(UNITS) + 2) // 3
    canvas_width = frame.left + width_px + 150
    canvas_height = legend_top + legend_rows * 20 + 6

    out = [f"viewbox 0 0 {canvas_width} {canvas_height}",
           "fill white", f"rectangle 0,0 {canvas_width},{canvas_height}",
           "font 'DejaVu-Sans'", "stroke none"]

    # Title
    out += ["fill black", "font-size 16", "text-anchor start",
            f"text {frame.left},24 'Julier-BB routed block, standard cells by unit'",
            "font-size 11", "fill '#333333'",
            f"text {frame.left},42 'From the routed DEF ({mvg_text(source_name)}). Flops are coloured by their"
            " register names, other cells by the unit that most of their connections reach.'",
            f"text {frame.left},57 'SRAMs are outlined; routing and the supply grid are not drawn. Port groups"
            " are marked on the edges (pin count in brackets).'"]

    out.append(f"image over {frame.left},{frame.top} {width_px},{height_px} '{raster_path}'")
    out += draw_outline(design, frame)
    out += draw_srams(design, sizes, frame)
    out += draw_pins(design, frame)

    # Scale bar
    bar = 50 * scale
    bar_y = legend_top - 30
    out += ["stroke black", "stroke-width 2", f"line {frame.left},{bar_y} {frame.left + bar:.1f},{bar_y}",
            "stroke none", "fill black", "text-anchor start",
            f"text {frame.left + bar + 8:.1f},{bar_y + 4} '50 um'"]

    out += draw_legend(frame.left, legend_top, width_px + 150, legend_rows)
    return "\n".join(out) + "\n"


def top_instance(name):
    return re.sub(r"\\?\[.*$", "", name.split(".")[0].lstrip("\\"))


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mvg", required=True, help="drawing to write")
    parser.add_argument("--raster", required=True, help="cell raster (PPM) to write")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        design = read_def(arguments.def_file)
        cells = {name for name, master, *_ in design["components"]
                 if not SKIPPED_MASTERS.match(master) and not master.startswith("fakeram")}
        label = assign_units(cells, design["nets"])
        size = raster(design, sizes, label, arguments.scale, arguments.raster)
        text = drawing(design, sizes, arguments.raster, size, arguments.scale, "final.def")
    except (PictureError, OSError, KeyError, ValueError) as error:
        print(f"picture_units: {error}")
        return 1

    with open(arguments.mvg, "w") as handle:
        handle.write(text)
    counts = Counter(label.values())
    print(f"picture_units: {len(cells)} cells, "
          + ", ".join(f"{unit} {counts[unit]}" for unit, *_ in UNITS if counts[unit]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
