#!/usr/bin/env python3
# ============================================================================
# generate.py  LEF abstract with one pin on the wrong edge
# ============================================================================

import argparse
import re
import sys

PIN = "s_axi_arvalid"
DIE = 203.04


def mirror(path, out):
    text = open(path).read()
    body = re.search(rf"^  PIN {re.escape(PIN)}\n.*?^  END {re.escape(PIN)}\n", text, re.M | re.S)
    if not body:
        sys.exit(f"{path} has no pin {PIN}")

    # The pin's shapes are mirrored across the die, west edge to east.
    def flip(match):
        x1, y1, x2, y2 = (float(v) for v in match.group(1).split())
        return f"RECT  {DIE - x2:g} {y1:g} {DIE - x1:g} {y2:g} ;"

    moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", flip, body.group(0))
    if moved == body.group(0):
        sys.exit(f"pin {PIN} has no shape to move")
    open(out, "w").write(text.replace(body.group(0), moved))


def expect(report):
    text = open(report).read()
    if not re.search(rf"^FAIL pin {re.escape(PIN)} differs: LEF \S+ east .*DEF \S+ west", text, re.M):
        sys.exit(f"the check did not name {PIN} as moved from the west to the east edge")
    print(f"the views check failed on {PIN}, as it must")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", nargs="?")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--expect", metavar="REPORT")
    args = parser.parse_args()
    if args.expect:
        expect(args.expect)
    else:
        mirror(args.lef, args.out)


if __name__ == "__main__":
    main()
