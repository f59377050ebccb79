import argparse
import glob
from collections import Counter

import klayout.db as db

# Sign-off's drc check writes each window it draws as a GDS clipped to the window and a margin.
# The extents of the layers that the clip cut (4 to 13 um) give the window, whose centre falls
# in one cell of the deck's grid over the die.
parser = argparse.ArgumentParser()
parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("NX", "NY"))
parser.add_argument("runs", nargs="+", help="output folders of signoff runs")
args = parser.parse_args()
columns, rows = args.grid

covered = set()
for run in args.runs:
    windows = glob.glob(run + "/drc/window*.gds")
    cells = set()
    for path in windows:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cells()[0]
        die = top.dbbox()
        across = Counter()
        upright = Counter()
        for layer in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(layer))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if 4 <= box.width() <= 13:
                across[(round(box.left, 1), round(box.right, 1))] += 1
            if 4 <= box.height() <= 13:
                upright[(round(box.bottom, 1), round(box.top, 1))] += 1
        (left, right), _ = across.most_common(1)[0]
        (bottom, top_edge), _ = upright.most_common(1)[0]
        column = int(((left + right) / 2 - die.left) / (die.width() / columns))
        row = int(((bottom + top_edge) / 2 - die.bottom) / (die.height() / rows))
        cells.add((column, row))
    covered |= cells
    print(f"{run}: {len(windows)} windows, {len(cells)} distinct")
print(f"distinct over all runs: {len(covered)} of {columns * rows}")
