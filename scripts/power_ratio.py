#!/usr/bin/env python3
"""Power windows, pin activity, the idle and single-core power ratios, the
release's own power targets (judge --target WORKLOAD=MW) and its setup slack
target against a sign-off report (slack)."""

import argparse
import json
import re
import sys
from pathlib import Path

WINDOW_FIGURES = {"sustained": "sustain", "idle": "idle", "single_core": "single_core"}
LIMITS_PCT = {"idle": 15.0, "single_core": 35.0}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SAIF_NET = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\)(?: \(IG \d+\))?)\)$")


def fail(message):
    print(f"power_ratio: FAIL {message}")
    sys.exit(1)


def window(arguments):
    """Print the power window of a workload, in ps, from the bench's RTL run."""
    log = Path(arguments.log)
    if not log.is_file():
        fail(f"{log} is missing")
    text = log.read_text(errors="replace")
    if "BENCH PASS" not in text:
        fail(f"the {arguments.workload} run did not pass, see {log}")
    prefix = WINDOW_FIGURES[arguments.workload]
    times = []
    for edge in ("start", "end"):
        match = re.search(rf"^FIGURE {prefix}_{edge}_ns (\S+)", text, re.M)
        if not match:
            fail(f"no FIGURE {prefix}_{edge}_ns in {log}")
        times.append(round(float(match.group(1)) * 1000))
    print(f"{times[0]} {times[1]}")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def pins(arguments):
    """Give every cell pin the activity of its net. The simulator writes the
    netlist's nets but not the pins of the kit's cells, and the timer reads
    activity per pin."""
    netlist = Path(arguments.netlist)
    saif = Path(arguments.saif)
    log = Path(arguments.log)
    for path in (netlist, saif, log, Path(arguments.window)):
        if not path.is_file():
            fail(f"{path} is missing")

    # The run starts from random register values, and the bench may flag
    # outputs in the cycles before the reset has acted. Only errors inside
    # the window spoil the activity.
    start, end = (int(value) for value in Path(arguments.window).read_text().split())
    text = log.read_text(errors="replace")
    printed = [round(float(value) * 1000) for value in re.findall(r"^FIGURE \w+_(?:start|end)_ns (\S+)", text, re.M)]
    if printed != [start, end]:
        fail(f"the run in {log} does not show the window {start} to {end} ps")
    for match in re.finditer(r"^ERROR (\d+): (.*)$", text, re.M):
        inside = start <= int(match.group(1)) < end
        print(f"  bench error {'inside' if inside else 'outside'} the window: {match.group(0)}")
        if inside:
            fail(f"the activity of {log} comes from a failing run")

    lines = saif.read_text().splitlines()
    try:
        scope_start = lines.index(f"(INSTANCE {arguments.scope.split('.')[-1]}")
        net_start = lines.index("(NET", scope_start)
    except ValueError:
        fail(f"no instance {arguments.scope} in {saif}")
    activity = {}
    for line in lines[net_start + 1:]:
        match = SAIF_NET.match(line)
        if not match:
            break
        activity[match.group(1).replace("\\", "")] = match.group(2)
    header = [line for line in lines[:scope_start] if not line.startswith("(INSTANCE")]
    if not activity:
        fail(f"no net activity under {arguments.scope} in {saif}")

    cells = []
    unmatched = 0
    for master, name, body in INSTANCE.findall(netlist.read_text()):
        if master == "module":
            continue
        entries = []
        for pin, net in CONNECTION.findall(body):
            net = net.strip().lstrip("\\")
            if net in activity:
                entries.append(f"({pin} {activity[net]})")
            elif not re.match(r"\d+'b", net):
                unmatched += 1
        if entries:
            cells.append(f"(INSTANCE {escape(name.lstrip(chr(92)))}\n(NET\n" + "\n".join(entries) + "\n)\n)")
    if not cells:
        fail(f"no cell of {netlist} matched a net of {saif}")

    scopes = arguments.scope.split(".")
    text = header + [f"(INSTANCE {scope}" for scope in scopes]
    text += ["(NET"] + [f"({escape(net)} {value})" for net, value in activity.items()] + [")"]
    text += cells + [")"] * len(scopes) + [")"]
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print(f"power_ratio: {len(activity)} nets onto the pins of {len(cells)} cells, {unmatched} pins without activity")


