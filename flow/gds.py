# ============================================================================
# gds.py  GDS of the final DEF with the cell layouts
# ============================================================================
"""Stream the final DEF to GDS with KLayout and put in each cell's layout.

Run with the Python that carries the klayout module:

    python3 flow/gds.py --def build/flow/final.def --tech PLATFORM/KLayout/asap7.lyt \
        --lef TECH.lef CELLS.lef ... --gds CELLS.gds ... --black-box fakeram_256x128 ... \
        --out build/flow/final.gds
"""

import argparse
import os
import sys

import klayout.db as db


def parse():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    arguments = parse()
    for path in [arguments.def_file, arguments.tech, *arguments.lef, *arguments.gds]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    # Reader options from the technology, with LEF paths made absolute. The
    # file's own LEF paths count from the DEF's folder, and a LEF that is
    # not found only costs the vias a warning.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the DEF gave {len(tops)} top cells")
    top = tops[0]

    # Cells of the DEF that are LEF macros are emptied and take their layout
    # from the GDS files; vias and the top stay as read
    macro_names = set()
    for path in arguments.lef:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro_names.add(words[1])
    masters = {}
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.name in macro_names:
            child.clear()
            masters[child.name] = child
    if not masters:
        fail("the DEF places no cell of the LEF files")

    black_boxes = set(arguments.black_box)
    found = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            fail(f"{path} has a database unit of {library.dbu} um, the design {layout.dbu} um")
        for name, target in masters.items():
            if name in found or not library.has_cell(name):
                continue
            source = library.cell(name)
            target.copy_tree(source)
            found.add(name)

    missing = sorted(set(masters) - found - black_boxes)
    if missing:
        fail(f"{len(missing)} cells have no layout in the GDS files: {', '.join(missing[:20])}")
    empty = sorted(name for name in found if masters[name].is_empty())
    if empty:
        fail(f"{len(empty)} cells are empty after the merge: {', '.join(empty[:20])}")
    unused = sorted(black_boxes - set(masters))
    if unused:
        fail(f"black boxes not in the design: {', '.join(unused)}")

    # Every via layer of the routing holds shapes, or the vias were lost
    via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
    for name, number in via_layers.items():
        index = layout.find_layer(number, 0)
        if index is None or top.begin_shapes_rec(index).at_end():
            fail(f"no shape on {name} ({number}/0): the vias were not streamed")

    # No write date in the library and structure records, so that the same
    # layout gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"gds: {arguments.out}: top {top.name}, {len(found)} cells from GDS, "
          f"{len(black_boxes & set(masters))} black boxes ({', '.join(sorted(black_boxes & set(masters)))})")


if __name__ == "__main__":
    main()
