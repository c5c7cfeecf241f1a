#!/usr/bin/env python3
"""Design description of a patched copy of the sources.

Reads the design description, points its RTL, model and bench files at the
same paths under the copy, and writes the result. A file that the copy
lacks fails the script.
"""
import argparse
import json
import os
import sys

COPIED = ("rtl/", "model/", "tb/")


def moved(path, source):
    if not path.startswith(COPIED):
        return path
    target = os.path.join(source, path)
    if not os.path.isfile(target):
        sys.exit(f"eco_design: {target} is missing from the patched copy")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.source) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.source)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: wrote {args.out}")


if __name__ == "__main__":
    main()
