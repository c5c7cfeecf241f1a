#!/usr/bin/env python3
"""Slack distribution of the capture endpoints behind the core input ports,
read from sign-off's per-endpoint timing (TIMING/MODE/CORNER/sta.tsv): hold
at FF and TT and setup at SS, in both modes, as min, mean, max and 5 ps bins.
Fails unless every table holds exactly the expected number of endpoints."""

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"port_slack: FAIL {message}")
    sys.exit(1)


def table(root, mode, corner, side, expect):
    path = Path(root) / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) > 6 and fields[0] == "slack" and fields[1] == side and re.match(r"core\d_bundle\[", fields[6]):
            values[fields[5]] = float(fields[4]) * 1000
    if len(values) != expect:
        fail(f"{path} {side}: {len(values)} core-port endpoints, expected {expect}")
    return list(values.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder")
    parser.add_argument("--expect", type=int, default=992)
    args = parser.parse_args()
    for mode in ("func", "shift"):
        for corner, side, title in (("FF", "min", "hold"), ("TT", "min", "hold"), ("SS", "max", "setup")):
            values = table(args.timing, mode, corner, side, args.expect)
            bins = collections.Counter(int(value // 5) * 5 for value in values)
            print(f"{mode} {corner} {title}: n {len(values)} min {min(values):.1f} "
                  f"mean {statistics.mean(values):.1f} max {max(values):.1f} ps")
            print("   " + "  ".join(f"[{low},{low + 5}) {bins[low]}" for low in sorted(bins)))


if __name__ == "__main__":
    main()
