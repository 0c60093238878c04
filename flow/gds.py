#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py : stream the routed DEF with the cells' layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def read_design(def_file, technology, lef_files):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, which
    # would drop every via from a DEF streamed from elsewhere without an
    # error. The LEF files are given in full instead.
    config.lef_files = lef_files
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Merges the routed DEF with the GDS of its cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], required=True, help="LEF file, technology first")
    parser.add_argument("--cells", action="append", default=[], required=True, help="GDS file of cells")
    parser.add_argument("--black-box", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    arguments = parser.parse_args()

    layout = read_design(arguments.def_file, arguments.tech, arguments.lef)
    if not layout.has_cell(arguments.top):
        sys.exit(f"{arguments.def_file}: no cell {arguments.top}")
    top_index = layout.cell(arguments.top).cell_index()

    # Every cell keeps only what the kit's GDS draws for it. Vias that the
    # DEF reader built stay, since no library holds them.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.cells:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(arguments.top)
    top.copy_tree(layout.cell(arguments.top))

    # Macros without a layout stay empty cells, which the sign-off takes as
    # black boxes with their LEF pins. Any other empty cell is an error.
    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    empty, boxes = [], []
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if black_box and black_box.fullmatch(cell.name):
            boxes.append(cell.name)
        else:
            empty.append(cell.name)
    orphans = [cell.name for cell in merged.each_cell()
               if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
    if empty:
        sys.exit(f"{len(empty)} cells have no layout in the given GDS files: {', '.join(sorted(empty)[:10])}")
    if orphans:
        sys.exit(f"{len(orphans)} cells are placed nowhere: {', '.join(sorted(orphans)[:10])}")

    # Without timestamps the same layout always gives the same bytes, so the
    # hand-off checksum of the GDS repeats from one build to the next.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(arguments.out, options)
    print(f"wrote {arguments.out}: {sum(1 for _ in merged.each_cell())} cells, "
          f"black boxes {', '.join(sorted(boxes)) or 'none'}")


if __name__ == "__main__":
    main()
