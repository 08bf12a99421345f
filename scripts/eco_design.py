#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design description of the patched source copy
# ============================================================================
"""Writes the design.json of a patched source copy from the release one.

Every RTL, bench and model path is moved under the copy's folder, which must
hold the file. The specification and the flow settings stay where they are.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="release design.json")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    missing = []

    def moved(path):
        target = os.path.join(args.copy, path)
        if not os.path.exists(target):
            missing.append(target)
        return target

    bench = design["bench"]
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    if missing:
        sys.exit("eco_design: not in the copy: " + " ".join(missing))

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
