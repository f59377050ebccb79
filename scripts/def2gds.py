"""Stream a routed DEF to GDS with the layouts of its cells merged in.

usage: def2gds.py --lyt LYT --def DEF --lef LEF [--lef LEF ...] --gds GDS [--gds GDS ...]
                  [--allow-empty REGEX] [--no-timestamps] --out GDS

Cells keep their names and stay instances. A cell without a layout in any GDS file stops the
stream unless its name matches --allow-empty; such a cell is written empty. --no-timestamps
writes zero dates, so that two runs can be compared byte for byte.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--no-timestamps", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH THE PLATFORM'S LAYER MAP
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    # The reader takes relative LEF paths from the technology file's folder.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    top_name = top.name

    # CELL LAYOUTS
    # The DEF reader draws each cell from its LEF. Those cells are emptied and filled from the
    # GDS files, whose cells overwrite same-named ones, so a block's own copies of the library
    # cells do not double them. The DEF's own vias take the top's name first: a block's GDS
    # holds vias of the same names with other enclosures, which would replace them.
    macros = lef_macros(args.lef)
    used = {}
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in macros:
            used[cell.name] = index
            cell.clear()
        else:
            cell.name = top_name + "_" + cell.name
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, gds_options)

    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            cell.prune_cell()
    top = layout.cell(top_name)

    # EVERY CELL HAS ITS LAYOUT
    allow = re.compile(args.allow_empty)
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in used and cell.is_empty() and cell.child_cells() == 0 and not allow.search(cell.name):
            missing.append(cell.name)
    if missing:
        print("def2gds: no layout for " + ", ".join(sorted(missing)), file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = not args.no_timestamps
    layout.write(args.out, save)
    print("def2gds: %s with %d cells, %d of them from the library and block files" %
          (args.out, len(list(top.called_cells())), len(used)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
