#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stream_gds.py
# Routed DEF and kit cell layouts merged into GDS
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the kit's cells")
    parser.add_argument("--macros", nargs="*", default=[], help="GDS files of hardened blocks, whose kit cells merge with the kit's")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="name patterns of macros without layout, left as empty cells")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Layer map and reader settings
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, where
    # vias would be lost without a warning that stops the run. Absolute paths
    # are given instead.
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False

    # Cells come as references to be filled from the kit's GDS, never as
    # their LEF abstracts.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)

    top_cells = list(layout.top_cells())
    if len(top_cells) != 1:
        sys.exit(f"stream_gds: {len(top_cells)} top cells in the DEF, expected one")
    top = top_cells[0]

    # Pin shapes are also drawn metal
    # The DEF gives pins on the kit's pin datatype alone, and a wire of the
    # top that ends on a pin must meet metal of the drawing datatype.
    pin_layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        top.shapes(drawing).insert(top.shapes(index))
        pin_layers += 1

    # Cell layouts
    wanted = {cell.name for cell in layout.each_cell()
              if cell.cell_index() != top.cell_index() and (cell.is_ghost_cell() or cell.is_empty())}
    for path in arguments.cells:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in wanted:
                continue
            target = layout.cell(cell.name)
            if target.is_empty() or target.is_ghost_cell():
                target.copy_tree(cell)
                target.ghost_cell = False
                wanted.discard(cell.name)

    # Hardened blocks
    # A block's GDS holds the kit cells it uses under their own names. Those
    # already taken from the kit are kept, and the block's cell fills its
    # reference in the DEF.
    macro_options = db.LoadLayoutOptions()
    macro_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in arguments.macros:
        before = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
        layout.read(path, macro_options)
        for name in list(wanted):
            cell = layout.cell(name)
            if cell is not None and not cell.is_ghost_cell() and not cell.is_empty() and name not in before:
                wanted.discard(name)

    # Macros without layout
    # These stay empty cells, so that sign-off reads them as black boxes.
    empty = {name for name in wanted if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.allow_empty)}
    for name in empty:
        layout.cell(name).ghost_cell = False
    wanted -= empty

    if wanted:
        sys.exit("stream_gds: no layout for cells " + " ".join(sorted(wanted)))

    top_cells = list(layout.top_cells())
    if len(top_cells) != 1:
        sys.exit(f"stream_gds: {len(top_cells)} top cells after the merge, expected one")

    # No timestamps, so that the same DEF streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    print(f"stream_gds: {arguments.out}, top cell {top.name}, "
          f"{layout.cells()} cells, pin shapes of {pin_layers} layers copied to drawing, "
          f"empty: {' '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
