#!/usr/bin/env python3
"""Writes two small run folders for scripts/drc_windows.py (a generator of
test input, run by make drc-windows-cases; its output goes under build/).

good/: three windows of a 30 x 20 um die on a 3 x 2 grid, each with a few
layers clipped to its cell and one layer that spans the die (to be left out).
twice/: two windows in one cell, which the script must refuse.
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


def main(out):
    for name, cells in (("good", [(0, 0), (2, 1), (1, 1)]), ("twice", [(0, 0), (0, 0)])):
        folder = os.path.join(out, name, "drc")
        os.makedirs(folder, exist_ok=True)
        for index, (col, row) in enumerate(cells):
            window(os.path.join(folder, f"window{index}.gds"), col, row)


if __name__ == "__main__":
    main(sys.argv[1])
