#!/usr/bin/env python3
# ============================================================================
# report_ir.py  Worst static IR drop of each rail
# ============================================================================
"""Report the worst static drop of each supply net from the voltages that
sign-off's IR analysis wrote, where it lies on the layout, and the drop at
1.25 times full-load power, against the limit of the specification. For a
faster grade, the drop is also bounded at the grade's own macro power."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
LOAD_FACTOR = 1.25
BUMP_PAD_UM = 16.0
TOLERANCE_MV = 0.05
# The limits give each macro's active power at the specification's clock.
SPEC_CLOCK_MHZ = 850.0


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if "CLASS BLOCK" in body:
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    macros = []
    units = None
    in_components = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and found.group(2) in sizes:
                    width, height = sizes[found.group(2)]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(found.group(3)) / units
                    y = int(found.group(4)) / units
                    macros.append((found.group(1).replace("\\", ""), found.group(2), x, y, x + width, y + height))
    if units is None or not macros:
        sys.exit(f"{def_path}: no units or no macro of {sorted(sizes)}")
    return macros


def read_bumps(config_path):
    """Centres of the feed points of each net, grouped by the bump pad they lie under."""
    # The feed points may stand in a file that the configuration includes.
    sources = {}
    pending = [config_path]
    while pending:
        with open(pending.pop(0), "rb") as file:
            config = tomllib.load(file)
        for net, points in config.get("power", {}).get("sources", {}).items():
            sources.setdefault(net, []).extend(points)
        pending.extend(path for path in config.get("include", []) if path != config_path)
    bumps = {}
    for net in NETS:
        points = sorted((x, y) for _, x, y in sources.get(net, []))
        if not points:
            sys.exit(f"{config_path}: no feed points of {net}")
        groups = []
        for x, y in points:
            if groups and groups[-1][-1][0] == x and y - groups[-1][0][1] <= BUMP_PAD_UM:
                groups[-1].append((x, y))
            else:
                groups.append([(x, y)])
        bumps[net] = [(sum(p[0] for p in g) / len(g), sum(p[1] for p in g) / len(g)) for g in groups]
    return bumps


def worst_node(path, net):
    worst = None
    count = 0
    total = 0.0
    with open(path) as file:
        reader = csv.DictReader(file)
        for row in reader:
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{path}: unparsed row {row}")
            count += 1
            total += volts
            if worst is None or (volts < worst[0] if net == "VDD" else volts > worst[0]):
                worst = (volts, x, y, row["Instance"].replace("\\", ""))
    if not count:
        sys.exit(f"{path}: no node")
    return worst, total / count


def clock_period_ns(signoff, figures):
    """clk_core's period in sign-off's run, from its figures or else its power constraints."""
    if "period_clk_core_ns" in figures:
        return figures["period_clk_core_ns"]
    with open(f"{signoff}/power/mode.sdc") as file:
        for line in file:
            found = re.match(r"create_clock -name clk_core -period (\S+)", line)
            if found:
                return float(found.group(1))
    sys.exit(f"{signoff}: no period of clk_core in report.json or power/mode.sdc")


def grade_factors(signoff, macro_mw, clock_scale, macro_scale):
    """Ratio of each instance's supply power at the grade to its power in sign-off's run.

    Sign-off adds the limits' active power to each macro's Liberty power.
    Cells and Liberty power follow the clock of sign-off's run, taken as
    scaling with it in full, and the added macro power scales from the
    specification's clock.
    """
    ratios = {}
    with open(f"{signoff}/power/instances.tsv") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["cell"] not in macro_mw:
                continue
            liberty = float(row["total_w"]) * 1e3
            added = macro_mw[row["cell"]]
            ratios[row["instance"]] = (row["cell"], (liberty * clock_scale + added * macro_scale) / (liberty + added))
    if not ratios:
        sys.exit(f"{signoff}/power/instances.tsv holds no macro of {sorted(macro_mw)}")
    return ratios


def place_of(x, y, macros):
    for name, master, x1, y1, x2, y2 in macros:
        if x1 <= x <= x2 and y1 <= y <= y2:
            return f"on macro {name} ({master})"
    gaps = []
    for name, master, x1, y1, x2, y2 in macros:
        dx = max(x1 - x, 0.0, x - x2)
        dy = max(y1 - y, 0.0, y - y2)
        gaps.append((math.hypot(dx, dy), name))
    gap, name = min(gaps)
    return f"in the cell area, {gap:.1f} um from macro {name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder with report.json and ir/")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the bump feed points")
    parser.add_argument("--limits", required=True, help="sign-off limits with ir_drop_pct")
    parser.add_argument("--grade-mhz", type=float,
                        help="also bound the drop at this clock, from a sign-off run at it or at a slower clock,"
                             " with the macros' active power scaled from the specification's clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(f"{args.signoff}/report.json") as file:
        figures = json.load(file).get("figures", {})
    if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
        sys.exit(f"{args.signoff}/report.json has no IR drop figures")
    supply_mv = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100.0
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    limit_pct = limits["limits"]["ir_drop_pct"]

    macros = read_macros(args.def_path, args.lef)
    bumps = read_bumps(args.config)

    lines = [
        "Static IR drop by rail",
        f"sign-off run: {args.signoff}, supply {supply_mv:.0f} mV",
        f"layout: {args.def_path}",
        f"read: {args.signoff}/ir/VDD.voltage.csv, {args.signoff}/ir/VSS.voltage.csv, {args.config}",
        "Drops are those of the supply pins of the cells and macros, and the mean is over all of them.",
        "",
        f"{'rail':<5} {'worst mV':>9} {'worst %':>8} {'at 1.25x %':>11} {'mean mV':>8} {'x um':>7} {'y um':>7}"
        f"  {'nearest feed of its net':>24}  place",
    ]
    worst_mv = 0.0
    rail_pct = {}
    failed = False
    for net in NETS:
        (volts, x, y, instance), mean = worst_node(f"{args.signoff}/ir/{net}.voltage.csv", net)
        drop_mv = (supply_mv / 1000.0 - volts) * 1000.0 if net == "VDD" else volts * 1000.0
        mean_mv = (supply_mv / 1000.0 - mean) * 1000.0 if net == "VDD" else mean * 1000.0
        drop_pct = drop_mv / supply_mv * 100.0
        worst_mv = max(worst_mv, drop_mv)
        rail_pct[net] = drop_pct
        bump = min(bumps[net], key=lambda b: math.hypot(b[0] - x, b[1] - y))
        distance = math.hypot(bump[0] - x, bump[1] - y)
        verdict = "PASS" if drop_pct <= limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(
            f"{net:<5} {drop_mv:9.2f} {drop_pct:8.2f} {drop_pct * LOAD_FACTOR:11.2f} {mean_mv:8.2f} {x:7.1f} {y:7.1f}"
            f"  {distance:5.1f} um at {bump[0]:6.1f}, {bump[1]:5.1f}  {place_of(x, y, macros)}, node of {instance}"
        )
        lines.append(f"{verdict} {net} {drop_pct:.2f}% at full load, limit {limit_pct}%"
                     f" ({limit_pct * LOAD_FACTOR:.1f}% at 1.25x)")

    if args.grade_mhz:
        run_mhz = 1e3 / clock_period_ns(args.signoff, figures)
        clock_scale = args.grade_mhz / run_mhz
        macro_scale = args.grade_mhz / SPEC_CLOCK_MHZ
        if clock_scale < 0.99:
            sys.exit(f"{args.signoff} runs clk_core at {run_mhz:.0f} MHz, faster than the grade's {args.grade_mhz:.0f} MHz")
        clock_scale = max(clock_scale, 1.0)
        macro_mw = limits.get("power", {}).get("macro_mw", {})
        ratios = grade_factors(args.signoff, macro_mw, clock_scale, macro_scale)
        factor = max([clock_scale] + [ratio for _, ratio in ratios.values()])
        added_mw = sum(macro_mw[cell] * (macro_scale - 1.0) for cell, _ in ratios.values())
        lines += [
            "",
            f"Drop at the {args.grade_mhz:.0f} MHz grade, at {LOAD_FACTOR} times its full-load power",
            f"Sign-off's run above holds the workload at clk_core {run_mhz:.0f} MHz, and adds the limits' active power to"
            f" each macro ({', '.join(f'{cell} {mw} mW' for cell, mw in sorted(macro_mw.items()))}).",
            f"At the grade that power scales by {args.grade_mhz:.0f}/{SPEC_CLOCK_MHZ:.0f} to "
            f"{', '.join(f'{cell} {mw * macro_scale:.2f} mW' for cell, mw in sorted(macro_mw.items()))}"
            f" for each of the {len(ratios)} macros, all active at full load ({added_mw:.2f} mW more),"
            f" and the cells and the macros' Liberty power scale by {clock_scale:.4f} from sign-off's run.",
            "The static drop of a node is a sum of positive shares of every supply current, so no drop grows by more"
            f" than the largest ratio of an instance's power at the grade to its power in sign-off's run: {factor:.4f}."
            " The figures below are that bound.",
            "",
            f"{'rail':<5} {'sign-off %':>11} {'factor':>7} {'grade %':>8} {'at 1.25x %':>11}",
        ]
        for net in NETS:
            drop_pct = rail_pct[net]
            grade_pct = drop_pct * factor
            verdict = "PASS" if grade_pct * LOAD_FACTOR <= limit_pct * LOAD_FACTOR else "FAIL"
            failed |= verdict == "FAIL"
            lines.append(f"{net:<5} {drop_pct:11.2f} {factor:7.4f} {grade_pct:8.2f} {grade_pct * LOAD_FACTOR:11.2f}")
            lines.append(f"{verdict} {net} {grade_pct * LOAD_FACTOR:.2f}% at {LOAD_FACTOR}x the {args.grade_mhz:.0f} MHz"
                         f" grade's full-load power, limit {limit_pct * LOAD_FACTOR:.1f}%")

    if abs(worst_mv - figures["ir_drop_mv"]) > TOLERANCE_MV:
        lines.append(f"FAIL worst drop {worst_mv:.3f} mV differs from sign-off's {figures['ir_drop_mv']:.3f} mV")
        failed = True
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
