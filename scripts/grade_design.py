#!/usr/bin/env python3
# ============================================================================
# grade_design.py  Design description of a speed grade
# ============================================================================
"""Writes the design description of a speed grade: design.json with the
period and target of clk_core replaced. With --check, compares it with a
committed file instead and fails where they differ."""

import argparse
import json
import sys


def grade(design, period_ns):
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit("the design description names clk_core once, not %d times" % len(clocks))
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--check", help="committed description of the grade")
    args = parser.parse_args()

    with open(args.design) as source:
        text = grade(json.load(source), args.period_ns)
    if args.check is None:
        sys.stdout.write(text)
        return
    with open(args.check) as committed:
        if committed.read() != text:
            sys.exit(f"FAIL {args.check} differs from {args.design} at a clk_core period of {args.period_ns} ns")
    print(f"PASS {args.check} is {args.design} at a clk_core period of {args.period_ns} ns")


if __name__ == "__main__":
    main()
