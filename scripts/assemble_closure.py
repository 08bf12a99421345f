#!/usr/bin/env python3
# ============================================================================
# assemble_closure.py  Closure report from its sections and sign-off
# ============================================================================
"""Join the closure sections into one report and hold their slacks and clock
arrivals to the figures of the sign-off run that the sections were timed
against."""

import argparse
import json
import sys

TOLERANCE_PS = 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--run", required=True, help="line naming the layout and commit")
    parser.add_argument("--out", required=True)
    parser.add_argument("sections", nargs="+")
    args = parser.parse_args()

    with open(f"{args.signoff}/report.json") as file:
        signoff = json.load(file)
    verdict = signoff.get("verdict")
    figures = signoff.get("figures", {})
    if not verdict or not figures:
        sys.exit(f"{args.signoff}/report.json has no verdict or no figures")

    body = []
    compared = []
    failed = 0
    for path in args.sections:
        with open(path) as file:
            lines = file.read().splitlines()
        if not lines or not lines[0].startswith("=== "):
            sys.exit(f"{path} is not a closure section")
        for line in lines:
            if not line.startswith("figure "):
                body.append(line)
                continue
            _, name, value = line.split()
            key = f"{name}_ns"
            if key not in figures:
                sys.exit(f"sign-off has no figure {key}")
            ours = float(value)
            theirs = figures[key] * 1000.0
            verdict_line = "agrees" if abs(ours - theirs) <= TOLERANCE_PS else "DIFFERS"
            failed += verdict_line != "agrees"
            compared.append(f"{name:<36} {ours:9.1f} {theirs:9.1f}  {verdict_line}")
        body.append("")

    if not compared:
        sys.exit("no figure to compare with sign-off")

    head = [
        "Closure report",
        args.run,
        f"sign-off run: {args.signoff} ({verdict})",
        "",
        f"Figures against sign-off's own (ps, agreement within {TOLERANCE_PS} ps)",
        f"{'figure':<36} {'here':>9} {'sign-off':>9}",
        *compared,
        "",
        "Path columns: launch is the clock latency at the launching pin, or the arrival at an input port",
        "(late arrival at the budget's reference register plus budget). The data parts follow: clock to",
        "output of the register or macro, ECC decode after a macro, compare within one way slice, select",
        "across slices, wire, hold buffers and other cells. Edge, capture latency, library check (or output",
        "budget) and the uncertainty with CRPR make up the required time.",
        "",
    ]
    with open(args.out, "w") as file:
        file.write("\n".join(head + body).rstrip() + "\n")
    if failed:
        sys.exit(f"{failed} figures differ from sign-off's")


if __name__ == "__main__":
    main()
