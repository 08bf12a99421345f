#!/usr/bin/env python3
# ============================================================================
# slvt.py  Layout with every other standard cell made SLVT
# ============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(R|L)(\s)")
ASIDE = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True, help="DEF to write")
    args = parser.parse_args()

    section = None
    cells = swapped = 0
    with open(args.layout) as infile, open(args.out, "w") as outfile:
        for line in infile:
            if line.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section:
                match = COMPONENT.match(line)
                if match and not match.group(2).startswith(ASIDE):
                    cells += 1
                    if cells % 2 == 0:
                        line = COMPONENT.sub(r"\g<1>\g<2>_ASAP7_75t_SL\g<4>", line, count=1)
                        swapped += 1
            outfile.write(line)
    if swapped == 0:
        sys.exit(f"{args.layout}: no RVT or LVT standard cell to swap")
    print(f"{swapped} of {cells} RVT and LVT cells made SLVT")


if __name__ == "__main__":
    main()
