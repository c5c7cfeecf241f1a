#!/usr/bin/env python3
"""Compare the outline and the pins of two LEF abstracts of the block: each
pin's direction, use, layers and shapes, and the macro's size. Prints every
difference and exits 1 if there is any, or if either file holds no pin."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"lef_pins: FAIL {message}")
    sys.exit(1)


def read_lef(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"no MACRO {top} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, block = match.groups()
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    fail(f"{path}: a shape of {name} has no layer")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      tuple(sorted(shapes)))
    if not pins:
        fail(f"no pins in {path}")
    return (size.group(1), size.group(2)), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="gabbro_trc")
    args = parser.parse_args()

    size_before, before = read_lef(args.before, args.top)
    size_after, after = read_lef(args.after, args.top)
    differences = 0
    if size_before != size_after:
        print(f"size {size_before[0]} x {size_before[1]} -> {size_after[0]} x {size_after[1]}")
        differences += 1
    for name in sorted(set(before) | set(after)):
        if name not in after:
            print(f"{name}: only before")
        elif name not in before:
            print(f"{name}: only after")
        elif before[name] != after[name]:
            print(f"{name}: {before[name]} -> {after[name]}")
        else:
            continue
        differences += 1
    shapes = sum(len(pin[2]) for pin in before.values())
    print(f"lef_pins: {len(before)} pins and {shapes} shapes before, {len(after)} pins after, "
          f"size {size_after[0]} x {size_after[1]}, {differences} differences")
    if differences:
        fail(f"{differences} differences")
    print("lef_pins: PASS")


if __name__ == "__main__":
    main()
