#!/usr/bin/env python3
"""Power by kind and unit, IR drop with its worst place and voltage maps, and the summary of the workloads."""

import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

FULL_LOAD = "sustained"
POWER_LIMITS_PCT = {"idle": 15.0, "single_core": 35.0}
IR_LIMIT_PCT = 3.0
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def fail(message):
    print(f"power_ir: FAIL {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def unit_of(name):
    name = clean(name)
    return name.split(".")[0] if "." in name else "(top level)"


def read_log(folder, workload):
    path = folder / f"{workload}.log"
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text(errors="replace")
    if f"power_ir: {workload} done" not in text:
        fail(f"the {workload} session did not finish, see {path}")
    figures = {}
    for key, values in re.findall(r"^FIGURE (\w+) (.*)$", text, re.M):
        figures.setdefault(key, []).append(values.split())
    for key in ("power_sequential_mw", "power_combinational_mw", "power_clock_mw", "power_macro_mw",
                "ir_VDD", "ir_VSS", "ir_power_mw", "sram", "activity_pins", "die_um"):
        if key not in figures:
            fail(f"no {key} in {path}")
    supply = re.search(r"^power_ir: supply ([\d.]+) V", text, re.M)
    period = re.search(r"^power_ir: trace_clk period (\d+) ps", text, re.M)
    if not supply or not period:
        fail(f"no supply or clock period in {path}")
    return figures, float(supply.group(1)), int(period.group(1))


def kinds(figures):
    """Rows of the kind table, in mW: internal, switching, leakage, total."""
    rows = {}
    for group, title in (("sequential", "registers"), ("combinational", "logic"), ("clock", "clock tree"),
                         ("macro", "SRAMs (Liberty)")):
        rows[title] = [float(value) for value in figures[f"power_{group}_mw"][0]]
    rows["standard cells"] = [sum(rows[title][index] for title in ("registers", "logic", "clock tree"))
                              for index in range(4)]
    return rows


def units(folder, workload):
    path = folder / f"{workload}.cells.json"
    if not path.is_file():
        fail(f"{path} is missing")
    cells = json.loads(path.read_text())
    if not cells:
        fail(f"no cells in {path}")
    by_unit = {}
    for cell in cells:
        if clean(cell["name"]).endswith("u_sram.u_macro"):
            continue
        unit = unit_of(cell["name"])
        by_unit[unit] = by_unit.get(unit, 0.0) + 1000.0 * float(cell["total"])
    return by_unit


def masters(netlist):
    found = {}
    for master, name in INSTANCE.findall(netlist.read_text()):
        if master not in ("module", "input", "output", "wire", "inout", "assign"):
            found[clean(name).strip()] = master
    return found


def bumps(net, width, height):
    """Bump centres of one net: (25 + 50i, 25 + 50j) um, VDD where i + j is even."""
    places = []
    i = 0
    while BUMP_OFFSET + BUMP_PITCH * i < width:
        j = 0
        while BUMP_OFFSET + BUMP_PITCH * j < height:
            if ((i + j) % 2 == 0) == (net == "VDD"):
                places.append((BUMP_OFFSET + BUMP_PITCH * i, BUMP_OFFSET + BUMP_PITCH * j))
            j += 1
        i += 1
    return places


def drops(folder, workload, net, supply):
    path = folder / f"{workload}_{net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    nodes = []
    with path.open() as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            nodes.append((drop, float(row["X location"]), float(row["Y location"]), clean(row["Instance"]),
                          row["Layer"]))
    if not nodes:
        fail(f"no nodes in {path}")
    return nodes


def colour(fraction):
    """Blue through green and yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def voltage_map(path, nodes, net, die, top):
    """Worst drop in each 1 um bin, 2 pixels a micron, north up, with the net's
    bump centres in white and a scale bar from 0 (blue) to the worst drop (red)
    on the right."""
    width_um, height_um = die
    scale = 2
    bins_x, bins_y = math.ceil(width_um), math.ceil(height_um)
    worst = [[None] * bins_x for _ in range(bins_y)]
    for drop, x, y, _, _ in nodes:
        column, row = min(int(x), bins_x - 1), min(int(y), bins_y - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    bar = 24
    width, height = bins_x * scale + bar, bins_y * scale
    pixels = [(255, 255, 255)] * (width * height)
    for row in range(bins_y):
        for column in range(bins_x):
            value = worst[row][column]
            shade = (70, 70, 70) if value is None else colour(value / top if top > 0 else 0.0)
            for dy in range(scale):
                line = (bins_y - 1 - row) * scale + dy
                for dx in range(scale):
                    pixels[line * width + column * scale + dx] = shade
    for x, y in bumps(net, width_um, height_um):
        for dy in range(-3, 4):
            for dx in range(-3, 4):
                if max(abs(dx), abs(dy)) == 3:
                    line, column = round((height_um - y) * scale) + dy, round(x * scale) + dx
                    if 0 <= line < height and 0 <= column < bins_x * scale:
                        pixels[line * width + column] = (255, 255, 255)
    for line in range(height):
        shade = colour(1.0 - line / (height - 1))
        for column in range(bins_x * scale + 8, width):
            pixels[line * width + column] = shade
    write_png(path, pixels, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--workloads", required=True)
    parser.add_argument("--maps", help="folder for the voltage maps of the full-load run")
    arguments = parser.parse_args()
    folder = Path(arguments.dir)
    workloads = arguments.workloads.split()
    if FULL_LOAD not in workloads:
        fail(f"no {FULL_LOAD} run among {workloads}")
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        fail(f"{netlist} is missing")
    cell_masters = masters(netlist)

    results = {}
    for workload in workloads:
        figures, supply, period = read_log(folder, workload)
        die = tuple(float(value) for value in figures["die_um"][0])
        table = kinds(figures)
        by_unit = units(folder, workload)
        cells_mw, srams_mw, scale = (float(value) for value in figures["ir_power_mw"][0])
        lines = [f"{workload}: TT, extracted parasitics, trace_clk at {period} ps, "
                 f"activity on {figures['activity_pins'][0][0]} of {figures['activity_pins'][0][1]} pins", "",
                 f"{'kind':18} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}"]
        for title, row in table.items():
            lines.append(f"{title:18} " + " ".join(f"{value:9.3f}" for value in row))
        lines += ["", f"{'SRAM':38} {'wen duty':>8} {'ren duty':>8} {'state':>7} {'mW for IR':>9}"]
        for name, write, read, state, budget in figures["sram"]:
            lines.append(f"{name:38} {float(write):8.4f} {float(read):8.4f} {state:>7} {float(budget):9.2f}")
        total_units = sum(by_unit.values())
        lines += ["", f"{'unit (standard cells)':28} {'mW':>8} {'share':>7}"]
        for unit, value in sorted(by_unit.items(), key=lambda item: -item[1]):
            lines.append(f"{unit:28} {value:8.3f} {100 * value / total_units:6.1f}%")
        lines.append(f"{'total':28} {total_units:8.3f}")

        ir = {}
        lines += ["", f"IR drop at {scale:g} times ({scale * cells_mw:.2f} mW of cells, {scale * srams_mw:.2f} mW "
                  f"of SRAMs), {supply:g} V:"]
        for net in ("VDD", "VSS"):
            millivolts, percent, points, solved = (float(value) for value in figures[f"ir_{net}"][0])
            nodes = drops(folder, workload, net, supply)
            drop, x, y, instance, layer = max(nodes)
            if abs(1000 * drop - millivolts) > 0.05:
                fail(f"{workload} {net}: the voltage file's worst {1000 * drop:.2f} mV is not the report's "
                     f"{millivolts:.2f} mV")
            master = cell_masters.get(instance, instance.split("_")[0].lower() + " cell")
            nearest = min(math.hypot(x - bx, y - by) for bx, by in bumps(net, *die))
            cell_nodes = [node for node in nodes if not node[3].endswith("u_sram.u_macro")]
            cell_worst = max(cell_nodes) if cell_nodes else None
            percent = 100 * drop / supply
            ir[net] = percent
            lines.append(f"  {net}: worst {1000 * drop:.2f} mV ({percent:.2f}%) at ({x:.2f}, {y:.2f}) um on {layer}, "
                         f"{instance} ({master}, unit {unit_of(instance)}), {nearest:.1f} um from the nearest {net} "
                         f"bump; {int(points)} feed points, {solved:.2f} mW solved")
            if cell_worst and cell_worst[3] != instance:
                lines.append(f"       worst at a standard cell {1000 * cell_worst[0]:.2f} mV at "
                             f"({cell_worst[1]:.2f}, {cell_worst[2]:.2f}), {cell_worst[3]} "
                             f"({cell_masters.get(cell_worst[3], cell_worst[3].split('_')[0].lower() + ' cell')})")
            if arguments.maps and workload == FULL_LOAD:
                picture = Path(arguments.maps) / f"ir_{workload}_{net}.png"
                picture.parent.mkdir(parents=True, exist_ok=True)
                voltage_map(picture, nodes, net, die, drop)
                lines.append(f"       map {picture}: 0 (blue) to {1000 * drop:.2f} mV (red), "
                             f"bins without a node grey, {net} bumps as white squares")
        (folder / f"{workload}.report.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines) + "\n")
        results[workload] = (table["standard cells"][3], ir)

    full = results[FULL_LOAD][0]
    if full <= 0:
        fail("no full-load power")
    summary = [f"Power and static IR drop on the final layout, TT, full load = the {FULL_LOAD} run's "
               f"standard-cell power ({full:.3f} mW)", "",
               f"{'workload':12} {'cells mW':>9} {'of full':>8} {'limit':>6} {'VDD drop':>9} {'VSS drop':>9} "
               f"{'limit':>6} {'verdict':>8}"]
    bad = []
    for workload in workloads:
        power, ir = results[workload]
        share = 100 * power / full
        limit = POWER_LIMITS_PCT.get(workload)
        ok = (limit is None or share <= limit) and all(value <= IR_LIMIT_PCT for value in ir.values())
        if not ok:
            bad.append(workload)
        summary.append(f"{workload:12} {power:9.3f} {share:7.1f}% {(f'{limit:g}%' if limit else '-'):>6} "
                       f"{ir['VDD']:8.2f}% {ir['VSS']:8.2f}% {IR_LIMIT_PCT:5g}% {'PASS' if ok else 'FAIL':>8}")
    summary += ["", "IR drop at 1.25 times each run's power, every SRAM at 2.5 mW if either enable is high at any "
                "time in the run's window and 0.1 mW otherwise, also scaled."]
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    if bad:
        fail(" ".join(bad))
    print("power_ir: PASS")


if __name__ == "__main__":
    main()
