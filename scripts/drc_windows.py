#!/usr/bin/env python3
"""Which of the die's DRC windows a sign-off DRC run checked.

The sign-off DRC cuts the final GDS into windows on a square grid and runs
the deck on a sample of them; each drawn window is left in the run's drc/
folder as windowN.gds with the shapes near it. This script reads each
window's layers (with the klayout module, $PYTHON_EXE), takes the middle of
each layer whose extent is a window or less, and puts the median of those
middles, each counted as often as its layer has shapes, in a cell of the
die's grid (a window over an SRAM holds a few cells' shapes at its edge, and
many of the grid's vias). It prints, for each run folder, how many cells it drew and how
many of them no folder before it drew, and at the end how many distinct cells
all the folders together drew. The markers are the sign-off run's to count
(its drc note); a window without its lyrdb report, which the deck writes,
fails here.

It fails on a window whose cell it cannot find, and on two windows of one
run in the same cell, since the sign-off command draws a window once.

Usage:
  $PYTHON_EXE scripts/drc_windows.py --die 144.45 231.12 --grid 15 24 RUN_DIR...
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db


def weighted_median(values, weights):
    pairs = sorted(zip(values, weights))
    half = sum(weights) / 2.0
    total = 0
    for value, weight in pairs:
        total += weight
        if total >= half:
            return value
    return pairs[-1][0]


def window_cell(path, pitch_x, pitch_y, cols, rows):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    xs, ys, weights = [], [], []
    limit = 1.6 * max(pitch_x, pitch_y)
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() <= limit and box.height() <= limit:
            xs.append(box.center().x)
            ys.append(box.center().y)
            weights.append(region.count())
    if len(xs) < 3:
        raise ValueError(f"{path}: only {len(xs)} layers of a window's extent")
    x, y = weighted_median(xs, weights), weighted_median(ys, weights)
    col, row = int(x // pitch_x), int(y // pitch_y)
    if not (0 <= col < cols and 0 <= row < rows):
        raise ValueError(f"{path}: middle ({x:.2f}, {y:.2f}) lies off the die")
    return col, row


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLS", "ROWS"))
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    cols, rows = args.grid
    pitch_x, pitch_y = args.die[0] / cols, args.die[1] / rows
    seen = set()
    failed = False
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
                cell = window_cell(path, pitch_x, pitch_y, cols, rows)
            except ValueError as error:
                print(error, file=sys.stderr)
                failed = True
                continue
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
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
