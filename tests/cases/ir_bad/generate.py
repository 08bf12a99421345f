#!/usr/bin/env python3
# ============================================================================
# generate.py  IR drop results over the specification's limit
# ============================================================================
"""Write a sign-off folder on which scripts/report_ir.py must fail.

By default its report.json and ir/ voltages give VDD a drop of 25 mV (3.6%
of 700 mV), over the 2.4% limit. With --grade the run is timed at 1.0 ns and
VDD drops 16.45 mV (2.35%), within the limit at sign-off's macro power, but
its nine macros draw little Liberty power, so that their active power scaled
to 1.0 GHz lifts the bound at 1.25 times full load over 3%.
"""

import argparse
import json
import os

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
MACROS = [("fakeram_256x128", f"u_caches.g_tlb_way[{way}].u_slice.u_store.g_macro_256x128.u_sram.u_macro")
          for way in range(6)]
MACROS += [("fakeram7_64x256", f"u_caches.g_config_way[{way}].u_slice.u_store.g_macro_64x256.u_sram.u_macro")
           for way in range(3)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder")
    parser.add_argument("--grade", action="store_true")
    args = parser.parse_args()

    os.makedirs(f"{args.folder}/ir", exist_ok=True)
    drop_mv = 16.45 if args.grade else 25.0
    figures = {"ir_drop_mv": drop_mv, "ir_drop_pct": drop_mv / 7.0}
    if args.grade:
        figures |= {"period_clk_core_ns": 1.0, "power_mw": 45.0}
        os.makedirs(f"{args.folder}/power", exist_ok=True)
        with open(f"{args.folder}/power/instances.tsv", "w") as file:
            file.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
            file.write("TAP_0\tTAPCELL_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\n")
            for cell, name in MACROS:
                file.write(f"{name}\t{cell}\t0.0004\t0.0\t0.0001\t0.0005\n")
    with open(f"{args.folder}/report.json", "w") as file:
        json.dump({"figures": figures}, file)
    with open(f"{args.folder}/ir/VDD.voltage.csv", "w") as file:
        file.write(HEADER)
        file.write("TAP_0,VDD,M1,100.0000,100.0000,0.695000\n")
        file.write(f"TAP_1,VDD,M1,150.0000,30.0000,{0.7 - drop_mv / 1000:.6f}\n")
    with open(f"{args.folder}/ir/VSS.voltage.csv", "w") as file:
        file.write(HEADER)
        file.write("TAP_0,VSS,M1,100.0000,100.0000,0.004000\n")


if __name__ == "__main__":
    main()
