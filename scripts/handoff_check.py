#!/usr/bin/env python3
"""Reads every hand-off view back once and fails on one that is missing or does not load."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SESSION_S = 1800
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;", re.M)
CELL_LIBS = [
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"]

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def ports(netlist, top):
    """Ports of the top module as (direction, msb, lsb, name), from a written netlist."""
    text = netlist.read_text()
    start = text.find(f"module {top}")
    if start < 0:
        return None
    body = text[start:text.find("endmodule", start)]
    found = []
    for direction, msb, lsb, name in PORT.findall(body):
        found.append((direction, int(msb) if msb else None, int(lsb) if lsb else None, name))
    return found


def session(arguments, view, log, **variables):
    """One OpenROAD session; its exit status and printed lines."""
    environment = dict(os.environ, HANDOFF_VIEW=view, TOP=arguments.top, **variables)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", str(HERE / "handoff_check.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SESSION_S)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {SESSION_S} s\n")
        return 1, ""
    text = result.stdout + result.stderr
    log.write_text(text)
    return result.returncode, text


def check_files(folder, top, corners, modes):
    expected = [f"{top}.gds", f"{top}.v", f"{top}_pg.v", f"{top}.lef"]
    expected += [f"{top}_{corner}.spef" for corner in corners]
    expected += [f"{top}_{mode}.sdc" for mode in modes] + [f"{top}_{mode}_resolved.sdc" for mode in modes]
    for mode in modes:
        for corner in corners:
            expected += [f"{top}_{mode}_{corner}.lib", f"{top}_{mode}_{corner}.arrival",
                         f"{top}_model_{mode}_{corner}.sdc"]
    for name in expected:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    print(f"files: {len(expected)} views looked for")


def check_gds(folder, top, work):
    script = work / "gds.py"
    script.write_text(
        "import klayout.db as db\n"
        f"layout = db.Layout()\nlayout.read({str(folder / f'{top}.gds')!r})\n"
        f"cell = layout.cell({top!r})\n"
        "if cell is None:\n    raise SystemExit('no top cell')\n"
        "box = cell.dbbox()\n"
        "print(f'GDS cells {layout.cells()} box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}')\n")
    result = subprocess.run(["klayout", "-b", "-r", str(script)], capture_output=True, text=True, timeout=SESSION_S)
    (work / "gds.log").write_text(result.stdout + result.stderr)
    line = re.search(r"^GDS .*$", result.stdout, re.M)
    if result.returncode != 0 or not line:
        fail(f"the GDS does not read, see {work / 'gds.log'}")
        return None
    print(f"gds: {line.group(0)[4:]}")
    return [float(value) for value in line.group(0).split()[-4:]]


def check_lef(arguments, folder, work, signal_bits, gds_box):
    status, text = session(arguments, "lef", work / "lef.log", TECH_LEF=arguments.tech_lef,
                           BLOCK_LEF=str(folder / f"{arguments.top}.lef"))
    if status != 0 or "handoff_check: LEF read" not in text:
        fail(f"the LEF does not read, see {work / 'lef.log'}")
        return
    size = re.search(r"^LEF size (\S+) (\S+)", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    print(f"lef: {width:g} x {height:g} um")
    if gds_box and (abs(gds_box[2] - gds_box[0] - width) > 0.01 or abs(gds_box[3] - gds_box[1] - height) > 0.01):
        fail(f"the LEF outline {width} x {height} is not the GDS's")

    signals = {}
    supplies = {}
    for name, kind, layer, edge in re.findall(r"^LEF pin (\S+) (\S+) (\S+) (\S+)", text, re.M):
        if kind in ("POWER", "GROUND"):
            supplies.setdefault(name, {}).setdefault(layer, 0)
            supplies[name][layer] += 1
        else:
            signals.setdefault(name, set()).add((edge, layer))
    by_edge = {}
    for name, places in signals.items():
        for edge, layer in places:
            by_edge.setdefault((edge, layer), 0)
            by_edge[(edge, layer)] += 1
    for (edge, layer), count in sorted(by_edge.items()):
        print(f"lef: {count:4} signal pins on the {edge} edge, {layer}")
    off = sorted(name for name, places in signals.items() if any(edge == "none" for edge, _ in places))
    if off:
        fail(f"{len(off)} signal pins off the edge, {off[0]} first")
    if len(signals) != signal_bits:
        fail(f"{len(signals)} signal pins in the LEF, {signal_bits} ports in the netlist")
    else:
        print(f"lef: {len(signals)} signal pins, as many as the netlist's port bits")
    for net in ("VDD", "VSS"):
        shapes = supplies.get(net, {})
        print(f"lef: {net} " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(shapes.items())))
        for layer in ("M8", "M9"):
            if not shapes.get(layer):
                fail(f"no {net} pin shape on {layer}")

    blocked = {}
    for layer in re.findall(r"^LEF obstruction (\S+)", text, re.M):
        blocked[layer] = blocked.get(layer, 0) + 1
    print("lef: obstructions " + ", ".join(f"{layer} {count}" for layer, count in sorted(blocked.items())))
    for layer in (f"M{number}" for number in range(1, 8)):
        if layer not in blocked:
            fail(f"no obstruction on {layer}")
    for layer in ("M8", "M9"):
        if layer in blocked:
            fail(f"an obstruction on {layer} covers the supply straps")


def one_instance_top(top, port_list, path):
    lines = [f"module {top}_top ({', '.join(name for _, _, _, name in port_list)});"]
    for direction, msb, lsb, name in port_list:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, _, name in port_list)
    lines += [f"  {top} u_block (\n    {connections}\n  );", "endmodule", ""]
    path.write_text("\n".join(lines))


def check_libs(arguments, folder, work, port_list, corners, modes):
    top_netlist = work / f"{arguments.top}_top.v"
    one_instance_top(arguments.top, port_list, top_netlist)
    print(f"{'model':16} {'pins':>5} {'setup ps':>9} {'hold ps':>8}")
    for mode in modes:
        for corner in corners:
            model = f"{mode}_{corner}"
            folder_of_run = work / model
            folder_of_run.mkdir(exist_ok=True)
            status, text = session(
                arguments, "lib", work / f"{model}.log", TECH_LEF=arguments.tech_lef,
                BLOCK_LEF=str(folder / f"{arguments.top}.lef"), BLOCK_LIB=str(folder / f"{arguments.top}_{model}.lib"),
                TOP_NETLIST=str(top_netlist), BLOCK_SDC=str(folder / f"{arguments.top}_model_{model}.sdc"),
                WORK_DIR=str(folder_of_run))
            figures = {key: value for key, value in re.findall(r"^LIB (\w+) (.*)$", text, re.M)}
            if status != 0 or "handoff_check: Liberty read" not in text or "setup" not in figures:
                fail(f"the {model} model does not load or time, see {work / (model + '.log')}")
                continue
            pins = re.search(r"pins (\d+)", figures["cell"]).group(1)
            print(f"{model:16} {pins:>5} {figures['setup']:>9} {figures['hold']:>8}")


def check_design(arguments, folder, work, corners, modes):
    libraries = [f"{arguments.platform}/lib/NLDM/{name.format(vt=vt)}" for vt in ("RVT", "LVT", "SLVT")
                 for name in CELL_LIBS] + [f"{arguments.platform}/lib/NLDM/fakeregfile_128x64.lib"]
    runs = [
        (f"{arguments.top}.v", [folder / f"{arguments.top}_{corner}.spef" for corner in corners],
         [folder / f"{arguments.top}_{mode}_resolved.sdc" for mode in modes]),
        (f"{arguments.top}_pg.v", [], []),
    ]
    for netlist, spefs, sdcs in runs:
        log = work / f"design_{Path(netlist).stem}.log"
        status, text = session(arguments, "design", log, CELL_LIBS=" ".join(libraries),
                               TECH_LEF=arguments.tech_lef, CELL_LEFS=" ".join(arguments.lef),
                               BLOCK_NETLIST=str(folder / netlist), BLOCK_SPEFS=" ".join(map(str, spefs)),
                               BLOCK_SDCS=" ".join(map(str, sdcs)))
        if status != 0 or "handoff_check: design views read" not in text:
            fail(f"{netlist} with its parasitics and constraints does not read, see {log}")
            continue
        for line in re.findall(r"^DESIGN (.*)$", text, re.M):
            print(f"design: {line}")
        for spef, missing, loaded in re.findall(r"^DESIGN spef (\S+) unannotated (\d+) loaded (\d+)", text, re.M):
            if int(loaded) > 0:
                fail(f"{spef}: {loaded} drivers of loaded nets without parasitics")
        if spefs and len(re.findall(r"^DESIGN spef ", text, re.M)) != len(spefs):
            fail(f"not every SPEF was read, see {log}")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.dir).resolve()
    corners = arguments.corners.split()
    modes = arguments.modes.split()
    work = folder / "check"
    work.mkdir(parents=True, exist_ok=True)

    check_files(folder, arguments.top, corners, modes)
    netlist = folder / f"{arguments.top}.v"
    port_list = ports(netlist, arguments.top) if netlist.is_file() else None
    if not port_list:
        fail(f"no port list of {arguments.top} in {netlist}")
        print(f"handoff_check: FAIL {len(failures)} problems")
        sys.exit(1)
    bits = sum(abs(msb - lsb) + 1 if msb is not None else 1 for _, msb, lsb, _ in port_list)
    print(f"netlist: {len(port_list)} ports, {bits} bits")

    gds_box = check_gds(folder, arguments.top, work)
    check_lef(arguments, folder, work, bits, gds_box)
    check_libs(arguments, folder, work, port_list, corners, modes)
    check_design(arguments, folder, work, corners, modes)

    if failures:
        print(f"handoff_check: FAIL {len(failures)} problems")
        sys.exit(1)
    print("handoff_check: PASS")


if __name__ == "__main__":
    main()
