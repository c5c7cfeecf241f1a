#!/usr/bin/env python3
"""Registers, cells and area of a flat gate-level netlist, by unit of the design."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Unit of an instance path, first match wins. Indices of cores, watchpoints
# and sources are merged.
UNITS = [
    ("capture and watchpoints", r"g_core\[\d+\]\.(u_capture|g_wp\[\d+\])\."),
    ("trace control", r"g_core\[\d+\]\.u_control\."),
    ("program trace queues", r"g_core\[\d+\]\.u_pt_queue\."),
    ("data trace queues", r"g_core\[\d+\]\.u_dt_queue\."),
    ("program trace encoders", r"g_core\[\d+\]\.u_pt_encoder\."),
    ("data trace encoders", r"g_core\[\d+\]\.u_dt_encoder\."),
    ("snoop capture", r"u_snoop_capture\."),
    ("snoop queues", r"u_(rd|wr)_queue\."),
    ("snoop encoders", r"u_(rd|wr)_encoder\."),
    ("packers", r"g_source\[\d+\]\.u_packer\."),
    ("FIFO controllers", r"g_source\[\d+\]\.u_fifo\."),
    ("arbiter", r"u_arbiter\."),
    ("register map", r"u_regs\."),
    ("register port", r"u_csr_port\."),
    ("time base", r"u_timebase\."),
    ("other", r""),
]
UNIT_NAMES = [name for name, _ in UNITS]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]
PORTS = "ports"
ROWS = UNIT_NAMES + [PORTS]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"unit_size: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    path = name.lstrip("\\")
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(path):
            return unit
    return "other"


# Liberty: area and pin directions of each cell
def read_liberty(paths):
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_start = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)")
    area = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    direction = re.compile(r"^\s*direction\s*:\s*(\w+)")
    for path in map(Path, paths):
        if not path.is_file():
            raise NetlistError(f"Liberty {path} is missing")
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = cell_start.match(line)
                if match:
                    cell = {"area": None, "pins": {}, "kind": "logic"}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_start.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = direction.match(line)
                if match and pin is not None:
                    cell["pins"].setdefault(pin, match.group(1))
                    continue
                match = area.match(line)
                if match and cell["area"] is None:
                    cell["area"] = float(match.group(1))
                    continue
                if re.match(r"^\s*ff\s*\(", line):
                    cell["kind"] = "register"
                elif "clock_gating_integrated_cell" in line:
                    cell["kind"] = "clock gate"
                elif re.match(r"^\s*memory\s*\(", line):
                    cell["kind"] = "macro"
    for name, cell in cells.items():
        if cell["area"] is None:
            raise NetlistError(f"Liberty cell {name} has no area")
    return cells


def kind_of(cell_type, library):
    """Register, clock gate, macro, buffer (buffers and ties), or logic."""
    cell = library[cell_type]
    if cell["kind"] != "logic":
        return cell["kind"]
    if re.match(r"(BUF|TIE)", cell_type):
        return "buffer"
    if re.match(r"fakeregfile|sram", cell_type, re.I):
        return "macro"
    return "logic"


# netlist
class Netlist:
    def __init__(self):
        self.module = None
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []


def expand(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = 1 if lsb >= msb else -1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path):
    text = Path(path).read_text()
    tokens = TOKEN.findall(COMMENTS.sub(" ", text))
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path} ends early (after {len(netlist.instances)} instances, no endmodule)")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: '{expected}' expected, '{token}' found after {len(netlist.instances)} instances")
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise NetlistError(f"{path}: number expected, '{token}' found")
        return int(token)

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if "'" in token:
            return []
        if token[0] in "()[]{}:;,.=#" or token.isdigit():
            raise NetlistError(f"{path}: net expected, '{token}' found")
        if peek() == "[":
            take("[")
            high = number()
            if peek() == ":":
                take(":")
                low = number()
                take("]")
                step = 1 if low >= high else -1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return expand(token, netlist.ranges)

    take("module")
    netlist.module = take()
    while take() != ";":
        pass

    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            declared = None
            if peek() == "[":
                take("[")
                msb = number()
                take(":")
                lsb = number()
                take("]")
                declared = (msb, lsb)
            while True:
                name = take()
                if declared:
                    netlist.ranges[name] = declared
                if token == "input":
                    netlist.inputs.add(name)
                elif token in ("output", "inout"):
                    netlist.outputs.add(name)
                if take() == ";":
                    break
            continue
        if token in ("assign", "module", "always", "reg"):
            raise NetlistError(f"{path}: '{token}' is not handled; a flat netlist of cells is expected")

        cell_type = token
        name = take()
        if name == "#":
            raise NetlistError(f"{path}: parameters on instance of {cell_type} are not handled")
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = expression() if peek() != ")" else []
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances.append((name, cell_type, pins))

    if position != len(tokens):
        raise NetlistError(f"{path}: text after endmodule")
    if not netlist.instances:
        raise NetlistError(f"{path} holds no instances")
    return netlist


# attribution
def attribute(netlist, library):
    """Unit of every instance: registers, macros and named cells by name,
    flat cells by the registers that their output cone reaches."""
    count = len(netlist.instances)
    names = [name for name, _, _ in netlist.instances]
    kinds = []
    for name, cell_type, _ in netlist.instances:
        if cell_type not in library:
            raise NetlistError(f"cell {cell_type} of {name} is in no Liberty file")
        kinds.append(kind_of(cell_type, library))

    driver = {}
    loads = defaultdict(list)
    for index, (name, cell_type, pins) in enumerate(netlist.instances):
        directions = library[cell_type]["pins"]
        for pin, nets in pins.items():
            if pin not in directions:
                raise NetlistError(f"{name}: pin {pin} is not on {cell_type}")
            for net in nets:
                if directions[pin] == "output":
                    if net in driver:
                        raise NetlistError(f"net {net} has two drivers")
                    driver[net] = index
                else:
                    loads[net].append((index, pin))
    port_bits = set()
    for port in netlist.outputs:
        port_bits.update(expand(port, netlist.ranges))

    # endpoints: registers and macros, grouped by unit
    by_name = [unit_of(name) if "." in name.lstrip("\\") else None for name in names]
    endpoints = [index for index in range(count) if kinds[index] in ("register", "macro")]
    endpoints.sort(key=lambda index: UNIT_NAMES.index(by_name[index] or "other"))
    bit = {index: position for position, index in enumerate(endpoints)}
    spans = {}
    for position, index in enumerate(endpoints):
        unit = by_name[index] or "other"
        low, _ = spans.get(unit, (position, position))
        spans[unit] = (low, position + 1)

    fanout = [[] for _ in range(count)]
    for index, (_, cell_type, pins) in enumerate(netlist.instances):
        directions = library[cell_type]["pins"]
        for pin, nets in pins.items():
            if directions[pin] == "output":
                for net in nets:
                    fanout[index].extend(loads.get(net, []))

    # clock gates: the registers behind each, through further gates
    gated = {}

    def behind_gate(gate, trail=()):
        if gate in gated:
            return gated[gate]
        if gate in trail:
            raise NetlistError(f"clock gates loop at {names[gate]}")
        bits = 0
        stack = [gate]
        seen = {gate}
        while stack:
            cell = stack.pop()
            for load, _ in fanout[cell]:
                if load in seen:
                    continue
                seen.add(load)
                if load in bit:
                    bits |= 1 << bit[load]
                elif kinds[load] == "clock gate":
                    bits |= behind_gate(load, trail + (gate,))
                else:
                    stack.append(load)
        gated[gate] = bits
        return bits

    # Cones are walked backwards from the endpoints, so each cell's set of
    # reached registers is the union of its loads' sets.
    passing = [index for index in range(count) if kinds[index] in ("logic", "buffer")]
    pending = {index: 0 for index in passing}
    for index in passing:
        pending[index] = len({load for load, _ in fanout[index] if load in pending})
    reached = {}
    to_port = {}
    ready = [index for index in passing if pending[index] == 0]
    fanin = defaultdict(set)
    for index in passing:
        for load, _ in fanout[index]:
            if load in pending:
                fanin[load].add(index)
    while ready:
        cell = ready.pop()
        bits = 0
        port = False
        for load, _ in fanout[cell]:
            if load in bit:
                bits |= 1 << bit[load]
            elif kinds[load] == "clock gate":
                bits |= behind_gate(load)
            elif load in reached:
                bits |= reached[load]
                port = port or to_port[load]
        _, cell_type, pins = netlist.instances[cell]
        directions = library[cell_type]["pins"]
        for pin, nets in pins.items():
            if directions[pin] == "output" and any(net in port_bits for net in nets):
                port = True
        reached[cell] = bits
        to_port[cell] = port
        for source in fanin[cell]:
            pending[source] -= 1
            if pending[source] == 0:
                ready.append(source)
    if len(reached) != len(passing):
        raise NetlistError(f"{len(passing) - len(reached)} cells lie on combinational loops")

    def majority(bits):
        best = None
        best_count = 0
        for unit in UNIT_NAMES:
            if unit not in spans:
                continue
            low, high = spans[unit]
            hits = ((bits >> low) & ((1 << (high - low)) - 1)).bit_count()
            if hits > best_count:
                best, best_count = unit, hits
        return best

    units = []
    unreached = 0
    for index in range(count):
        if by_name[index] is not None:
            units.append(by_name[index])
            continue
        if kinds[index] in ("register", "macro"):
            units.append("other")
            continue
        if kinds[index] == "clock gate":
            unit = majority(behind_gate(index))
        else:
            unit = majority(reached[index])
            if unit is None and to_port[index]:
                unit = PORTS
        if unit is None:
            unreached += 1
            unit = "other"
        units.append(unit)
    return kinds, units, unreached


# table
COLUMNS = ["registers", "clock gates", "other logic", "logic cells", "cells", "area um2"]


def tabulate(netlist, library, kinds, units):
    rows = {unit: Counter() for unit in ROWS}
    macros = Counter()
    totals = Counter()
    for (name, cell_type, _), kind, unit in zip(netlist.instances, kinds, units):
        area = library[cell_type]["area"]
        if kind == "macro":
            macros["cells"] += 1
            macros["area um2"] += area
            continue
        row = rows[unit]
        row["cells"] += 1
        row["area um2"] += area
        if kind != "buffer":
            row["logic cells"] += 1
        if kind == "register":
            row["registers"] += 1
        elif kind == "clock gate":
            row["clock gates"] += 1
        elif kind == "logic":
            row["other logic"] += 1

    # independent totals straight from the instance list
    for (_, cell_type, _), kind in zip(netlist.instances, kinds):
        if kind == "macro":
            continue
        totals["cells"] += 1
        totals["area um2"] += library[cell_type]["area"]
        totals["logic cells"] += kind != "buffer"
        totals["registers"] += kind == "register"
        totals["clock gates"] += kind == "clock gate"
        totals["other logic"] += kind == "logic"
    return rows, macros, totals


def render(path, netlist, rows, macros, totals, unreached, liberty_count):
    width = max(len(unit) for unit in ROWS + ["SRAMs (Liberty area)"]) + 2
    lines = []
    lines.append(f"# generated by scripts/unit_size.py from {path} ({netlist.module}, {liberty_count} Liberty files)")
    lines.append(f"{'unit':{width}}" + "".join(f"{column:>13}" for column in COLUMNS) + f"{'share':>8}")

    def line(label, row):
        figures = "".join(f"{row[column]:13d}" for column in COLUMNS[:-1])
        share = 100.0 * row["cells"] / totals["cells"]
        return f"{label:{width}}{figures}{row['area um2']:13.1f}{share:7.1f}%"

    for unit in ROWS:
        lines.append(line(unit, rows[unit]))
    lines.append(line("standard cells", totals))
    sram_label = "SRAMs (Liberty area)"
    lines.append(f"{sram_label:{width}}" + f"{macros['cells']:13d}".rjust(13 * 5) + f"{macros['area um2']:13.1f}")
    all_cells = totals["cells"] + macros["cells"]
    all_area = totals["area um2"] + macros["area um2"]
    lines.append(f"{'all instances':{width}}" + f"{all_cells:13d}".rjust(13 * 5) + f"{all_area:13.1f}")
    lines.append("")
    lines.append(f"totals: {totals['registers']} registers, {totals['logic cells']} logic cells, "
                 f"{totals['cells']} cells, {macros['cells']} SRAMs, area {all_area:.1f} um2")
    lines.append("logic cells are cells less buffers and ties; area is Liberty area before layout")
    lines.append("")
    lines.append("Note: registers, SRAMs and named clock gates go to a unit by instance name. A flat")
    lines.append("cell goes to the unit with the most registers in its output cone, traced forward")
    lines.append("through logic to the first registers and through clock gates to the registers they")
    lines.append("clock. This is a limit of the method: logic is counted in the unit whose registers")
    lines.append("it feeds, not in the one that holds its inputs (the watchpoint comparators count")
    lines.append("under capture and watchpoints, not under the register map that holds their bounds),")
    lines.append("and logic shared by several units is counted whole in one of them. Cells that reach")
    lines.append(f"only output ports are counted as ports. {unreached} cells reach no register or port and")
    lines.append("are counted as other.")
    return "\n".join(lines) + "\n"


def check_totals(rows, totals, counts_path):
    for column in COLUMNS:
        summed = sum(rows[unit][column] for unit in ROWS)
        if abs(summed - totals[column]) > 1e-6:
            raise NetlistError(f"the units' {column} add up to {summed}, the netlist has {totals[column]}")
    if totals["registers"] + totals["clock gates"] + totals["other logic"] != totals["logic cells"]:
        raise NetlistError("registers, clock gates and other logic do not add up to the logic cells")
    if counts_path:
        figures = {}
        for line in Path(counts_path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2:
                figures[words[0]] = words[1]
        for key, column in (("synth_cells", "cells"), ("logic_cells", "logic cells")):
            if key not in figures:
                raise NetlistError(f"{counts_path} has no {key}")
            if int(figures[key]) != totals[column]:
                raise NetlistError(f"{counts_path} gives {key} {figures[key]}, the netlist has {totals[column]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--counts", help="cell counts of the synthesis run, checked against the netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if not Path(arguments.netlist).is_file():
            raise NetlistError(f"{arguments.netlist} is missing")
        if arguments.counts and not Path(arguments.counts).is_file():
            raise NetlistError(f"{arguments.counts} is missing")
        library = read_liberty(arguments.liberty)
        netlist = read_netlist(arguments.netlist)
        kinds, units, unreached = attribute(netlist, library)
        rows, macros, totals = tabulate(netlist, library, kinds, units)
        check_totals(rows, totals, arguments.counts)
    except NetlistError as error:
        fail(str(error))

    table = render(arguments.netlist, netlist, rows, macros, totals, unreached, len(arguments.liberty))
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    partial.write_text(table)
    os.replace(partial, out)
    sys.stdout.write(table)


if __name__ == "__main__":
    main()
