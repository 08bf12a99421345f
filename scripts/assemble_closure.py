#!/usr/bin/env python3
# ============================================================================
# assemble_closure.py  Closure report from its sections and sign-off
# ============================================================================
"""Join the closure sections into one report, hold their slacks and clock
arrivals to the figures of the sign-off run that the sections were timed
against and their setup endpoints by class to its timing tables, and judge
the project's closure checks against their bounds."""

import argparse
import json
import os
import sys

from classify_signoff import classify

TOLERANCE_PS = 0.5
TABLE_TOLERANCE_PS = 1.0
SPLIT_COLUMNS = ["slack", "launch", "hold", "logic", "wire", "edge", "capture", "check", "unc+crpr"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def limit(text):
    name, _, value = text.partition("=")
    bound, _, period = value.partition("@")
    if not name or not bound:
        raise argparse.ArgumentTypeError(f"expected NAME=MAX or NAME=MAX@PERIOD_NS, got {text}")
    return name, (float(bound), float(period) if period else None)


def timing_table(signoff, mode, corner):
    """Setup and hold rows of sign-off's own table of one mode and corner:
    (check, slack in ps, class, endpoint)."""
    path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        return None
    rows = []
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            check = fields[2]
            if check not in ("setup", "hold", "output setup", "output hold"):
                continue
            kind = "output" if check.startswith("output") else "register"
            rows.append((check.split()[-1], float(fields[4]) * 1000.0, classify(kind, fields[5], fields[6]), fields[5]))
    return rows


def table_value(rows, quantity, argument, gate_levels):
    """The quantity that a closure section gives, from sign-off's rows, with
    the number of rows close enough to 0 ps to tip a count either way. The
    enables of one level of clock gates are those that the sections list."""
    setup = [row for row in rows if row[0] == "setup"]
    if quantity == "count":
        return len(setup), 0
    if quantity == "failing":
        chosen = [row for row in setup if argument == "-" or row[2] == argument]
        near = sum(abs(row[1]) <= TABLE_TOLERANCE_PS for row in chosen)
        return sum(row[1] < 0 for row in chosen), near
    if quantity == "worst":
        slacks = [row[1] for row in setup if row[2] == argument]
        return (min(slacks) if slacks else None), 0
    if quantity == "rank":
        slacks = sorted(row[1] for row in setup)
        rank = int(argument)
        return (slacks[rank - 1] if len(slacks) >= rank else None), 0
    if quantity in ("enable_setup", "enable_hold"):
        check = quantity.split("_")[1]
        slacks = [row[1] for row in rows if row[0] == check and row[3].endswith("/ENA")
                  and (argument == "-" or gate_levels.get(row[3][:-len("/ENA")].replace("\\", "")) == argument)]
        return (min(slacks) if slacks else None), 0
    raise ValueError(f"unknown table quantity {quantity}")


def leakage_by_flavour(signoff):
    """Cells and leakage (W) by threshold voltage from sign-off's power of
    each cell, or None where the power check did not run."""
    path = os.path.join(signoff, "power", "instances.tsv")
    if not os.path.exists(path):
        return None
    cells = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        cell_column, leakage_column = header.index("cell"), header.index("leakage_w")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            master = fields[cell_column]
            if master.startswith(("FILLER", "DECAP", "TAPCELL")) or "_ASAP7_75t_" not in master:
                continue
            flavour = FLAVOURS[master.rsplit("_", 1)[1]]
            count, leakage = cells.get(flavour, (0, 0.0))
            cells[flavour] = (count + 1, leakage + float(fields[leakage_column]))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--run", required=True, help="line naming the layout and commit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=limit, action="append", default=[],
                        help="NAME=MAX, upper bound of a project check of the sections, or NAME=MAX@PERIOD_NS, "
                             "a bound that holds only at that clk_core period")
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
    period = figures.get("period_clk_core_ns")
    if period is None:
        sys.exit(f"{args.signoff}/report.json gives no clk_core period")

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

    def judge(name, agrees):
        if name in listed:
            return ("agrees  (listed open, but met: remove the row)" if agrees else "DIFFERS  (listed open)"), agrees
        return ("agrees" if agrees else "DIFFERS"), not agrees

    body = []
    compared = []
    tabled = []
    figure_names = set()
    splits = []
    checks = {}
    flavours = {}
    aside = {}
    tables = {}
    gate_levels = {}
    level_lines = set()
    failed = 0
    for path in args.sections:
        with open(path) as file:
            lines = file.read().splitlines()
        if not lines or not lines[0].startswith("=== "):
            sys.exit(f"{path} is not a closure section")
        for line in lines:
            if line.startswith("period "):
                _, mode, value = line.split()
                if mode == "func" and abs(float(value) - period * 1000.0) > 0.05:
                    sys.exit(f"{path} was timed with clk_core at {value} ps, sign-off at {period * 1000:g} ps")
                continue
            if line.startswith("split "):
                fields = line.split()
                if len(fields) != 2 + len(SPLIT_COLUMNS):
                    sys.exit(f"{path}: unparsed line: {line}")
                splits.append(f"{fields[1]:<34}" + "".join(f" {float(v):8.1f}" for v in fields[2:]))
                continue
            if line.startswith("check "):
                fields = line.split()
                if len(fields) != 3 or fields[1] in checks:
                    sys.exit(f"{path}: unparsed or repeated check: {line}")
                checks[fields[1]] = float(fields[2])
                continue
            if line.startswith("vt ") or line.startswith("vt_aside "):
                kind, name, count, leakage = line.split()
                (flavours if kind == "vt" else aside)[name] = (int(count), float(leakage))
                continue
            if line.startswith("gate_level "):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in ("block", "unit", "entry") or fields[1] in gate_levels:
                    sys.exit(f"{path}: unparsed or repeated gate level: {line}")
                gate_levels[fields[1]] = fields[2]
                continue
            if line.startswith("table "):
                _, quantity, mode, corner, argument, value = line.split()
                if quantity == "enable_setup" and argument != "-":
                    level_lines.add(argument)
                if (mode, corner) not in tables:
                    tables[(mode, corner)] = timing_table(args.signoff, mode, corner)
                rows = tables[(mode, corner)]
                name = "_".join([quantity] + ([argument] if argument != "-" else []) + [mode, corner])
                figure_names.add(name)
                if rows is None:
                    tabled.append(f"{name:<36} {float(value):9g} {'':>9}  NOT COMPARED  (sign-off's table of "
                                  f"{mode} at {corner} is missing)")
                    failed += 1
                    continue
                theirs, near = table_value(rows, quantity, argument, gate_levels)
                if theirs is None:
                    tabled.append(f"{name:<36} {float(value):9g} {'':>9}  NOT COMPARED  (not in sign-off's table)")
                    failed += 1
                    continue
                if quantity in ("count", "failing"):
                    agrees = abs(int(value) - theirs) <= near
                    word, fault = judge(name, agrees)
                    tabled.append(f"{name:<36} {int(value):9d} {theirs:9d}  {word}")
                else:
                    agrees = abs(float(value) - theirs) <= TABLE_TOLERANCE_PS
                    word, fault = judge(name, agrees)
                    tabled.append(f"{name:<36} {float(value):9.1f} {theirs:9.1f}  {word}")
                failed += fault
                continue
            if not line.startswith("figure "):
                body.append(line)
                continue
            _, name, value = line.split()
            key = f"{name}_ns"
            ours = float(value)
            figure_names.add(name)
            # A run of some checks alone leaves the figures of the others out.
            if key not in figures and verdict == "PARTIAL":
                compared.append(f"{name:<36} {ours:9.1f} {'':>9}  NOT COMPARED  (not in sign-off's report, "
                                f"a run of some checks alone)")
                failed += 1
                continue
            if key not in figures:
                sys.exit(f"sign-off has no figure {key}")
            theirs = figures[key] * 1000.0
            word, fault = judge(name, abs(ours - theirs) <= TOLERANCE_PS)
            failed += fault
            compared.append(f"{name:<36} {ours:9.1f} {theirs:9.1f}  {word}")
        body.append("")

    if not compared:
        sys.exit("no figure to compare with sign-off")
    if gate_levels and level_lines != set(gate_levels.values()):
        sys.exit(f"the sections list clock gates at the levels {sorted(set(gate_levels.values()))}, "
                 f"but give the worst enable of {sorted(level_lines)}")
    unbounded = sorted(set(checks) - set(limits))
    unmeasured = sorted(set(limits) - set(checks))
    if unbounded or unmeasured:
        sys.exit(f"checks without a bound: {unbounded}; bounds without a check in the sections: {unmeasured}")

    unknown = sorted(set(listed) - set(checks) - figure_names)
    if unknown:
        sys.exit(f"{args.pending} lists closure checks that the sections do not make: {unknown}")

    verdicts = []
    check_failures = 0
    for name, value in checks.items():
        bound, grade = limits[name]
        if grade is not None and abs(grade - period) > 1e-6:
            verdicts.append(f"INFO {name:<32} {value:9g}  at most {bound:g} at clk_core {grade * 1000:g} ps, "
                            f"not at this grade")
            continue
        passed = value <= bound
        if name in listed:
            word = "FAIL" if passed else "OPEN"
            check_failures += passed
        else:
            word = "PASS" if passed else "FAIL"
            check_failures += not passed
        line = f"{word} {name:<32} {value:9g}  at most {bound:g}"
        if name in listed:
            line += "  (listed open)" if not passed else "  (listed open, but met: remove the row)"
        verdicts.append(line)

    head = [
        "Closure report",
        args.run,
        f"sign-off run: {args.signoff} ({verdict}), clk_core at {period * 1000:g} ps",
        "",
        f"Figures against sign-off's own (ps, agreement within {TOLERANCE_PS} ps)",
        f"{'figure':<36} {'here':>9} {'sign-off':>9}",
        *compared,
        "",
    ]
    if tabled:
        head += [
            f"Setup endpoints against sign-off's timing tables (slack within {TABLE_TOLERANCE_PS} ps, counts within",
            "the endpoints that lie that close to 0 ps), by class of each endpoint's worst path",
            f"{'figure':<36} {'here':>9} {'sign-off':>9}",
            *tabled,
            "",
        ]
    if verdicts:
        head += [
            "Project checks",
            *verdicts,
            "",
        ]
    if flavours:
        total_cells = sum(count for count, _ in flavours.values())
        total_leakage = sum(leakage for _, leakage in flavours.values())
        at_signoff = leakage_by_flavour(args.signoff)
        head += [
            "Standard cells by threshold voltage, macros, taps, fill and decaps aside; leakage at TT under the",
            "default switching state here, and under the full-load activity in sign-off's power of each cell",
            f"{'flavour':<8} {'cells':>7} {'share':>7} {'leakage uW':>11} {'share':>7} {'sign-off uW':>12} {'share':>7}",
        ]
        signoff_total = sum(leakage for _, leakage in at_signoff.values()) if at_signoff else 0.0
        for flavour in ("LVT", "RVT", "SLVT"):
            count, leakage = flavours.get(flavour, (0, 0.0))
            line = (f"{flavour:<8} {count:7d} {100.0 * count / total_cells:6.2f}% {leakage * 1e6:11.2f} "
                    f"{100.0 * leakage / total_leakage if total_leakage else 0.0:6.2f}%")
            if at_signoff:
                theirs_count, theirs = at_signoff.get(flavour, (0, 0.0))
                line += f" {theirs * 1e6:12.2f} {100.0 * theirs / signoff_total if signoff_total else 0.0:6.2f}%"
                if theirs_count != count:
                    line += f"  DIFFERS  (sign-off's power has {theirs_count} cells)"
                    failed += 1
            head.append(line)
        line = f"{'all':<8} {total_cells:7d} {100.0:6.2f}% {total_leakage * 1e6:11.2f} {100.0:6.2f}%"
        if at_signoff:
            line += f" {signoff_total * 1e6:12.2f} {100.0:6.2f}%"
        head.append(line)
        head.append("aside: " + ", ".join(f"{name} {count} ({leakage * 1e6:.2f} uW)"
                                          for name, (count, leakage) in aside.items()))
        if not at_signoff:
            head.append(f"Sign-off's power check was not run in {args.signoff}: no leakage under its activity.")
        head.append("")
    if splits:
        head += [
            "Worst paths by part (ps)",
            f"{'path':<34}" + "".join(f" {column:>8}" for column in SPLIT_COLUMNS),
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
        problems.append(f"{failed} figures differ from sign-off's or could not be compared")
    if check_failures:
        problems.append(f"{check_failures} project checks failed")
    if problems:
        sys.exit(", ".join(problems))


if __name__ == "__main__":
    main()
