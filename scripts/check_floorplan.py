#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan rules of a placed rayne_tbu
# ============================================================================
"""Hold a placed DEF and the layout settings to the floorplan and scan rules.

Prints one line for each rule, PASS or FAIL with what was found, and exits
with 1 when any rule fails or a file cannot be read.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SUPPLIES = ("VDD", "VSS")


# ============================================================================
# Readers
# ============================================================================
def read_settings(path):
    values = {}
    with open(path) as settings:
        for line in settings:
            found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": defaultdict(set)}
    with open(path) as def_file:
        text = def_file.read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found.group(3))
        design["components"][unescape(found.group(1))] = {
            "master": found.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        design["pins"][unescape(found.group(1))] = {
            "net": unescape(found.group(2)),
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else None,
        }

    for entry in section("BLOCKAGES").split(";"):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not rect:
            continue
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        design["blockages"].append({
            "layer": layer.group(1) if layer else None,
            "soft": "+ SOFT" in entry,
            "rect": tuple(int(value) for value in rect.groups()),
        })

    for entry in section("NETS").split(";"):
        found = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
        design["nets"][unescape(found.group(1))] = [(unescape(owner), unescape(pin)) for owner, pin in members]

    for entry in section("SPECIALNETS").split(";"):
        found = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if found:
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", found.group(2)):
                design["special_layers"][layer].add(unescape(found.group(1)))
    return design


# ============================================================================
# Rules
# ============================================================================
class Checker:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def rule(self, name, passed, detail):
        self.count += 1
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def box_of(component, lef, dbu):
    width, height = lef[component["master"]]["size"]
    width, height = round(width * dbu), round(height * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(checker, design, lef, settings):
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    width, height = (x2 - x1) / dbu, (y2 - y1) / dbu
    checker.rule("outline", abs(width - height) <= 0.02 * max(width, height),
                 f"die {width:.2f} x {height:.2f} um")

    margin = float(settings["core_margin"])
    core_area = (width - 2 * margin) * (height - 2 * margin)
    used = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(PHYSICAL) or master not in lef:
            continue
        size = lef[master]["size"]
        used += size[0] * size[1]
    target = float(settings["core_utilization"])
    share = used / core_area
    checker.rule("utilization", target - 0.01 <= share <= target + 0.10,
                 f"{100 * share:.1f}% of the core, planned {100 * target:.0f}% before repair")


def check_macros(checker, design, lef, settings):
    dbu = design["dbu"]
    margin = round(float(settings["core_margin"]) * dbu)
    channel = float(settings["channel_width"])
    core = (design["die"][0] + margin, design["die"][1] + margin, design["die"][2] - margin, design["die"][3] - margin)
    pitch = 0.048 * dbu

    def placed(master):
        found = [(name, component) for name, component in design["components"].items()
                 if component["master"] == master]
        return sorted(found, key=lambda item: item[1]["origin"][0] if item[1]["origin"] else 0)

    tlb = placed(settings["tlb_macro"])
    config = placed(settings["config_macro"])
    checker.rule("macro count", len(tlb) == 6 and len(config) == 3,
                 f"{len(tlb)} {settings['tlb_macro']}, {len(config)} {settings['config_macro']}")
    unfixed = [name for name, component in tlb + config if component["status"] not in ("FIXED", "FIRM", "COVER")]
    checker.rule("macros fixed", not unfixed, ", ".join(unfixed) or "all fixed")
    if len(tlb) != 6 or len(config) != 3 or unfixed:
        return

    slots = []
    for key, placed_macros in (("north_macros", tlb), ("south_macros", config)):
        patterns = re.findall(r"\{([^{}]*)\}", settings.get(key, "")[1:-1])
        for pattern, (name, _) in zip(patterns, placed_macros):
            if not re.search(pattern, name):
                slots.append(f"{name} in the slot of {pattern}")
        if len(patterns) != len(placed_macros):
            slots.append(f"{len(patterns)} slots in {key} for {len(placed_macros)} macros")
    checker.rule("macro slots", not slots, ", ".join(slots[:3]) or "every macro in its slot from west to east")

    orients = [ORIENT[component["orient"]] for _, component in tlb]
    checker.rule("north orientation", orients == ["MY", "R0"] * 3, " ".join(orients))
    tops = [core[3] - box_of(component, lef, dbu)[3] for _, component in tlb]
    checker.rule("north edge", all(0 <= gap < pitch for gap in tops),
                 "gaps to the core top " + " ".join(f"{gap / dbu:.3f}" for gap in tops))
    gaps = [(box_of(tlb[i + 1][1], lef, dbu)[0] - box_of(tlb[i][1], lef, dbu)[2]) / dbu for i in (0, 2, 4)]
    checker.rule("north channels", all(abs(gap - channel) <= 0.01 for gap in gaps),
                 " ".join(f"{gap:.3f}" for gap in gaps) + " um")
    sides = [(box_of(tlb[0][1], lef, dbu)[0] - core[0]) / dbu, (core[2] - box_of(tlb[5][1], lef, dbu)[2]) / dbu]
    checker.rule("north corners", all(abs(side) <= 0.01 for side in sides),
                 f"west {sides[0]:.3f} um, east {sides[1]:.3f} um from the core edge")

    orients = [ORIENT[component["orient"]] for _, component in config]
    checker.rule("south orientation", orients == ["R180", "MX", "MX"], " ".join(orients))
    bottoms = [box_of(component, lef, dbu)[1] - core[1] for _, component in config]
    checker.rule("south edge", all(0 <= gap < pitch for gap in bottoms),
                 "gaps to the core bottom " + " ".join(f"{gap / dbu:.3f}" for gap in bottoms))
    gap = (box_of(config[1][1], lef, dbu)[0] - box_of(config[0][1], lef, dbu)[2]) / dbu
    centre = (box_of(config[1][1], lef, dbu)[0] + box_of(config[0][1], lef, dbu)[2]) / 2
    die_centre = (design["die"][0] + design["die"][2]) / 2
    checker.rule("south channel", abs(gap - channel) <= 0.01 and abs(centre - die_centre) <= dbu,
                 f"{gap:.3f} um wide, centred {(centre - die_centre) / dbu:+.3f} um from the die centre")
    east = (core[2] - box_of(config[2][1], lef, dbu)[2]) / dbu
    checker.rule("south corner", abs(east) <= 0.01, f"STE cache {east:.3f} um from the east core edge")


def check_keepouts(checker, design, lef, settings):
    dbu = design["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    macros = [box_of(component, lef, dbu) for component in design["components"].values()
              if lef.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    tlb = sorted(box_of(component, lef, dbu) for component in design["components"].values()
                 if component["master"] == settings["tlb_macro"])
    soft = [blockage["rect"] for blockage in design["blockages"] if blockage["layer"] is None]
    slots = [(tlb[i][2], tlb[i + 1][0]) for i in (1, 3)] if len(tlb) == 6 else []
    covered = [any(rect[0] <= slot[0] and rect[2] >= slot[1] for rect in soft) for slot in slots]
    checker.rule("slot blockages", len(slots) == 2 and all(covered),
                 f"{sum(covered)} of 2 slots between north pairs covered by {len(soft)} placement blockages")

    intruders = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in lef or lef[master]["class"].startswith("BLOCK") or master.startswith(PHYSICAL):
            continue
        if component["origin"] is None:
            intruders.append(name)
            continue
        cell = box_of(component, lef, dbu)
        for macro in macros:
            if overlaps(cell, (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)):
                intruders.append(name)
                break
    checker.rule("macro halos", not intruders,
                 f"{len(intruders)} cells unplaced or inside a halo" + (f", first {intruders[0]}" if intruders else ""))


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(checker, design):
    die = design["die"]
    dbu = design["dbu"]
    expected = [("s_axi_", "west"), ("m_axi_", "east"), ("tcu_", "north"), ("ahb_", "south"),
                ("scan_", "south"), ("rst_", "south"), ("clk_", "south")]
    wrong = []
    unplaced = []
    by_edge = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["net"] in SUPPLIES:
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        side = pin_side(pin["location"], die)
        want = next((edge for prefix, edge in expected if name.startswith(prefix)), None)
        if want is not None and side != want:
            wrong.append(f"{name} on {side}")
        by_edge[side].append((name, pin["location"]))
    signals = sum(1 for pin in design["pins"].values() if pin["net"] not in SUPPLIES)
    checker.rule("pin sides", not wrong and not unplaced,
                 f"{signals} signal pins, {len(wrong)} on a wrong side, {len(unplaced)} unplaced"
                 + (f", first {(wrong + unplaced)[0]}" if wrong or unplaced else ""))

    clock = design["pins"].get("clk_core", {}).get("location")
    offset = abs(clock[0] - (die[0] + die[2]) / 2) / dbu if clock else math.inf
    checker.rule("core clock pin", offset <= 1.0, f"{offset:.2f} um from the die centre line")

    broken = []
    for edge, pins in by_edge.items():
        along = 1 if edge in ("west", "east") else 0
        ordered = sorted(pins, key=lambda item: item[1][along])
        channels = [channel_of(name) for name, _ in ordered]
        runs = [channel for i, channel in enumerate(channels) if i == 0 or channels[i - 1] != channel]
        for channel in set(runs):
            if runs.count(channel) > 1 and channel is not None:
                broken.append(f"{channel} split on the {edge} edge")
        buses = defaultdict(list)
        for name, location in ordered:
            found = re.match(r"(.+)\[(\d+)\]$", name)
            if found:
                buses[found.group(1)].append(int(found.group(2)))
        for bus, bits in buses.items():
            if bits != sorted(bits) and bits != sorted(bits, reverse=True):
                broken.append(f"{bus} out of bit order")
    checker.rule("pin groups", not broken, ", ".join(broken[:4]) or "every channel in one run, buses in bit order")


def channel_of(name):
    for prefix in ("s_axi_ar", "s_axi_aw", "m_axi_ar", "m_axi_aw", "tcu_req_", "tcu_rsp_", "ahb_"):
        if name.startswith(prefix):
            return prefix
    return None


def check_chains(checker, design, lef, settings):
    core_chains = int(settings["core_chain_count"])
    fabric_chain = int(settings["fabric_chain"])
    components = design["components"]
    pin_net = {}
    net_members = design["nets"]
    for net, members in net_members.items():
        for owner, pin in members:
            pin_net[(owner, pin)] = net

    def driver(net):
        for owner, pin in net_members.get(net, []):
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif lef.get(components[owner]["master"], {}).get("pins", {}).get(pin) == "OUTPUT":
                return (owner, pin)
        return None

    def source_port(owner, pin):
        for _ in range(64):
            net = pin_net.get((owner, pin))
            if net is None:
                return None
            found = driver(net)
            if found is None:
                return None
            if found[0] == "PIN":
                return found[1]
            owner = found[0]
            pins = lef[components[owner]["master"]]["pins"]
            pin = "CLK" if "CLK" in pins else "A"
            if pin not in pins:
                return None
        return None

    def through_buffers(net):
        # Repair may put buffer trees between a port and a flop, or between
        # two flops of a chain, so the trace takes every net behind buffers
        # and inverters.
        nets = [net]
        for each in nets:
            for owner, pin in net_members.get(each, []):
                if owner == "PIN" or pin != "A":
                    continue
                if not components[owner]["master"].startswith(("BUF", "HB", "INV")):
                    continue
                output = pin_net.get((owner, "Y"))
                if output is not None and output not in nets and len(nets) < 4096:
                    nets.append(output)
        return nets

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    visited = {}
    lengths = {}
    faults = []
    for chain in range(core_chains + 1):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ends = False
        while net is not None:
            nets = through_buffers(net)
            members = [member for each in nets for member in net_members.get(each, [])]
            if ("PIN", f"scan_out[{chain}]") in members:
                ends = True
                break
            following = [owner for owner, pin in members if pin == "SI" and owner in flops]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in visited:
                faults.append(f"{flop} in chains {visited[flop]} and {chain}")
                break
            visited[flop] = chain
            order.append(flop)
            net = pin_net.get((flop, "QN"))
        if not order or not ends:
            faults.append(f"chain {chain} does not run from scan_in to scan_out")
        if order and "stage1_q" in order[-1]:
            faults.append(f"chain {chain} ends on a synchronizer first stage")
        for position, flop in enumerate(order):
            if "stage1_q" in flop:
                second = flop.replace("stage1_q", "stage2_q")
                if position + 1 >= len(order) or order[position + 1] != second:
                    faults.append(f"{flop} is not followed by {second}")
        want = "clk_fabric" if chain == fabric_chain else "clk_core"
        clocks = {source_port(flop, "CLK") for flop in order}
        if clocks - {want}:
            faults.append(f"chain {chain} holds flops of {sorted(str(clock) for clock in clocks - {want})}")
        lengths[chain] = len(order)
    missing = len(flops) - len(visited)
    if missing:
        faults.append(f"{missing} scan flops are in no chain")

    enables = [flop for flop in flops if source_port(flop, "SE") != "scan_en"]
    if enables:
        faults.append(f"{len(enables)} scan enables not driven from scan_en, first {sorted(enables)[0]}")

    core_lengths = [lengths.get(chain, 0) for chain in range(core_chains)]
    balanced = min(core_lengths) > 0 and max(core_lengths) <= 1.1 * min(core_lengths)
    checker.rule("chain balance", balanced,
                 f"chains 0 to {core_chains - 1} hold {min(core_lengths)} to {max(core_lengths)} flops, "
                 f"chain {fabric_chain} holds {lengths.get(fabric_chain, 0)}")
    checker.rule("chain structure", not faults,
                 ", ".join(faults[:4]) or f"{len(flops)} scan flops in {core_chains + 1} chains")


def check_layers(checker, design, settings):
    dbu = design["dbu"]
    width = design["die"][2] - design["die"][0]
    bands = sorted(blockage["rect"] for blockage in design["blockages"] if blockage["layer"] == "M7")
    share = sum(rect[2] - rect[0] for rect in bands) / width if width else 0
    target = float(settings["m7_band_share"])
    pitches = {bands[i + 1][0] - bands[i][0] for i in range(len(bands) - 1)}
    full_height = all(rect[1] <= design["die"][1] and rect[3] >= design["die"][3] for rect in bands)
    checker.rule("M7 reservation", bands and abs(share - target) <= 0.03 and len(pitches) <= 1 and full_height,
                 f"{len(bands)} bands over {100 * share:.1f}% of the width, pitches "
                 + " ".join(f"{pitch / dbu:.3f}" for pitch in sorted(pitches)) + " um")

    top = settings.get("signal_layers", "").split("-")[-1]
    checker.rule("signal layers", top == "M7", f"signal routing up to {top or 'nothing set'}")
    foreign = sorted(net for layer in ("M8", "M9") for net in design["special_layers"].get(layer, ()) if net not in ("VDD", "VSS"))
    mesh = all(design["special_layers"].get(layer) for layer in ("M8", "M9"))
    checker.rule("power layers", mesh and not foreign,
                 "M8 and M9 carry " + (", ".join(sorted(design["special_layers"].get("M8", set()) | set(foreign))) or "nothing"))
    pins_up = sorted(name for name, pin in design["pins"].items()
                     if pin["layer"] in ("M8", "M9") and pin["net"] not in SUPPLIES)
    checker.rule("pin layers", not pins_up, f"{len(pins_up)} signal pins on M8 or M9")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lef = read_lef(args.lef)
        design = read_def(args.def_path)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL input: {error}")
        sys.exit(1)

    checker = Checker()
    check_outline(checker, design, lef, settings)
    check_macros(checker, design, lef, settings)
    check_keepouts(checker, design, lef, settings)
    check_pins(checker, design)
    check_chains(checker, design, lef, settings)
    check_layers(checker, design, settings)
    print(f"{checker.count - checker.failed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
