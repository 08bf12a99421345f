#!/usr/bin/env python3
# ============================================================================
# count_cells.py  Standard cell count of each unit of rayne_tbu
# ============================================================================
"""Count the cells of each unit in a netlist that keeps the hierarchy.

A unit is an instance directly under the top. Cells that synthesis left in
the top itself are counted as one row of their own.
"""

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
FLOP = re.compile(r"^(SDFH|SDFL|DFF|ASYNC_DFF|DHL|DLL)")
MACRO = re.compile(r"^fakeram")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = found.group(1)
                modules[current] = []
                continue
            if current is None:
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1), found.group(2).lstrip("\\")))
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    cells = flops = macros = 0
    for kind, _ in modules[name]:
        if kind in modules:
            sub = totals(modules, kind, memo)
            cells += sub[0]
            flops += sub[1]
            macros += sub[2]
        elif MACRO.match(kind):
            macros += 1
        else:
            cells += 1
            flops += 1 if FLOP.match(kind) else 0
    memo[name] = (cells, flops, macros)
    return memo[name]


def flat_total(path):
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 3 and fields[2] == "cells":
                return int(fields[0])
    sys.exit(f"count_cells: no cell total in {path}")


def package_value(path, name):
    with open(path) as package:
        for line in package:
            found = re.search(rf"\b{name}\s*=\s*(\d+)", line)
            if found:
                return int(found.group(1))
    sys.exit(f"count_cells: {name} not found in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--package", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"count_cells: no module {args.top} in {args.netlist}")
    memo = {}
    rows = []
    own_cells = own_flops = 0
    for kind, name in modules[args.top]:
        if kind in modules:
            cells, flops, macros = totals(modules, kind, memo)
            rows.append((name, kind, cells, flops, macros))
        elif MACRO.match(kind):
            rows.append((name, kind, 0, 0, 1))
        else:
            own_cells += 1
            own_flops += 1 if FLOP.match(kind) else 0
    rows.sort(key=lambda row: -row[2])
    rows.append(("(top level)", args.top, own_cells, own_flops, 0))

    total_cells = sum(row[2] for row in rows)
    total_flops = sum(row[3] for row in rows)
    total_macros = sum(row[4] for row in rows)
    print(f"UTLB_ENTRIES {package_value(args.package, 'UTLB_ENTRIES')}")
    print(f"{'unit':<24} {'module':<28} {'cells':>8} {'flops':>7} {'macros':>6}")
    for name, kind, cells, flops, macros in rows:
        print(f"{name:<24} {kind:<28} {cells:>8} {flops:>7} {macros:>6}")
    print(f"{'total, kept hierarchy':<53} {total_cells:>8} {total_flops:>7} {total_macros:>6}")
    print(f"{'total, flat synthesis':<53} {flat_total(args.flat) - total_macros:>8}")


if __name__ == "__main__":
    main()
