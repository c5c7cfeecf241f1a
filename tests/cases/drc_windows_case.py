#!/usr/bin/env python3
"""Writes two small run folders for scripts/drc_windows.py (a generator of
test input, run by make drc-windows-cases; its output goes under build/).

good/: three windows of a 30 x 20 um die on a 3 x 2 grid, each with a few
layers clipped to its cell and one layer that spans the die (to be left out).
twice/: two windows in one cell, which the script must refuse.
edge/: a window in cell (0, 0) and one in cell (1, 0) over a macro, like
the windows at an SRAM's edge: the standard cells' shapes, many, fill a
strip at its left edge and reach 1 um into cell (0, 0), and a few layers
cross the window (the script must count two cells; the weighted median of
the layers' middles put the second window in cell (0, 0)).
other_a/ and other_b/: one window each in cell (0, 0), with different
shapes, which the script must refuse when it reads both runs.
Each window gets an empty lyrdb report, as the deck writes one.
"""
import os
import sys

import klayout.db as db

LYRDB = '<?xml version="1.0" encoding="utf-8"?>\n<report-database><items/></report-database>\n'


def window(path, col, row):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    x0, y0 = col * 10.0, row * 10.0
    for number, (dx, dy, w, h) in enumerate([(0.5, 0.5, 9, 9), (1, 2, 3, 3), (4, 4, 5, 5)]):
        layer = layout.layer(20 + number, 0)
        top.shapes(layer).insert(db.DBox(x0 + dx, y0 + dy, x0 + dx + w, y0 + dy + h))
    spanning = layout.layer(50, 0)
    top.shapes(spanning).insert(db.DBox(0, y0 + 1, 30, y0 + 2))
    layout.write(path)
    with open(path[:-4] + ".lyrdb", "w") as report:
        report.write(LYRDB)


def edge_window(path, col, row):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    x0, y0 = col * 10.0, row * 10.0
    # the cells' layers: many small shapes in a strip from 1 um left of the
    # window's edge to 0.5 um right of it
    for number in range(6):
        layer = layout.layer(1 + number, 0)
        for step in range(40):
            y = y0 + 0.4 + step * 0.23
            top.shapes(layer).insert(db.DBox(x0 - 1.0, y, x0 + 0.5, y + 0.1))
    # the layers over the macro: a few shapes across the window and its margin
    for number in range(4):
        layer = layout.layer(30 + number, 0)
        top.shapes(layer).insert(db.DBox(x0 - 0.5, y0 + 1 + number, x0 + 10.5, y0 + 1.5 + number))
    layout.write(path)
    with open(path[:-4] + ".lyrdb", "w") as report:
        report.write(LYRDB)


def main(out):
    cases = (("good", [(0, 0), (2, 1), (1, 1)]), ("twice", [(0, 0), (0, 0)]),
             ("edge", [(0, 0)]), ("other_a", [(0, 0)]))
    for name, cells in cases:
        folder = os.path.join(out, name, "drc")
        os.makedirs(folder, exist_ok=True)
        for index, (col, row) in enumerate(cells):
            window(os.path.join(folder, f"window{index}.gds"), col, row)
    edge_window(os.path.join(out, "edge", "drc", "window1.gds"), 1, 0)
    folder = os.path.join(out, "other_b", "drc")
    os.makedirs(folder, exist_ok=True)
    edge_window(os.path.join(folder, "window0.gds"), 0, 0)


if __name__ == "__main__":
    main(sys.argv[1])