def judge(arguments):
    power = {}
    notes = []
    for path in map(Path, arguments.log):
        if not path.is_file():
            fail(f"{path} is missing")
        text = path.read_text(errors="replace")
        match = re.search(r"^FIGURE power_(\w+?)_cells_mw (\S+)", text, re.M)
        if not match:
            fail(f"no standard-cell power in {path}")
        power[match.group(1)] = float(match.group(2))
        note = re.search(r"^power_ratio: (\w+), parasitics (.*)$", text, re.M)
        if note:
            notes.append(f"{note.group(1)}: parasitics {note.group(2)}")
    for workload in WINDOW_FIGURES:
        if workload not in power:
            fail(f"no power figure of the {workload} run")
    if power["sustained"] <= 0:
        fail("no sustained power to compare with")

    bad = []
    for workload, limit in LIMITS_PCT.items():
        share = 100.0 * power[workload] / power["sustained"]
        verdict = "PASS" if share <= limit else "FAIL"
        print(f"{verdict} {workload:12} {power[workload]:8.3f} mW of {power['sustained']:.3f} mW sustained, "
              f"{share:.1f}% (limit {limit:g}%)")
        print(f"FIGURE power_ratio_{workload}_pct {share:.1f}")
        if share > limit:
            bad.append(workload)
    for target in arguments.target or []:
        workload, _, bound = target.partition("=")
        if workload not in power:
            fail(f"target {target}: no such workload")
        try:
            bound = float(bound)
        except ValueError:
            fail(f"target {target}: no bound in mW")
        verdict = "PASS" if power[workload] <= bound else "FAIL"
        print(f"{verdict} target {workload:12} {power[workload]:8.3f} mW, at most {bound:g} mW")
        if power[workload] > bound:
            bad.append(f"target_{workload}")
    for note in notes:
        print(f"  {note}")
    if bad:
        fail(" ".join(bad))
    print("power_ratio: PASS")


def slack(arguments):
    path = Path(arguments.report)
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
        setup_ns = float(figures["setup_slack_ns"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"no setup slack in {path} ({error})")
    setup_ps = 1000.0 * setup_ns
    verdict = "PASS" if setup_ps >= arguments.min_setup_ps else "FAIL"
    print(f"{verdict} target setup slack {setup_ps:+.2f} ps at sign-off, at least {arguments.min_setup_ps:+g} ps")
    print(f"FIGURE setup_target_slack_ps {setup_ps:.2f}")
    if verdict == "FAIL":
        fail("target_setup")
    print("power_ratio: PASS")


def units(arguments):
    """Each cell's power, summed by unit (the first level of hierarchy) and by
    kind of cell, from the list that power_ratio.tcl writes."""
    path = Path(arguments.cells)
    if not path.is_file():
        fail(f"{path} is missing")
    cells = json.loads(path.read_text())
    if not cells:
        fail(f"no cells in {path}")
    by_unit = {}
    by_kind = {}
    total = 0.0
    for cell in cells:
        name = cell["name"].replace("\\", "")
        unit = re.sub(r"\[\d+\]", "[*]", name.split(".")[0]) if "." in name else "(top)"
        if re.match(r"(clkbuf|clkload|clone|clkinv)", name) or name.startswith("clkbuf_sram"):
            kind = "clock buffer"
        elif "macro" in name and name.endswith("u_macro"):
            kind = "SRAM"
        else:
            kind = "cell"
        power = float(cell["total"])
        total += power
        by_unit[unit] = by_unit.get(unit, 0.0) + power
        by_kind[kind] = by_kind.get(kind, 0.0) + power
    print(f"{'unit or kind':40} {'mW':>9} {'share':>7}")
    for title, table in (("kind", by_kind), ("unit", by_unit)):
        for name, power in sorted(table.items(), key=lambda item: -item[1]):
            print(f"{title + ' ' + name:40} {1000 * power:9.3f} {100 * power / total:6.1f}%")
    print(f"{'total':40} {1000 * total:9.3f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("window")
    step.add_argument("--workload", required=True, choices=sorted(WINDOW_FIGURES))
    step.add_argument("--log", required=True)
    step = commands.add_parser("pins")
    step.add_argument("--netlist", required=True)
    step.add_argument("--saif", required=True)
    step.add_argument("--scope", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--window", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--log", action="append", required=True)
    step.add_argument("--target", action="append", help="WORKLOAD=MW, the most standard-cell power allowed")
    step = commands.add_parser("slack")
    step.add_argument("--report", required=True)
    step.add_argument("--min-setup-ps", type=float, required=True)
    step = commands.add_parser("units")
    step.add_argument("--cells", required=True)
    arguments = parser.parse_args()
    {"window": window, "pins": pins, "judge": judge, "slack": slack, "units": units}[arguments.command](arguments)


if __name__ == "__main__":
    main()
