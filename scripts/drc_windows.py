#!/usr/bin/env python3
"""Which of the die's DRC windows a sign-off DRC run checked.

The sign-off DRC cuts the final GDS into windows on a square grid and runs
the deck on a sample of them; each drawn window is left in the run's drc/
folder as windowN.gds with the shapes near it. This script reads each
window's layers (with the klayout module, $PYTHON_EXE), leaves out each
layer that runs across more than a window (a power stripe, the outline, a
long wire that touches the window), and puts the window in the cell of the
die's grid that holds the most of the other layers' extents, each cell taken
with a margin of a quarter pitch, since the deck's windows carry the shapes
that reach a little past their edges. A tie between two cells fails. A
median of the layers' middles, weighted by their shapes, was tried first and
put a window over an SRAM into its neighbour: there the cells' shapes fill a
narrow strip at the window's edge and outnumber the few shapes over the
macro; the middle of the layers' joined extents was tried next and failed on
windows where one layer reaches far past one edge.
It prints, for each run folder, how many cells it drew and how
many of them no folder before it drew, and at the end how many distinct cells
all the folders together drew. The markers are the sign-off run's to count
(its drc note); a window without its lyrdb report, which the deck writes,
fails here. With --need FILE (lines of "column row", as scripts/eco_windows.py
writes them) it also fails while any of those cells is not drawn, and lists
them.

It fails on a window whose cell it cannot find, on two windows of one run
in the same cell, since the sign-off command draws a window once, and
where two runs' windows of the same shapes (each layer's shape count and
extent) fall in different cells, or windows of different shapes in one cell.

Usage:
  $PYTHON_EXE scripts/drc_windows.py --die 144.45 231.12 --grid 15 24 RUN_DIR...
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

# how far past its cell of the grid a window's shapes may reach, in pitches
MARGIN = 0.25


def window_cell(path, pitch_x, pitch_y, cols, rows):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    boxes = []
    content = []
    limit = 1.6 * max(pitch_x, pitch_y)
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        content.append((str(layout.get_info(index)), region.count(), str(box)))
        if box.width() <= limit and box.height() <= limit:
            boxes.append(box)
    if len(boxes) < 3:
        raise ValueError(f"{path}: only {len(boxes)} layers of a window's extent")
    margin_x, margin_y = MARGIN * pitch_x, MARGIN * pitch_y
    scores = {}
    for col in range(cols):
        for row in range(rows):
            cell = db.DBox(col * pitch_x - margin_x, row * pitch_y - margin_y,
                           (col + 1) * pitch_x + margin_x, (row + 1) * pitch_y + margin_y)
            held = sum(1 for box in boxes if cell.contains(box.p1) and cell.contains(box.p2))
            if held:
                scores[(col, row)] = held
    ranked = sorted(scores.items(), key=lambda item: -item[1])
    if not ranked or ranked[0][1] < 3:
        raise ValueError(f"{path}: no cell holds three of its {len(boxes)} layers")
    if len(ranked) > 1 and ranked[1][1] == ranked[0][1]:
        raise ValueError(f"{path}: cells {ranked[0][0]} and {ranked[1][0]} hold "
                         f"{ranked[0][1]} of its {len(boxes)} layers each")
    return ranked[0][0], tuple(sorted(content))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLS", "ROWS"))
    parser.add_argument("--need", help="cells that must be drawn, one 'column row' a line")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    cols, rows = args.grid
    pitch_x, pitch_y = args.die[0] / cols, args.die[1] / rows
    seen = set()
    failed = False
    # a window drawn by two runs holds the same shapes: each content in one
    # cell, and each cell with one content
    cell_of, content_of = {}, {}
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda p: int(re.sub(r"\D", "", os.path.basename(p))))
        if not files:
            print(f"{run}: no window GDS", file=sys.stderr)
            failed = True
            continue
        cells = {}
        for path in files:
            try:
                cell, content = window_cell(path, pitch_x, pitch_y, cols, rows)
            except ValueError as error:
                print(error, file=sys.stderr)
                failed = True
                continue
            if cell_of.setdefault(content, (cell, path))[0] != cell:
                print(f"{path}: in cell {cell}, with the shapes of {cell_of[content][1]} "
                      f"in cell {cell_of[content][0]}", file=sys.stderr)
                failed = True
            if content_of.setdefault(cell, (content, path))[0] != content:
                print(f"{path}: in cell {cell} with {content_of[cell][1]}, whose shapes differ",
                      file=sys.stderr)
                failed = True
            if cell in cells:
                print(f"{path}: same cell {cell} as {cells[cell]}", file=sys.stderr)
                failed = True
            cells[cell] = path
            report = path[:-4] + ".lyrdb"
            if not os.path.exists(report):
                print(f"{report}: missing", file=sys.stderr)
                failed = True
        new = set(cells) - seen
        seen |= set(cells)
        print(f"{run}: {len(cells)} windows, {len(new)} not drawn before, "
              f"{len(seen)} of {cols * rows} drawn so far")
    print(f"windows drawn: {len(seen)} of {cols * rows}")
    if args.need:
        with open(args.need) as handle:
            needed = {tuple(int(word) for word in line.split()) for line in handle if line.strip()}
        if not needed or any(len(cell) != 2 for cell in needed):
            print(f"{args.need}: no cells, or a line that is not 'column row'", file=sys.stderr)
            return 1
        missing = sorted(needed - seen)
        print(f"needed windows drawn: {len(needed) - len(missing)} of {len(needed)}")
        if missing:
            print("not drawn: " + " ".join(f"{col},{row}" for col, row in missing))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
