# GDS of a routed level

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    args = parser.parse_args()

    # The reader takes LEF paths from the DEF's folder, so every path is made
    # absolute.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    config.dbu = 0.001
    layout = db.Layout()
    print("stream: reading %s" % args.def_file, flush=True)
    layout.read(args.def_file, options)

    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        print("stream: FAIL, %d top cells" % len(top_cells))
        return 1
    top = top_cells[0]

    # Fail on a cell that the DEF places and no layout supplies.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            empty.append(cell.name)
    if empty:
        print("stream: FAIL, no layout for %d cells, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))
        return 1

    # Leave the time stamps out, so that the same DEF always gives the same GDS.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print("stream: %s written, top cell %s, %d cells" % (args.out, top.name, layout.cells()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
