#!/usr/bin/env python3
# ============================================================================
# assemble_closure.py  Closure report from its sections and sign-off
# ============================================================================
"""Join the closure sections into one report, hold their slacks and clock
arrivals to the figures of the sign-off run that the sections were timed
against, and judge the project's closure checks against their bounds."""

import argparse
import json
import sys

TOLERANCE_PS = 0.5
SPLIT_COLUMNS = ["slack", "launch", "hold", "logic", "wire", "edge", "capture", "check", "unc+crpr"]


def limit(text):
    name, _, value = text.partition("=")
    if not name or not value:
        raise argparse.ArgumentTypeError(f"expected NAME=MAX, got {text}")
    return name, float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--run", required=True, help="line naming the layout and commit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=limit, action="append", default=[],
                        help="NAME=MAX, upper bound of a project check of the sections")
    parser.add_argument("--pending", help="open-item list whose closure:NAME rows mark a check or figure as open")
    parser.add_argument("sections", nargs="+")
    args = parser.parse_args()
    limits = dict(args.limit)

    with open(f"{args.signoff}/report.json") as file:
        signoff = json.load(file)
    verdict = signoff.get("verdict")
    figures = signoff.get("figures", {})
    if not verdict or not figures:
        sys.exit(f"{args.signoff}/report.json has no verdict or no figures")

    # A listed check that misses, or a listed figure that differs from
    # sign-off's, is open and reported as such. One that meets its bound or
    # agrees fails, because its row must go.
    listed = {}
    if args.pending:
        with open(args.pending) as file:
            for line in file:
                fields = line.split(None, 1)
                if fields and fields[0].startswith("closure:"):
                    listed[fields[0][len("closure:"):]] = fields[1].strip() if len(fields) > 1 else ""

    body = []
    compared = []
    figure_names = set()
    splits = []
    checks = {}
    failed = 0
    for path in args.sections:
        with open(path) as file:
            lines = file.read().splitlines()
        if not lines or not lines[0].startswith("=== "):
            sys.exit(f"{path} is not a closure section")
        for line in lines:
            if line.startswith("split "):
                fields = line.split()
                if len(fields) != 2 + len(SPLIT_COLUMNS):
                    sys.exit(f"{path}: unparsed line: {line}")
                splits.append(f"{fields[1]:<28}" + "".join(f" {float(v):8.1f}" for v in fields[2:]))
                continue
            if line.startswith("check "):
                fields = line.split()
                if len(fields) != 3 or fields[1] in checks:
                    sys.exit(f"{path}: unparsed or repeated check: {line}")
                checks[fields[1]] = float(fields[2])
                continue
            if not line.startswith("figure "):
                body.append(line)
                continue
            _, name, value = line.split()
            key = f"{name}_ns"
            if key not in figures:
                sys.exit(f"sign-off has no figure {key}")
            ours = float(value)
            theirs = figures[key] * 1000.0
            figure_names.add(name)
            agrees = abs(ours - theirs) <= TOLERANCE_PS
            if name in listed:
                verdict_line = "agrees  (listed open, but met: remove the row)" if agrees else "DIFFERS  (listed open)"
                failed += agrees
            else:
                verdict_line = "agrees" if agrees else "DIFFERS"
                failed += not agrees
            compared.append(f"{name:<36} {ours:9.1f} {theirs:9.1f}  {verdict_line}")
        body.append("")

    if not compared:
        sys.exit("no figure to compare with sign-off")
    unbounded = sorted(set(checks) - set(limits))
    unmeasured = sorted(set(limits) - set(checks))
    if unbounded or unmeasured:
        sys.exit(f"checks without a bound: {unbounded}; bounds without a check in the sections: {unmeasured}")

    unknown = sorted(set(listed) - set(checks) - set(figure_names))
    if unknown:
        sys.exit(f"{args.pending} lists closure checks that the sections do not make: {unknown}")

    verdicts = []
    check_failures = 0
    for name, value in checks.items():
        passed = value <= limits[name]
        if name in listed:
            word = "FAIL" if passed else "OPEN"
            check_failures += passed
        else:
            word = "PASS" if passed else "FAIL"
            check_failures += not passed
        line = f"{word} {name:<32} {value:9g}  at most {limits[name]:g}"
        if name in listed:
            line += "  (listed open)" if not passed else "  (listed open, but met: remove the row)"
        verdicts.append(line)

    head = [
        "Closure report",
        args.run,
        f"sign-off run: {args.signoff} ({verdict})",
        "",
        f"Figures against sign-off's own (ps, agreement within {TOLERANCE_PS} ps)",
        f"{'figure':<36} {'here':>9} {'sign-off':>9}",
        *compared,
        "",
    ]
    if verdicts:
        head += [
            "Project checks",
            *verdicts,
            "",
        ]
    if splits:
        head += [
            "Worst paths by part (ps)",
            f"{'path':<28}" + "".join(f" {column:>8}" for column in SPLIT_COLUMNS),
            *splits,
            "",
        ]
    head += [
        "Path columns: launch is the clock latency at the launching pin, or the arrival at an input port",
        "(late arrival at the budget's reference register plus budget). The data parts follow: clock to",
        "output of the register or macro, ECC decode after a macro, compare within one way slice, select",
        "across slices, wire, hold buffers and other cells. Edge, capture latency, library check (or output",
        "budget) and the uncertainty with CRPR make up the required time. In the worst paths by part,",
        "logic holds the clock to output and every cell but the hold cells.",
        "",
    ]
    with open(args.out, "w") as file:
        file.write("\n".join(head + body).rstrip() + "\n")
    problems = []
    if failed:
        problems.append(f"{failed} figures differ from sign-off's")
    if check_failures:
        problems.append(f"{check_failures} project checks failed")
    if problems:
        sys.exit(", ".join(problems))


if __name__ == "__main__":
    main()
