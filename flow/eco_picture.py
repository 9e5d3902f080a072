#!/usr/bin/env python3
# ============================================================================
# eco_picture.py  Picture of an ECO's cells and wires over the base
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_units import PictureError, read_def, read_sizes, read_statement  # noqa: E402

FILLER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
LAYER_COLOURS = {
    "M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e",
    "M5": "#9467bd", "M6": "#8c564b", "M7": "#e377c2",
}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# ============================================================================
# Wires of the changed nets
# ============================================================================
# Segments of the ROUTED and NEW parts of each net that touches a cell
# named with one of PREFIXES, as (layer, x0, y0, x1, y1) in DEF units. Vias and patches are
# left out.
def read_wires(path, prefixes):
    wires = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("NETS "):
                break
        else:
            raise PictureError("no NETS section")
        for line in lines:
            stripped = line.strip()
            if stripped == "END NETS":
                return wires
            if not stripped.startswith("- "):
                continue
            text = read_statement(lines, line)
            name = text.split()[1]
            head = text.split(" + ")[0]
            if not any(f"( {prefix}" in head for prefix in prefixes):
                continue
            segments = []
            for part in re.split(r"\+\s+ROUTED|\bNEW\b", text)[1:]:
                words = part.split()
                if not words or words[0] not in LAYER_COLOURS:
                    continue
                layer = words[0]
                body = part.split("RECT")[0]
                last = None
                for x_text, y_text in POINT.findall(body):
                    x = last[0] if x_text == "*" else int(x_text)
                    y = last[1] if y_text == "*" else int(y_text)
                    if last is not None and (x, y) != last:
                        segments.append((layer, last[0], last[1], x, y))
                    last = (x, y)
            wires[name] = segments
    raise PictureError("NETS has no END")


# ============================================================================
# Drawing
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", nargs="+", required=True, help="name prefixes of the ECO's cells")
    parser.add_argument("--margin", type=float, default=3.0, help="um around the ECO's cells")
    parser.add_argument("--scale", type=float, default=40.0, help="pixels per um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--mvg", required=True, help="drawing to write")
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    units = design["units"]
    prefixes = tuple(args.prefix)
    new = [cell for cell in design["components"] if cell[0].startswith(prefixes)]
    if not new:
        raise PictureError(f"no cell named {'*, '.join(prefixes)}* in {args.def_file}")
    for name, master, *_ in design["components"]:
        if master not in sizes:
            raise PictureError(f"no LEF size of {master} ({name})")

    margin = args.margin * units
    low_x = min(cell[2] for cell in new) - margin
    low_y = min(cell[3] for cell in new) - margin
    high_x = max(cell[2] + sizes[cell[1]][0] * units for cell in new) + margin
    high_y = max(cell[3] + sizes[cell[1]][1] * units for cell in new) + margin
    scale = args.scale / units
    width = int((high_x - low_x) * scale)
    height = int((high_y - low_y) * scale)
    banner = 84

    def point(x, y):
        return (x - low_x) * scale, height - (y - low_y) * scale + banner

    wires = read_wires(args.def_file, prefixes)
    drawing = [f"viewbox 0 0 {width} {height + banner}", "font 'DejaVu-Sans'", "fill white",
               f"rectangle 0 0 {width} {height + banner}"]

    # Base cells grey, fillers pale, the ECO's cells red
    for name, master, x, y, _ in design["components"]:
        cell_width, cell_height = (size * units for size in sizes[master])
        if x + cell_width < low_x or x > high_x or y + cell_height < low_y or y > high_y:
            continue
        left, top = point(x, y + cell_height)
        right, bottom = point(x + cell_width, y)
        if name.startswith(prefixes):
            fill, stroke = "#d62728", "#7f0000"
        elif FILLER.match(master):
            fill, stroke = "#f2f2f2", "#e0e0e0"
        else:
            fill, stroke = "#c8c8c8", "#8c8c8c"
        drawing.append(f"fill '{fill}' stroke '{stroke}' stroke-width 1 "
                       f"rectangle {left:.1f} {top:.1f} {right:.1f} {bottom:.1f}")

    # Wires of the nets routed again, by layer
    for name, segments in sorted(wires.items()):
        for layer, x0, y0, x1, y1 in segments:
            (a, b), (c, d) = point(x0, y0), point(x1, y1)
            drawing.append(f"stroke '{LAYER_COLOURS[layer]}' stroke-width 3 line {a:.1f} {b:.1f} {c:.1f} {d:.1f}")

    # Title and layer key
    drawing.append("stroke none fill black font-size 16")
    drawing.append(f"text 10 22 '{args.title}'")
    drawing.append(f"text 10 46 '{len(new)} ECO cells (red) over base cells (grey) and fillers (pale)'")
    drawing.append(f"text 10 70 'wires of the {len(wires)} nets that touch them:'")
    key_x = 360
    for layer, colour in LAYER_COLOURS.items():
        drawing.append(f"fill '{colour}' text {key_x} 70 '{layer}'")
        key_x += 44

    with open(args.mvg, "w") as handle:
        handle.write("\n".join(drawing) + "\n")
    print(f"eco_picture: {len(new)} cells, {len(wires)} nets, {width} x {height} pixels")


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        sys.exit(1)
