#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Pin and supply tables of the integration notes
# ============================================================================
"""Write the pin table by interface and side, the supply strap table and the
M7 reservation bands, from the PINS and BLOCKAGES sections of a routed DEF,
into the generated block of an RST document."""

import argparse
import re
import sys

BEGIN = ".. begin generated pin tables"
END = ".. end generated pin tables"

GROUPS = [
    ("Upstream AXI, AR", r"s_axi_ar"),
    ("Upstream AXI, AW", r"s_axi_aw"),
    ("Downstream AXI, AR", r"m_axi_ar"),
    ("Downstream AXI, AW", r"m_axi_aw"),
    ("TCU link, requests", r"tcu_req_"),
    ("TCU link, responses", r"tcu_rsp_"),
    ("TCU link, levels", r"tcu_(link|peer)_up$"),
    ("AHB-Lite and interrupt", r"ahb_"),
    ("Scan data", r"scan_(in|out)\["),
    ("Scan controls", r"scan_(mode|en)$"),
    ("Fabric clock and resets", r"(clk_fabric|rst_core_n|rst_fabric_n)$"),
    ("Core clock", r"clk_core$"),
]


def read_pins(path):
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"{path}: no units, die area or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    bands = [(int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale) for x1, y1, x2, y2 in
             re.findall(r"- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and shapes and placed):
            sys.exit(f"{path}: unparsed pin {name}")
        x = int(placed.group(1)) / scale
        y = int(placed.group(2)) / scale
        boxes = [(layer, x + int(x1) / scale, y + int(y1) / scale, x + int(x2) / scale, y + int(y2) / scale)
                 for layer, x1, y1, x2, y2 in shapes]
        pins.append({"name": name, "direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                     "x": x, "y": y, "boxes": boxes})
    return die, pins, bands


def side_of(pin, die):
    x1, y1, x2, y2 = die
    edges = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
    return min(edges, key=edges.get)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def signal_rows(die, pins):
    found = {label: [] for label, _ in GROUPS}
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        for label, pattern in GROUPS:
            if re.match(pattern, pin["name"]):
                found[label].append(pin)
                break
        else:
            sys.exit(f"pin {pin['name']} belongs to no interface group")
    rows = []
    for label, pattern in GROUPS:
        members = found[label]
        if not members:
            sys.exit(f"no pin of the group {label}")
        sides = sorted({side_of(pin, die) for pin in members})
        if len(sides) != 1:
            sys.exit(f"{label} lies on {', '.join(sides)}")
        side = sides[0]
        along = sorted(pin["y"] if side in ("west", "east") else pin["x"] for pin in members)
        layers = sorted({box[0] for pin in members for box in pin["boxes"]})
        inputs = sum(pin["direction"] == "INPUT" for pin in members)
        outputs = sum(pin["direction"] == "OUTPUT" for pin in members)
        pitch = min((b - a for a, b in zip(along, along[1:])), default=None)
        axis = "y" if side in ("west", "east") else "x"
        rows.append([label, side, "/".join(layers), inputs, outputs,
                     f"{axis} {along[0]:.3f} to {along[-1]:.3f}", "-" if pitch is None else f"{pitch:.3f}"])
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({box[0] for box in pin["boxes"]})
        for layer in layers:
            boxes = [box for box in pin["boxes"] if box[0] == layer]
            vertical = all(box[4] - box[2] > box[3] - box[1] for box in boxes)
            centres = sorted((box[1] + box[3]) / 2 if vertical else (box[2] + box[4]) / 2 for box in boxes)
            width = boxes[0][3] - boxes[0][1] if vertical else boxes[0][4] - boxes[0][2]
            pitch = min((b - a for a, b in zip(centres, centres[1:])), default=0.0)
            rows.append([pin["name"], layer, len(boxes), "north-south" if vertical else "east-west",
                         f"{width:.3f}", f"{pitch:.3f}", f"{centres[0]:.3f} to {centres[-1]:.3f}"])
    if not rows:
        sys.exit("no supply pin")
    return rows


def band_rows(die, bands):
    if not bands:
        sys.exit("no M7 blockage")
    bands = sorted(bands)
    widths = {round(x2 - x1, 3) for x1, _, x2, _ in bands}
    full = all(y1 <= die[1] and y2 >= die[3] for _, y1, _, y2 in bands)
    centres = [(x1 + x2) / 2 for x1, _, x2, _ in bands]
    pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    return [[len(bands), "/".join(f"{w:.3f}" for w in sorted(widths)), "/".join(f"{p:.3f}" for p in sorted(pitches)),
             f"{centres[0]:.3f} to {centres[-1]:.3f}", "yes" if full else "no"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--run", required=True, help="the run that made the layout, as the document names it")
    parser.add_argument("--doc", required=True, help="RST document with the generated block")
    args = parser.parse_args()

    die, pins, bands = read_pins(args.def_path)
    block = [
        BEGIN,
        f".. Generated by scripts/pin_table.py from {args.run}; rewrite with make doc-pins, do not edit.",
        "",
        f"The signal pins of the layout of run {args.run} are listed below by interface. Span is the range of pin",
        "centres along the edge, in um from the die origin, and pitch the least distance between",
        "neighbouring pins of the group. The table is generated from the layout's DEF by",
        "``scripts/pin_table.py``.",
        "",
        *table(["Interface", "Side", "Layer", "In", "Out", "Span (um)", "Pitch (um)"], signal_rows(die, pins)),
        "",
        "The supply pins are the M9 straps listed below, generated from the same DEF. Each runs the full",
        "height of the core, and the centres are x positions in um.",
        "",
        *table(["Net", "Layer", "Straps", "Direction", "Width (um)", "Pitch (um)", "Centres (um)"],
               supply_rows(pins)),
        "",
        "The M7 routing blockages that reserve tracks for the top are listed below, from the same DEF. The",
        "centres are x positions in um, and each band runs north to south.",
        "",
        *table(["Bands", "Width (um)", "Pitch (um)", "Centres (um)", "Full height"], band_rows(die, bands)),
        "",
        END,
    ]

    with open(args.doc) as file:
        text = file.read()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        sys.exit(f"{args.doc} has no generated block between '{BEGIN}' and '{END}'")
    text = text[:start] + "\n".join(block) + text[stop + len(END):]
    with open(args.doc, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
