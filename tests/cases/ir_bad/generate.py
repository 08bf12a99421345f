#!/usr/bin/env python3
# ============================================================================
# generate.py  IR drop results over the specification's limit
# ============================================================================
"""Write a sign-off folder whose report.json and ir/ voltages give VDD a
drop of 25 mV (3.6% of 700 mV), over the 2.4% limit, on which
scripts/report_ir.py must fail."""

import json
import os
import sys

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def main():
    folder = sys.argv[1]
    os.makedirs(f"{folder}/ir", exist_ok=True)
    with open(f"{folder}/report.json", "w") as file:
        json.dump({"figures": {"ir_drop_mv": 25.0, "ir_drop_pct": 25.0 / 7.0}}, file)
    with open(f"{folder}/ir/VDD.voltage.csv", "w") as file:
        file.write(HEADER)
        file.write("TAP_0,VDD,M1,100.0000,100.0000,0.695000\n")
        file.write("TAP_1,VDD,M1,150.0000,30.0000,0.675000\n")
    with open(f"{folder}/ir/VSS.voltage.csv", "w") as file:
        file.write(HEADER)
        file.write("TAP_0,VSS,M1,100.0000,100.0000,0.004000\n")


if __name__ == "__main__":
    main()
