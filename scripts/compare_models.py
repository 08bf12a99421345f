#!/usr/bin/env python3
# ============================================================================
# compare_models.py  Timing-model figures that differ between two releases
# ============================================================================
"""Reads the pins, arcs and pin capacitances of two Liberty models of the block
and lists every arc whose worst table value moved by more than the tolerance,
and every arc or pin that only one model has. The worst value of an arc is the
largest entry of its delay or constraint tables."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def blocks(text, start):
    """Yields (header, body) of the groups directly inside text[start:]."""
    depth = 0
    header_start = start
    index = start
    while index < len(text):
        char = text[index]
        if char == "{":
            if depth == 0:
                header = text[header_start:index].strip().split("\n")[-1].strip()
                body_start = index + 1
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                yield header, text[body_start:index]
                header_start = index + 1
            if depth < 0:
                return
        elif char == ";" and depth == 0:
            header_start = index + 1
        index += 1


def read_model(path):
    text = open(path).read()
    library = next(blocks(text, 0))[1]
    arcs = {}
    for header, body in walk(library):
        pin = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', header)
        if not pin:
            continue
        name = pin.group(1)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", body, re.M)
        if capacitance:
            arcs[(name, "capacitance", "")] = float(capacitance.group(1))
        for timing_header, timing in blocks(body, 0):
            if not timing_header.startswith("timing"):
                continue
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            worst = None
            for table_header, table in blocks(timing, 0):
                if table_header.split("(")[0].strip() not in TABLES:
                    continue
                values = re.search(r'values\s*\((.*?)\)\s*;', table, re.S)
                if not values:
                    continue
                numbers = [float(x) for x in re.findall(r"-?[\d.]+(?:[eE][+-]?\d+)?", values.group(1))]
                if numbers:
                    worst = max(numbers) if worst is None else max(worst, max(numbers))
            if worst is not None:
                # Each output has a second arc from its clock, with an
                # sdf_cond, for its early times; a repeat gets a number.
                figure = kind.group(1) if kind else "combinational"
                if re.search(r"sdf_cond\s*:", timing):
                    figure += "/cond"
                key = (name, figure, related.group(1) if related else "")
                count = 2
                while key in arcs:
                    key = (name, f"{figure}#{count}", key[2])
                    count += 1
                arcs[key] = worst
    return arcs


def walk(text):
    for header, body in blocks(text, 0):
        yield header, body
        if header.startswith(("cell", "bus", "bundle")):
            yield from walk(body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps or fF")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    before = read_model(args.before)
    after = read_model(args.after)
    if not before or not after:
        print("compare_models: a model has no arcs", file=sys.stderr)
        return 1

    rows = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key)
        new = after.get(key)
        if old is None or new is None or abs(new - old) > args.tolerance:
            rows.append((key, old, new))

    print(args.title or f"{args.before} against {args.after}")
    print(f"arcs and capacitances: {len(before)} before, {len(after)} after, tolerance {args.tolerance}")
    print(f"{'pin':22s} {'figure':22s} {'related':12s} {'before':>9s} {'after':>9s} {'moved':>8s}")
    for (pin, kind, related), old, new in rows:
        old_text = f"{old:9.1f}" if old is not None else f"{'-':>9s}"
        new_text = f"{new:9.1f}" if new is not None else f"{'-':>9s}"
        moved = f"{new - old:+8.1f}" if old is not None and new is not None else f"{'new' if old is None else 'gone':>8s}"
        print(f"{pin:22s} {kind:22s} {related:12s} {old_text} {new_text} {moved}")
    print(f"{len(rows)} figures moved or differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
