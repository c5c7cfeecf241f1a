#!/usr/bin/env python3
"""Standard-cell power of each workload by clock group, from the cell groups
that clock_groups.tcl writes and the cell power that the power sessions
write (CELLS.json, one record a cell with its total in watts).

Tables: power and count by group for every workload; the registers that see
every clock edge, by unit and by register; the first clock gates by kind.
Every cell of the power report must have a group, and every group line must
parse, or the script fails."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def unit_of(name, levels):
    parts = clean(name).split(".")
    if len(parts) == 1:
        return "(top level)"
    return ".".join(parts[:min(levels, len(parts) - 1)])


def register_of(name):
    """The register's RTL name: the cell name without bit indices and suffixes."""
    base = clean(name)
    base = re.sub(r"\[\d+\]", "", base.split(".")[-1]) if "." in base else base
    base = re.sub(r"(_reg)?(_\d+)*$", "", base)
    return unit_of(name, 3) + "." + base


def gate_kind(name):
    name = clean(name)
    if "u_sram" in name or "sram" in name.split(".")[-1]:
        return "SRAM clock gates"
    if ".u_capture." in name:
        return "capture slot gates"
    if any(re.fullmatch(r"u_(\w+_)?gate(_\w+)?", part) for part in name.split(".")):
        return "gates in the RTL"
    return "inferred gates"


def read_groups(path):
    groups = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: not a group line: {line!r}")
        name, master, group, depth, gate = fields
        groups[name] = (master, group, depth, gate)
    if not groups:
        fail(f"no groups in {path}")
    return groups


def group_key(master, group, depth):
    if group == "tree":
        return "trace clock tree ahead of the gates" if depth == "0" else "trace clock tree behind gates"
    if group == "gate":
        return "first clock gates (clock pins on the free tree)" if depth == "0" else "clock gates behind gates"
    if group == "register":
        return "registers on every edge" if depth == "0" else "registers behind gates"
    if group.startswith("reg_clk"):
        return "register clock domain (tree, gate, flops)"
    if group == "sram":
        return "SRAMs (not standard cells)"
    return group


ORDER = [
    "trace clock tree ahead of the gates",
    "first clock gates (clock pins on the free tree)",
    "registers on every edge",
    "trace clock tree behind gates",
    "clock gates behind gates",
    "registers behind gates",
    "register clock domain (tree, gate, flops)",
    "hold buffer",
    "port buffer",
    "scan enable tree",
    "register off the clock",
    "logic",
    "fill, taps and end caps",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--cells", action="append", required=True, help="WORKLOAD=CELLS.json")
    parser.add_argument("--top", type=int, default=25, help="registers listed by name")
    args = parser.parse_args()

    groups = read_groups(args.groups)
    workloads = []
    power = {}
    for item in args.cells:
        if "=" not in item:
            fail(f"--cells {item}: expected WORKLOAD=FILE")
        workload, path = item.split("=", 1)
        if not Path(path).is_file():
            fail(f"{path} is missing")
        cells = json.loads(Path(path).read_text())
        if not cells:
            fail(f"no cells in {path}")
        table = {}
        for cell in cells:
            table[clean(cell["name"])] = 1000.0 * float(cell["total"])
        missing = [name for name in table if name not in groups]
        if missing:
            fail(f"{len(missing)} cells of {path} have no group, as {missing[0]}")
        workloads.append(workload)
        power[workload] = table

    by_group = defaultdict(lambda: defaultdict(float))
    count = defaultdict(int)
    ungated = defaultdict(lambda: defaultdict(float))
    ungated_count = defaultdict(int)
    registers = defaultdict(lambda: defaultdict(float))
    register_count = defaultdict(int)
    gates = defaultdict(lambda: defaultdict(float))
    gate_count = defaultdict(int)
    # the unit of a gate is that of the first register found behind it
    gate_unit = {}
    for name, (master, group, depth, gate) in groups.items():
        if group == "register" and gate != "-":
            gate_unit.setdefault(gate, unit_of(name, 2))
    # first gates that lie behind no other gate, by the unit of their registers
    first_units = defaultdict(int)
    for name, (master, group, depth, gate) in groups.items():
        if group == "gate" and depth == "0":
            first_units[gate_unit.get(name, unit_of(name, 2))] += 1

    for name, (master, group, depth, gate) in groups.items():
        key = group_key(master, group, depth)
        if key not in ORDER and key != "SRAMs (not standard cells)":
            fail(f"unknown group {group!r} of {name}")
        count[key] += 1
        for workload in workloads:
            watts = power[workload].get(name)
            if watts is None:
                fail(f"{name} has no power in the {workload} report")
            by_group[key][workload] += watts
        if key == "registers on every edge":
            unit = unit_of(name, 2)
            ungated_count[unit] += 1
            register_count[register_of(name)] += 1
            for workload in workloads:
                ungated[unit][workload] += power[workload][name]
                registers[register_of(name)][workload] += power[workload][name]
        if key == "first clock gates (clock pins on the free tree)":
            kind = gate_kind(name)
            gate_count[kind] += 1
            for workload in workloads:
                gates[kind][workload] += power[workload][name]

    def row(label, values, n):
        cells = "".join(f"{values[w]:>13.3f}" for w in workloads)
        print(f"{label:<52}{n:>8}{cells}")

    header = "".join(f"{w:>13}" for w in workloads)
    print(f"{'group (standard cells, mW at TT)':<52}{'cells':>8}{header}")
    total = defaultdict(float)
    total_count = 0
    for key in ORDER:
        row(key, by_group[key], count[key])
        for w in workloads:
            total[w] += by_group[key][w]
        total_count += count[key]
    row("standard cells", total, total_count)
    print()
    print(f"{'first clock gates by kind':<52}{'gates':>8}{header}")
    for kind in sorted(gates):
        row(kind, gates[kind], gate_count[kind])
    print()
    print(f"{'first clock gates by the unit of their registers':<52}{'gates':>8}")
    for unit in sorted(first_units, key=lambda u: (-first_units[u], u)):
        print(f"{unit:<52}{first_units[unit]:>8}")
    print()
    print(f"{'registers on every edge, by unit':<52}{'flops':>8}{header}")
    for unit in sorted(ungated, key=lambda u: -ungated[u][workloads[0]]):
        row(unit, ungated[unit], ungated_count[unit])
    print()
    print(f"{'registers on every edge, by register (largest)':<52}{'flops':>8}{header}")
    ranked = sorted(registers, key=lambda r: -registers[r][workloads[0]])
    for register in ranked[:args.top]:
        row(register, registers[register], register_count[register])
    print(f"({len(ranked)} registers in all)")


if __name__ == "__main__":
    main()
