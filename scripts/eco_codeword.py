#!/usr/bin/env python3
# ============================================================================
# eco_codeword.py  Gate-level edits of the ERR_INJECT codeword ECO
# ============================================================================
"""Writes the cell and connection edits that add the ERR_INJECT codeword field
to the routed release 1.0 netlist. The points of the old logic that the edits
join are found by register and macro names and checked for the structure that
the edits rely on; any mismatch stops the run."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out")
SEQUENTIAL = ("SDF", "DFF", "ICG", "fakeram")

TLB_MACROS = [f"u_caches.g_tlb_way[{w}].u_slice.u_store.g_macro_256x128.u_sram.u_macro" for w in range(6)]
CONFIG_MACROS = [f"u_caches.g_config_way[{w}].u_slice.u_store.g_macro_64x256.u_sram.u_macro" for w in range(3)]
MACROS = TLB_MACROS + CONFIG_MACROS
CODEWORDS = [2] * 6 + [4] * 3

AND2 = "AND2x2_ASAP7_75t_R"
AND3 = "AND3x1_ASAP7_75t_R"
AND4 = "AND4x1_ASAP7_75t_R"
AO21 = "AO21x1_ASAP7_75t_R"
NAND2 = "NAND2x1_ASAP7_75t_R"
NOR2 = "NOR2x1_ASAP7_75t_R"
OR2 = "OR2x2_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
XOR2 = "XOR2x1_ASAP7_75t_R"
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"


class EcoError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================
def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:]
        self.cells = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=\s*,|\s*$)", connections, re.S):
                pins[pin.group(1)] = pin.group(2).strip()
            self.cells[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, value in pins.items():
                nets = split_nets(value)
                for index, net in enumerate(nets):
                    bit = len(nets) - 1 - index
                    key = f"{pin}[{bit}]" if len(nets) > 1 else pin
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        if name not in self.cells:
            raise EcoError(f"cell {name} not found")
        master, pins = self.cells[name]
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bus and bus.group(1) in pins:
            nets = split_nets(pins[bus.group(1)])
            return nets[len(nets) - 1 - int(bus.group(2))]
        if pin not in pins:
            raise EcoError(f"{name} ({master}) has no pin {pin}")
        return pins[pin]

    def output(self, name):
        for pin in OUTPUT_PINS:
            if pin in self.cells[name][1]:
                return self.cells[name][1][pin]
        raise EcoError(f"{name} has no output")

    def forward(self, net, stop=()):
        """Sequential and macro pins reached from net through logic."""
        reached = set()
        seen = {net}
        stack = [net]
        while stack:
            for name, pin in self.loads.get(stack.pop(), []):
                if name in stop:
                    continue
                if self.master(name).startswith(SEQUENTIAL):
                    reached.add((name, pin))
                    continue
                out = self.output(name)
                if out not in seen:
                    seen.add(out)
                    stack.append(out)
        return reached


# ============================================================================
# Edits
# ============================================================================
class Edits:
    def __init__(self):
        self.lines = []
        self.count = defaultdict(int)

    # Cell and net names share one name space in Verilog, so the new nets
    # carry a prefix of their own.
    @staticmethod
    def net(name):
        return "eco_net_" + name[4:] if name.startswith("eco_") else name

    def cell(self, name, master, **pins):
        self.count[master] += 1
        joined = " ".join(f"{pin} {{{self.net(net)}}}" for pin, net in pins.items())
        self.lines.append(f"cell {name} {master} {{{joined}}}")
        return pins.get("Y") or pins.get("QN")

    def move(self, inst, pin, net):
        self.lines.append(f"move {{{inst}}} {{{pin}}} {{{self.net(net)}}}")


def require(condition, message):
    if not condition:
        raise EcoError(message)


def build(netlist):
    edits = Edits()
    regs = "u_regs"

    def qn(register):
        return netlist.pin(register, "QN")

    # Old logic that the edits join
    macro_q = [f"{regs}.inject_macro_q[{i}]$_DFF_P_" for i in range(4)]
    bit_q = [f"{regs}.inject_bit_q[{i}]$_DFF_P_" for i in range(6)]
    single_q = f"{regs}.inject_single_q$_DFF_P_"
    double_q = f"{regs}.inject_double_q$_DFF_P_"
    bist_q = "u_mbist.active_q$_DFF_P_"
    word_q = [f"u_ahb.u_slave.access_word[{i}]$_DFF_P_" for i in range(10)]
    wdata_q = {bit: f"u_ahb.u_slave.access_wdata[{bit}]$_DFF_P_" for bit in (12, 13)}
    rdata_q = {bit: f"{regs}.reg_rdata[{bit}]$_DFF_P_" for bit in (12, 13)}

    # Write data bits 12 and 13 were unread in release 1.0, so synthesis left
    # their ports unbuffered and their capture registers out. They are added
    # beside bit 8, on its gated clock and scan-stitched ahead of it.
    capture_to = "u_ahb.u_slave.access_wdata[8]$_DFF_P_"
    capture_in = netlist.pin(capture_to, "SI")
    require(netlist.driver.get(capture_in, ("", ""))[1] == "QN", f"{capture_to} is not scanned from a flop")
    for bit in (12, 13):
        port = f"ahb_hwdata[{bit}]"
        require(not netlist.loads.get(port), f"{port} is read in release 1.0")
        buffered = edits.cell(f"eco_input_hwdata{bit}", "BUFx2_ASAP7_75t_R", A=port, Y=f"eco_hwdata{bit}")
        capture_in = edits.cell(wdata_q[bit], SCAN_FLOP, CLK=netlist.pin(capture_to, "CLK"), D=buffered,
                                SE=netlist.pin(capture_to, "SE"), SI=capture_in, QN=f"eco_wdata_qn{bit}")
    edits.move(capture_to, "SI", capture_in)

    # Field register data: the macro field's register loads its write data
    # through a NOR with the unit's reset, which the new field shares.
    field_data = netlist.driver[netlist.pin(macro_q[0], "D")][0]
    require(netlist.master(field_data).startswith("NOR2"), f"{field_data} is not a NOR2")
    inputs = [netlist.pin(field_data, "A"), netlist.pin(field_data, "B")]
    wdata8 = qn("u_ahb.u_slave.access_wdata[8]$_DFF_P_")
    require(wdata8 in inputs, f"{field_data} does not read the write data bit 8")
    reset = [net for net in inputs if net != wdata8][0]

    # Arm gate: its enable is (single | double) & (any macro injected) | write | reset,
    # and the OR tree of the middle term has one input for each macro.
    arm_enable = netlist.pin(f"{regs}.u_inject_arm_gate.u_icg", "ENA")
    arm_or, _ = netlist.driver[arm_enable]
    require(netlist.master(arm_or).startswith("AO21"), f"{arm_or} is not an AO21")
    armed_pair = {qn(single_q), qn(double_q)}
    used = None
    for pin in ("A1", "A2"):
        net = netlist.pin(arm_or, pin)
        source = netlist.driver[net][0]
        if netlist.master(source).startswith("NAND2") and \
                {netlist.pin(source, "A"), netlist.pin(source, "B")} == armed_pair:
            continue
        used = net
    require(used is not None, "the arm gate enable has no injection-used term")

    tree = set()
    leaves = []

    def walk(net):
        name, _ = netlist.driver[net]
        master = netlist.master(name)
        if master.startswith(("OR", "BUF")):
            tree.add(name)
            for pin in sorted(netlist.cells[name][1]):
                if pin not in OUTPUT_PINS:
                    walk(netlist.pin(name, pin))
        else:
            leaves.append(net)

    walk(used)
    require(len(leaves) == 9, f"the injection-used tree has {len(leaves)} terms, not 9")

    # Each term is the injection enable of one macro: its other loads reach the
    # data pins of that macro only.
    term_of_macro = {}
    for leaf in leaves:
        reached = set()
        for name, pin in netlist.loads[leaf]:
            if name in tree:
                continue
            ends = netlist.forward(netlist.output(name)) if not netlist.master(name).startswith(SEQUENTIAL) \
                else {(name, pin)}
            for end, end_pin in ends:
                require(end in MACROS and end_pin.startswith("wd_in"),
                        f"injection term {leaf} reaches {end}/{end_pin}")
                reached.add(end)
        require(len(reached) == 1, f"injection term {leaf} reaches {len(reached)} macros")
        term_of_macro[MACROS.index(reached.pop())] = leaf
    require(len(term_of_macro) == 9, "the injection terms do not map one to one onto the macros")

    # Field registers, stitched after the macro field's bit 3
    chain_from = macro_q[3]
    chain_to = macro_q[0]
    require(netlist.pin(chain_to, "SI") == qn(chain_from), f"{chain_to} is not scanned from {chain_from}")
    clock = netlist.pin(macro_q[0], "CLK")
    scan_enable = netlist.pin(macro_q[0], "SE")
    codeword_qn = []
    scan_in = qn(chain_from)
    for bit in range(2):
        data = edits.cell(f"eco_cw_data{bit}", NOR2, A=f"eco_wdata_qn{12 + bit}", B=reset, Y=f"eco_cw_d{bit}")
        register = f"{regs}.inject_codeword_q[{bit}]$_DFF_P_"
        out = edits.cell(register, SCAN_FLOP, CLK=clock, D=data, SE=scan_enable, SI=scan_in, QN=f"eco_cw_qn{bit}")
        codeword_qn.append(out)
        scan_in = out
    edits.move(chain_to, "SI", scan_in)

    codeword = [edits.cell(f"eco_cw_inv{bit}", INV, A=codeword_qn[bit], Y=f"eco_cw{bit}") for bit in range(2)]
    select = [
        edits.cell("eco_cw_sel0", AND2, A=codeword_qn[0], B=codeword_qn[1], Y="eco_cw_is0"),
        edits.cell("eco_cw_sel1", AND2, A=codeword[0], B=codeword_qn[1], Y="eco_cw_is1"),
        edits.cell("eco_cw_sel2", AND2, A=codeword_qn[0], B=codeword[1], Y="eco_cw_is2"),
        edits.cell("eco_cw_sel3", AND2, A=codeword[0], B=codeword[1], Y="eco_cw_is3"),
    ]

    # Read-back under the ERR_INJECT word select (word 0x008) and out of reset
    word_qn = [qn(register) for register in word_q]
    low = edits.cell("eco_rd_low", AND4, A=word_qn[0], B=word_qn[1], C=word_qn[2], D=word_qn[4], Y="eco_rd_low")
    high = edits.cell("eco_rd_high", AND4, A=word_qn[5], B=word_qn[6], C=word_qn[7], D=word_qn[8],
                      Y="eco_rd_high")
    word3 = edits.cell("eco_rd_word3", NOR2, A=word_qn[3], B=reset, Y="eco_rd_word3")
    word9 = edits.cell("eco_rd_word9", AND2, A=word3, B=word_qn[9], Y="eco_rd_word9")
    selected = edits.cell("eco_rd_select", AND3, A=low, B=high, C=word9, Y="eco_rd_select")
    for bit in range(2):
        old = netlist.pin(rdata_q[12 + bit], "D")
        term = edits.cell(f"eco_rd_term{bit}", AND2, A=selected, B=codeword[bit], Y=f"eco_rd_term{bit}")
        new = edits.cell(f"eco_rd_or{bit}", OR2, A=old, B=term, Y=f"eco_rd_d{12 + bit}")
        edits.move(rdata_q[12 + bit], "D", new)

    # Codeword 0 keeps the old mask logic, enabled only for CODEWORD 0
    for macro, term in sorted(term_of_macro.items()):
        gated = edits.cell(f"eco_cw0_gate{macro}", AND2, A=term, B=select[0], Y=f"eco_cw0_enable{macro}")
        for name, pin in netlist.loads[term]:
            if name not in tree:
                edits.move(name, pin, gated)

    # Mask decoder: bit BIT, and BIT + 1 mod 64 for DOUBLE
    bit_true = [edits.cell(f"eco_bit_inv{i}", INV, A=qn(bit_q[i]), Y=f"eco_bit{i}") for i in range(6)]
    literal = [(qn(bit_q[i]), bit_true[i]) for i in range(6)]
    double = edits.cell("eco_double_inv", INV, A=qn(double_q), Y="eco_double")
    armed = edits.cell("eco_armed", NAND2, A=qn(single_q), B=qn(double_q), Y="eco_armed")
    low_bits = []
    high_bits = []
    for value in range(8):
        low_bits.append(edits.cell(f"eco_bit_low{value}", AND3, A=literal[0][value & 1],
                                   B=literal[1][value >> 1 & 1], C=literal[2][value >> 2 & 1],
                                   Y=f"eco_bit_low{value}"))
        high_bits.append(edits.cell(f"eco_bit_high{value}", AND3, A=literal[3][value & 1],
                                    B=literal[4][value >> 1 & 1], C=literal[5][value >> 2 & 1],
                                    Y=f"eco_bit_high{value}"))
    equal = [edits.cell(f"eco_bit_eq{j}", AND2, A=low_bits[j % 8], B=high_bits[j // 8], Y=f"eco_bit_eq{j}")
             for j in range(64)]
    mask = [edits.cell(f"eco_mask{j}", AO21, A1=double, A2=equal[(j - 1) % 64], B=equal[j], Y=f"eco_mask{j}")
            for j in range(64)]

    # Codewords 1 to 3: an enable a macro and codeword, and an AND and an XOR
    # at each data pin. The XOR follows the MBIST multiplexer, so the enable
    # also carries NOT active.
    not_bist = qn(bist_q)
    pins = 0
    for macro, name in enumerate(MACROS):
        require(netlist.master(name).startswith("fakeram"), f"{name} is not a macro")
        for k in range(1, CODEWORDS[macro]):
            enable = edits.cell(f"eco_enable{macro}_{k}", AND4, A=term_of_macro[macro], B=armed, C=not_bist,
                                D=select[k], Y=f"eco_enable{macro}_{k}")
            for j in range(64):
                pin = f"wd_in[{64 * k + j}]"
                old = netlist.pin(name, pin)
                flip = edits.cell(f"eco_flip{macro}_{k}_{j}", AND2, A=mask[j], B=enable,
                                  Y=f"eco_flip{macro}_{k}_{j}")
                new = edits.cell(f"eco_data{macro}_{k}_{j}", XOR2, A=old, B=flip, Y=f"eco_data{macro}_{k}_{j}")
                edits.move(name, pin, new)
                pins += 1
    require(pins == 960, f"{pins} data pins edited, not 960")
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        edits = build(Netlist(args.netlist))
    except EcoError as error:
        print(f"eco_codeword: {error}", file=sys.stderr)
        return 1

    with open(args.edits, "w") as file:
        file.write("# Generated by scripts/eco_codeword.py from " + args.netlist + "\n")
        file.write("\n".join(edits.lines) + "\n")
    total = sum(edits.count.values())
    moves = sum(1 for line in edits.lines if line.startswith("move"))
    with open(args.summary, "w") as file:
        file.write(f"netlist {args.netlist}\n")
        for master, count in sorted(edits.count.items()):
            file.write(f"cells {master} {count}\n")
        file.write(f"cells total {total}\n")
        file.write(f"pins moved {moves}\n")
    print(f"eco_codeword: {total} cells, {moves} pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
