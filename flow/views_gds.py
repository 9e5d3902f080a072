#!/usr/bin/env python3
# ============================================================================
# views_gds.py  Final GDS with the SRAM abstracts drawn in
# ============================================================================
"""Copy the flow's final GDS and draw each SRAM from its LEF abstract.

Run with the Python that carries the klayout module:

    python3 flow/views_gds.py --gds build/flow/final.gds --tech PLATFORM/KLayout/asap7.lyt \
        --tech-lef TECH.lef --abstract fakeram_256x128.lef ... --out build/views/julier_bb.gds

The flow's GDS leaves the SRAMs as empty cells, since the platform ships no
layout of them. Each is filled here with its abstract: the outline, the pins
on their drawing and pin layers with labels, and the obstructions on the
blockage datatype of the platform's layer table.
"""

import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0
BLOCKAGE_DATATYPE = 4


def fail(message):
    print(f"views_gds: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def parse():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the flow's final GDS")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--abstract", nargs="+", required=True, help="LEF abstract of each SRAM")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse()
    for path in [arguments.gds, arguments.tech, arguments.tech_lef, *arguments.abstract]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]

    # Fillers and cells as streamed by the flow
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    fillers = sum(count for name, count in placed.items() if name.startswith("FILLER"))
    if fillers == 0:
        fail(f"{arguments.gds} places no filler cell")

    # LEF reader options of the technology, obstructions on the blockage
    # datatype
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(arguments.tech_lef)]
    lefdef.produce_obstructions = True
    lefdef.obstructions_datatype = BLOCKAGE_DATATYPE
    options.lefdef_config = lefdef

    drawn = []
    for path in arguments.abstract:
        abstract = db.Layout()
        abstract.read(path, options)
        if abs(abstract.dbu - layout.dbu) > 1e-12:
            fail(f"{path} reads with a database unit of {abstract.dbu} um, the GDS has {layout.dbu} um")
        cells = [cell for cell in abstract.each_cell() if not cell.is_empty()]
        if len(cells) != 1:
            fail(f"{path} gives {len(cells)} macros, not one")
        source = cells[0]
        if not layout.has_cell(source.name):
            fail(f"{arguments.gds} has no cell {source.name}")
        target = layout.cell(source.name)
        if not target.is_empty():
            fail(f"{source.name} already has a layout in {arguments.gds}")
        if placed.get(source.name, 0) == 0:
            fail(f"{source.name} is not placed in {top.name}")

        # Pins on the drawing layer too, so that the wires reaching them
        # connect in the layout
        pins = 0
        for index in abstract.layer_indexes():
            info = abstract.get_info(index)
            if info.datatype != PIN_DATATYPE or source.shapes(index).is_empty():
                continue
            drawing = abstract.layer(info.layer, DRAWING_DATATYPE)
            source.shapes(drawing).insert(source.shapes(index))
            pins += source.shapes(index).size()
        blockages = sum(source.shapes(index).size() for index in abstract.layer_indexes()
                        if abstract.get_info(index).datatype == BLOCKAGE_DATATYPE)
        if pins == 0 or blockages == 0:
            fail(f"{path} gives {pins} pin shapes and {blockages} obstructions")
        target.copy_tree(source)
        drawn.append(f"{source.name} ({placed[source.name]} placed, {pins} pin shapes, {blockages} obstructions)")

    empty = sorted(name for name in placed if layout.cell(layout.cell_by_name(name)).is_empty())
    if empty:
        fail(f"cells still empty: {', '.join(empty)}")

    # No write date in the library and structure records, so that the same
    # layout gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"views_gds: {arguments.out}: top {top.name}, {len(placed)} cells placed, "
          f"{fillers} filler instances, SRAM abstracts {'; '.join(drawn)}")


if __name__ == "__main__":
    main()
