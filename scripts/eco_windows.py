#!/usr/bin/env python3
"""DRC windows that an ECO touches.

Reads the ECO's start DEF and final DEF and the name pattern of its new
cells. A net is rerouted where its wiring in the final DEF differs from the
start's, or is new; the router can move neighbours of the nets that the ECO
touched, so these are found by comparison. The script writes each cell of
the die's DRC grid that holds a new cell or a piece of a rerouted net's
wiring, one "column row" a line, counted from the lower left, and the
rerouted nets to --nets-out. A pattern that matches no cell fails, and so
does a final DEF without rerouted nets.

Usage:
  python3 scripts/eco_windows.py --start START.def --def ECO.def --cells 'eco_stall*' \
    --die 144.45 231.12 --grid 15 24 --out windows.txt --nets-out nets.txt
"""
import argparse
import fnmatch
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse_def(path, pattern):
    """Returns the DEF's units, the matching cells' places and each net's routing statements."""
    units = None
    cells = []
    routes = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and words[-1] == ";":
                section = words[0]
            elif words[0] == "END":
                section = None
                current = None
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                if fnmatch.fnmatchcase(name, pattern) and "PLACED" in words:
                    at = words.index("PLACED")
                    cells.append((name, float(words[at + 2]), float(words[at + 3])))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    routes[current] = []
                elif current is not None and ("ROUTED" in words or "NEW" in words):
                    routes[current].append(line.strip())
    if units is None:
        sys.exit(f"eco_windows: {path} has no UNITS")
    return units, cells, routes


def segment_points(line):
    """The points of one routed statement, with '*' taken from the point before."""
    points = []
    for x, y in POINT.findall(line):
        if not points and (x == "*" or y == "*"):
            raise ValueError(f"a route starts with '*': {line.strip()}")
        last_x, last_y = points[-1] if points else (None, None)
        points.append((last_x if x == "*" else float(x), last_y if y == "*" else float(y)))
    return points


def cells_of_box(x0, y0, x1, y1, pitch_x, pitch_y, cols, rows):
    first_col = max(0, int(min(x0, x1) // pitch_x))
    last_col = min(cols - 1, int(max(x0, x1) // pitch_x))
    first_row = max(0, int(min(y0, y1) // pitch_y))
    last_row = min(rows - 1, int(max(y0, y1) // pitch_y))
    return {(col, row) for col in range(first_col, last_col + 1) for row in range(first_row, last_row + 1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLS", "ROWS"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets-out", required=True)
    args = parser.parse_args()

    _, _, start_routes = parse_def(args.start, "")
    units, cells, final_routes = parse_def(args.def_path, args.cells)
    if not cells:
        sys.exit(f"eco_windows: no placed cell matches {args.cells}")
    rerouted = sorted(name for name, statements in final_routes.items()
                      if statements and sorted(statements) != sorted(start_routes.get(name, [])))
    if not rerouted:
        sys.exit("eco_windows: no net differs from the start")
    new_nets = [name for name in rerouted if name not in start_routes]

    cols, rows = args.grid
    pitch_x = args.die[0] / cols
    pitch_y = args.die[1] / rows
    windows = set()
    for name, x, y in cells:
        windows |= cells_of_box(x / units, y / units, x / units, y / units, pitch_x, pitch_y, cols, rows)
    cell_windows = set(windows)
    for name in rerouted:
        for statement in final_routes[name]:
            points = segment_points(statement)
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                windows |= cells_of_box(x0 / units, y0 / units, x1 / units, y1 / units,
                                        pitch_x, pitch_y, cols, rows)

    with open(args.out, "w") as handle:
        for col, row in sorted(windows):
            handle.write(f"{col} {row}\n")
    with open(args.nets_out, "w") as handle:
        handle.write("\n".join(rerouted) + "\n")
    print(f"eco_windows: {len(cells)} cells in {len(cell_windows)} windows, "
          f"{len(rerouted)} rerouted nets ({len(new_nets)} new), {len(windows)} windows in all")


if __name__ == "__main__":
    main()
