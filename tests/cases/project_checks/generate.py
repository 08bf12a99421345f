#!/usr/bin/env python3
# ============================================================================
# generate.py  Bad inputs on which the project checks must fail
# ============================================================================
"""Write one bad input of the project checks.

netlist ROUTED OUT   a small rayne_tbu with the routed netlist's ports, four
                     flops of which one is behind a clock gate, no scan chain,
                     and ahb_irq from a flop without reset
def DEF NETLIST      a small placed layout with two SLVT cells of three, on a
                     core far larger than its cells, and its netlist
chains TABLE OUT     the traced chain table with chain 3 one flop longer
runs RUNS OUT        the power run list with the full-load activity for idle
capture ROUTED OUT --flops TABLE
                     the routed netlist with the scan enable of every flop of
                     chain 3 in the traced flop table tied high
"""

import argparse
import re
import sys

CELL = "_ASAP7_75t_R"


def read_ports(path):
    ports = []
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if found:
                ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
            elif re.match(r"\s*(wire|assign)\b", line) or re.match(r"\s*\w+_ASAP7_75t_\w+\s", line):
                break
    if not ports:
        sys.exit(f"no ports in {path}")
    return ports


def write_netlist(routed, out):
    ports = read_ports(routed)
    lines = [f"module rayne_tbu ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f" {direction} {width + ' ' if width else ''}{name};")
    lines += [
        " wire gated_clock;",
        " wire [3:0] state;",
        f" ICGx1{CELL} gate (.CLK(clk_core), .ENA(rst_core_n), .SE(scan_en), .GCLK(gated_clock));",
        f" DFFHQNx1{CELL} flop_0 (.CLK(gated_clock), .D(state[1]), .QN(state[0]));",
        f" DFFHQNx1{CELL} flop_1 (.CLK(clk_core), .D(state[0]), .QN(state[1]));",
        f" DFFHQNx1{CELL} flop_2 (.CLK(clk_core), .D(state[1]), .QN(state[2]));",
        f" DFFHQNx1{CELL} flop_3 (.CLK(clk_fabric), .D(state[3]), .QN(state[3]));",
        " assign ahb_irq = state[3];",
    ]
    for direction, width, name in ports:
        if direction == "output" and name != "ahb_irq":
            bits = 1
            if width:
                high, low = re.findall(r"\d+", width)
                bits = int(high) - int(low) + 1
            lines.append(f" assign {name} = {bits}'b0;")
    lines.append("endmodule")
    with open(out, "w") as netlist:
        netlist.write("\n".join(lines) + "\n")


def write_def(out, netlist_out):
    # Three cells of 0.378 um2 each in a core of 10 x 10.8 um: about 1% used.
    cells = [("slow_0", "INVx2_ASAP7_75t_SL"), ("slow_1", "INVx2_ASAP7_75t_SL"), ("regular", "INVx2" + CELL)]
    lines = [
        "VERSION 5.8 ;",
        "DIVIDERCHAR \"/\" ;",
        "BUSBITCHARS \"[]\" ;",
        "DESIGN rayne_tbu ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 12160 12960 ) ;",
    ]
    for row in range(40):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + row * 270} {'FS' if row % 2 else 'N'} "
                     f"DO 185 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    for index, (name, master) in enumerate(cells):
        lines.append(f"- {name} {master} + PLACED ( {1080 + index * 1080} 1080 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(out, "w") as layout:
        layout.write("\n".join(lines) + "\n")
    with open(netlist_out, "w") as netlist:
        netlist.write("module rayne_tbu (a, y);\n input a;\n output y;\n")
        netlist.write(f"  INVx2{CELL} \\slow.0  (\n .A(a),\n .Y(y));\nendmodule\n")


def write_chains(table, out):
    with open(table) as source:
        text = source.read()
    found = re.search(r"CHAIN_LENGTH \[CHAIN_COUNT\] = '\{([^}]*)\}", text)
    if not found:
        sys.exit(f"no chain lengths in {table}")
    lengths = [int(value) for value in found.group(1).split(",")]
    lengths[3] += 1
    text = text.replace(found.group(0), "CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "}")
    with open(out, "w") as target:
        target.write(text)


def write_runs(runs, out):
    files = {}
    with open(runs) as source:
        for line in source:
            words = line.split()
            if len(words) == 2:
                files[words[0]] = words[1]
    if "full_load" not in files:
        sys.exit(f"no full_load run in {runs}")
    with open(out, "w") as target:
        for name in ("idle", "load25", "full_load"):
            target.write(f"{name} {files['full_load' if name == 'idle' else name]}\n")


def write_capture(routed, out, table):
    with open(table) as source:
        text = source.read()
    found = re.search(r"FLOP_CHAIN \[FLOP_COUNT\] = '\{([^}]*)\}", text)
    if not found:
        sys.exit(f"no flop chains in {table}")
    chains = [int(value) for value in found.group(1).split(",")]
    names = dict((int(index), name) for index, name in
                 re.findall(r"assign flop_d\[(\d+)\]\s*= dut\.\\(\S+) \.D;", text))
    chosen = {names[index] for index, chain in enumerate(chains) if chain == 3}
    if not chosen:
        sys.exit(f"no flop of chain 3 in {table}")
    tied = 0
    inside = False
    with open(routed) as source, open(out, "w") as target:
        for line in source:
            start = re.match(r"\s*\w+_ASAP7_75t_\w+\s+\\(\S+)\s", line)
            if start:
                inside = start.group(1) in chosen
            if inside and ".SE(" in line:
                line = re.sub(r"\.SE\([^)]*\)", ".SE(1'b1)", line)
                tied += 1
                inside = False
            target.write(line)
    if tied != len(chosen):
        sys.exit(f"tied {tied} scan enables of {len(chosen)} flops of chain 3")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", choices=["netlist", "def", "chains", "runs", "capture"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--flops")
    args = parser.parse_args()
    if args.case == "netlist":
        write_netlist(args.source, args.out)
    elif args.case == "def":
        write_def(args.source, args.out)
    elif args.case == "chains":
        write_chains(args.source, args.out)
    elif args.case == "capture":
        if not args.flops:
            parser.error("capture needs --flops")
        write_capture(args.source, args.out, args.flops)
    else:
        write_runs(args.source, args.out)


if __name__ == "__main__":
    main()
