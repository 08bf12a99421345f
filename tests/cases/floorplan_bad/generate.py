#!/usr/bin/env python3
# ============================================================================
# generate.py  Placed DEF that breaks the floorplan and scan rules
# ============================================================================
"""Write a small placed DEF of rayne_tbu in which every rule group of
scripts/check_floorplan.py is broken, or, with --expect LOG, confirm that
the check's log names each broken rule as failed.
"""

import argparse
import sys

DBU = 1000
DIE = 203040

# Each rule below is broken on purpose by the layout that follows.
BROKEN = [
    "north orientation",  # every north macro stands in R0
    "south edge",         # the south macros float 20 um above the core edge
    "macro halos",        # a buffer sits against the back of a macro
    "pin sides",          # s_axi_arvalid is on the east edge
    "core clock pin",     # clk_core enters 60 um off the centre line
    "chain balance",      # chain 0 has three flops and the others none
    "chain structure",    # chain 0 ends on a synchronizer first stage
    "M7 reservation",     # no M7 band is drawn
]


def um(value):
    return int(round(value * DBU))


def write(path):
    components = []
    for index in range(6):
        x = 1.08 + index * 30.0
        components.append((f"u_tlb_way{index}.u_macro", "fakeram_256x128", "FIXED", x, 203.04 - 1.08 - 84.0, "N"))
    for index in range(3):
        x = 60.0 + index * 40.0
        components.append((f"u_cfg_way{index}.u_macro", "fakeram7_64x256", "FIXED", x, 21.08, "N"))
    components.append(("u_buffer", "BUFx2_ASAP7_75t_R", "PLACED", 17.9, 150.0, "N"))
    components.append(("u_queue.entry_q", "SDFHx1_ASAP7_75t_R", "PLACED", 90.0, 100.0, "N"))
    components.append(("u_link.credit_q", "SDFHx1_ASAP7_75t_R", "PLACED", 95.0, 100.0, "N"))
    components.append(("u_sync.stage1_q", "SDFHx1_ASAP7_75t_R", "PLACED", 100.0, 100.0, "N"))

    pins = [
        ("clk_core", "INPUT", 40.0, 0.0, "M5"),
        ("s_axi_arvalid", "INPUT", 203.04, 100.0, "M4"),
        ("scan_en", "INPUT", 30.0, 0.0, "M5"),
        ("scan_in[0]", "INPUT", 32.0, 0.0, "M5"),
        ("scan_out[0]", "OUTPUT", 34.0, 0.0, "M5"),
    ]

    nets = {
        "clk_core": [("PIN", "clk_core"), ("u_queue.entry_q", "CLK"), ("u_link.credit_q", "CLK"),
                     ("u_sync.stage1_q", "CLK")],
        "scan_en": [("PIN", "scan_en"), ("u_queue.entry_q", "SE"), ("u_link.credit_q", "SE"),
                    ("u_sync.stage1_q", "SE")],
        "scan_in[0]": [("PIN", "scan_in[0]"), ("u_queue.entry_q", "SI")],
        "entry_qn": [("u_queue.entry_q", "QN"), ("u_link.credit_q", "SI")],
        "credit_qn": [("u_link.credit_q", "QN"), ("u_sync.stage1_q", "SI")],
        "stage1_qn": [("u_sync.stage1_q", "QN"), ("PIN", "scan_out[0]")],
        "s_axi_arvalid": [("PIN", "s_axi_arvalid"), ("u_buffer", "A")],
    }

    lines = [
        "VERSION 5.8 ;",
        "DIVIDERCHAR \"/\" ;",
        "BUSBITCHARS \"[]\" ;",
        "DESIGN rayne_tbu ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {DIE} {DIE} ) ;",
        f"COMPONENTS {len(components)} ;",
    ]
    for name, master, status, x, y, orient in components:
        lines.append(f"    - {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, x, y, layer in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {um(x)} {um(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, members in nets.items():
        text = " ".join(f"( {owner} {pin} )" for owner, pin in members)
        lines.append(f"    - {name} {text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def expect(log_path):
    with open(log_path) as log:
        failed = {line[5:].split(":")[0] for line in log if line.startswith("FAIL ")}
    missing = [rule for rule in BROKEN if rule not in failed]
    for rule in BROKEN:
        print(f"{'caught' if rule in failed else 'MISSED'} {rule}")
    print(f"{len(BROKEN) - len(missing)} passed, {len(missing)} failed")
    return 1 if missing else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", nargs="?")
    parser.add_argument("--expect", metavar="LOG")
    args = parser.parse_args()
    if args.expect:
        sys.exit(expect(args.expect))
    if not args.def_path:
        parser.error("name the DEF to write, or --expect LOG")
    write(args.def_path)


if __name__ == "__main__":
    main()
