#!/usr/bin/env python3
# ============================================================================
# generate.py  Layout with a hold cell on the worst path
# ============================================================================

import argparse
import os
import re
import sys

PLAIN_NAME = re.compile(r"^[A-Za-z0-9_]+$")


def path_cell(section, constraints):
    """First cell after the launch on the worst path, with a name that the
    DEF, the SPEF and the constraints spell alike and that the constraints
    do not name."""
    cells = []
    for line in open(section):
        match = re.match(r"^(path|hold) cell\s+\S+\s+(\S+)\s+(\S+)$", line)
        if match:
            cells.append((match.group(1), match.group(3)))
    if not cells:
        sys.exit(f"{section} lists no cell of the worst setup path")
    sdc = open(constraints).read()
    for kind, name in cells[1:]:
        if kind == "path" and PLAIN_NAME.match(name) and not re.search(rf"\b{name}\b", sdc):
            return name
    sys.exit(f"no cell of the worst path in {section} can be renamed")


def rename_def(source, target, old, new):
    component = re.compile(rf"^(\s*- ){re.escape(old)}( )")
    connection = re.compile(rf"\( {re.escape(old)} (\S+) \)")
    components = connections = 0
    section = None
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            if line.startswith("COMPONENTS") or line.startswith("NETS"):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            if section == "COMPONENTS":
                line, count = component.subn(rf"\g<1>{new}\g<2>", line)
                components += count
            elif section == "NETS":
                line, count = connection.subn(rf"( {new} \g<1> )", line)
                connections += count
            outfile.write(line)
    if components != 1 or connections == 0:
        sys.exit(f"{source}: {old} renamed in {components} components and {connections} connections")


def rename_spef(source, target, old, new):
    entry = re.compile(rf"^(\*\d+ ){re.escape(old)}$")
    renamed = 0
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            if line.startswith("*") and line.rstrip("\n").endswith(old):
                line, count = entry.subn(rf"\g<1>{new}", line.rstrip("\n"))
                renamed += count
                line += "\n"
            outfile.write(line)
    if renamed != 1:
        sys.exit(f"{source}: {old} found {renamed} times in the name map")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--section", required=True, help="closure section of func at SS with the stem item")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old = path_cell(args.section, args.sdc)
    new = "hold999999999"
    if re.search(rf"\b{new}\b", open(args.layout).read()):
        sys.exit(f"{args.layout} already holds {new}")
    os.makedirs(args.out, exist_ok=True)
    rename_def(args.layout, os.path.join(args.out, "6_final.def"), old, new)
    rename_spef(args.spef, os.path.join(args.out, os.path.basename(args.spef)), old, new)
    print(f"{old} renamed {new} on the worst path")


if __name__ == "__main__":
    main()
