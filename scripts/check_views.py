#!/usr/bin/env python3
# ============================================================================
# check_views.py  Hand-off views against the routed layout
# ============================================================================

import argparse
import hashlib
import re
import sys

TOLERANCE_PS = 5.0
SIDES = ("west", "east", "south", "north")


# ============================================================================
# Pins
# ============================================================================
def side_of(rect, die):
    """Edge that a pin shape touches, or 'area' for a shape inside the die."""
    x1, y1, x2, y2 = rect
    dx1, dy1, dx2, dy2 = die
    touched = [name for name, hit in zip(SIDES, (x1 <= dx1, x2 >= dx2, y1 <= dy1, y2 >= dy2)) if hit]
    return "+".join(touched) if touched else "area"


def transform(rect, origin, orient):
    """DEF pin shape placed at origin with orientation orient."""
    x1, y1, x2, y2 = rect
    ox, oy = origin
    corners = {
        "N": [(x1, y1), (x2, y2)],
        "S": [(-x1, -y1), (-x2, -y2)],
        "E": [(-y1, x1), (-y2, x2)],
        "W": [(y1, -x1), (y2, -x2)],
        "FN": [(-x1, y1), (-x2, y2)],
        "FS": [(x1, -y1), (x2, -y2)],
        "FE": [(y1, x1), (y2, x2)],
        "FW": [(-y1, -x1), (-y2, -x2)],
    }[orient]
    xs = [ox + x for x, _ in corners]
    ys = [oy + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = tuple(int(v) for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups())
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL {path} has no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        if not name:
            raise SystemExit(f"FAIL unparsed DEF pin entry: {entry[:80]}")
        shapes = set()
        # A pin holds one or more ports, each with its shapes and one placement.
        for port in re.split(r"\+ PORT", entry):
            layers = re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            if layers and not placed:
                raise SystemExit(f"FAIL DEF pin {name.group(1)} has a shape without a placement")
            for layer, *corners in layers:
                rect = transform(tuple(int(v) for v in corners), (int(placed.group(1)), int(placed.group(2))),
                                 placed.group(3))
                shapes.add((layer, side_of(rect, die), tuple(round(v / units, 3) for v in rect)))
        if not shapes:
            raise SystemExit(f"FAIL DEF pin {name.group(1)} has no shape")
        pins[name.group(1)] = shapes
    bands = sorted((int(x1), int(x2)) for x1, x2 in
                   re.findall(r"- LAYER M7 RECT \( (\S+) \S+ \) \( (\S+) \S+ \)", text))
    return pins, [(x1 / units, x2 / units) for x1, x2 in bands], tuple(v / units for v in die)


def read_lef(path, die):
    text = open(path).read()
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        shapes = set()
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                rect = tuple(float(v) for v in line.split()[1:5])
                shapes.add((layer, side_of(rect, die), tuple(round(v, 3) for v in rect)))
        pins[name] = (shapes, re.search(r"USE (\S+) ;", body).group(1))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    m7 = []
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT") and layer == "M7":
                m7.append(tuple(float(v) for v in line.split()[1:5]))
    return pins, m7


def check_pins(lef_path, def_path):
    def_pins, bands, die = read_def(def_path)
    lef_pins, m7_obstructions = read_lef(lef_path, die)
    faults = []
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            faults.append(f"pin {name} is in the DEF but not in the LEF")
            continue
        if name not in def_pins:
            faults.append(f"pin {name} is in the LEF but not in the DEF")
            continue
        lef_shapes = lef_pins[name][0]
        if lef_shapes != def_pins[name]:
            lef_text = ", ".join(f"{layer} {side}" for layer, side, _ in sorted(lef_shapes))
            def_text = ", ".join(f"{layer} {side}" for layer, side, _ in sorted(def_pins[name]))
            faults.append(f"pin {name} differs: LEF {lef_text} at {sorted(lef_shapes)[0][2]}, "
                          f"DEF {def_text} at {sorted(def_pins[name])[0][2]}")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in lef_pins or lef_pins[net][1] != use:
            faults.append(f"supply pin {net} is missing or not USE {use}")
        elif {layer for layer, _, _ in lef_pins[net][0]} != {"M9"}:
            faults.append(f"supply pin {net} is not on M9 alone")
    if not bands:
        faults.append("the DEF has no M7 reservation bands")
    for x1, x2 in bands:
        for rect in m7_obstructions:
            if rect[0] < x2 - 1e-3 and rect[2] > x1 + 1e-3:
                faults.append(f"M7 band {x1:.3f} to {x2:.3f} um is obstructed in the LEF by {rect}")
    summary = {
        "pins": len(def_pins),
        "supply": sum(len(lef_pins[net][0]) for net in ("VDD", "VSS") if net in lef_pins),
        "bands": len(bands),
    }
    return faults, summary


# ============================================================================
# Port timing
# ============================================================================
def read_timing(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"FAIL unparsed line in {path}: {line.rstrip()}")
        port, figure, value = fields
        figures[(port, figure)] = None if value == "none" else float(value)
    if not figures:
        raise SystemExit(f"FAIL {path} holds no figure")
    return figures


def check_arcs(path, prefix, corner):
    """Faults and notes of the ports whose slack moves without the arcs from output pins."""
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("timed "):
        raise SystemExit(f"FAIL {path} has no summary line")
    faults = []
    notes = [f"{prefix}{corner} arcs from output pins: {lines[0]}"]
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"FAIL unparsed line in {path}: {line}")
        port, with_arcs, without_arcs = fields[0], float(fields[1]), float(fields[2])
        moved = without_arcs - with_arcs
        text = (f"{prefix}{corner} {port}: slack {with_arcs:.2f} ps with the arcs between outputs, "
                f"{without_arcs:.2f} ps without, so a model misses {moved:+.2f} ps")
        if abs(moved) > TOLERANCE_PS:
            faults.append(text)
        else:
            notes.append(text)
    return faults, notes


def interface_of(port):
    return port.split("_")[0] if not port.startswith(("s_axi", "m_axi")) else port[:5]


def check_timing(timing_dir, corners, prefix=""):
    """Rows and faults of the models named prefix + corner."""
    faults = []
    rows = []
    timed = {}
    for corner in corners:
        netlist = read_timing(f"{timing_dir}/netlist_{prefix}{corner}.txt")
        model = read_timing(f"{timing_dir}/model_{prefix}{corner}.txt")
        if set(netlist) != set(model):
            faults.append(f"{prefix}{corner}: the netlist and model files list different figures")
        for key in sorted(netlist):
            port, figure = key
            block, view = netlist[key], model.get(key)
            if block is None and view is None:
                rows.append((corner, port, figure, "untimed", "untimed", "", "untimed in both"))
                continue
            if block is None or view is None:
                faults.append(f"{prefix}{corner} {port} {figure}: timed in only one of netlist ({block}) "
                              f"and model ({view})")
                rows.append((corner, port, figure, str(block), str(view), "", "FAIL"))
                continue
            difference = view - block
            verdict = "PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"
            if verdict == "FAIL":
                faults.append(f"{prefix}{corner} {port} {figure}: model {view:.2f} ps, netlist {block:.2f} ps")
            timed.setdefault(interface_of(port), 0)
            timed[interface_of(port)] += 1
            rows.append((corner, port, figure, f"{block:.1f}", f"{view:.1f}", f"{difference:+.1f}", verdict))
    for interface in ("s_axi", "m_axi", "tcu", "ahb", "scan"):
        if not timed.get(interface):
            faults.append(f"interface {interface} has no timed figure{' in ' + prefix[:-1] if prefix else ''}")
    return faults, rows


def same_files(pairs):
    """Lines and faults for each view that must equal a layout file."""
    lines = []
    faults = []
    for view, layout in pairs:
        digests = []
        for path in (view, layout):
            digest = hashlib.md5()
            with open(path, "rb") as file:
                for block in iter(lambda: file.read(1 << 20), b""):
                    digest.update(block)
            digests.append(digest.hexdigest()[:8])
        if digests[0] == digests[1]:
            lines.append(f"{view} equals {layout} (md5 {digests[0]})")
        else:
            faults.append(f"{view} (md5 {digests[0]}) differs from {layout} (md5 {digests[1]})")
    return lines, faults


def write_table(report, title, rows):
    report.write(f"\n{title}\n")
    report.write(f"{'corner':6}  {'port':18}  {'figure':19}  {'netlist':>8}  {'model':>8}  {'diff':>6}  verdict\n")
    for corner, port, figure, block, view, difference, verdict in rows:
        report.write(f"{corner:6}  {port:18}  {figure:19}  {block:>8}  {view:>8}  {difference:>6}  {verdict}\n")


# ============================================================================
# Wrapper
# ============================================================================
def write_wrapper(netlist_path, out_path):
    """A top that holds the model as one instance, with the netlist's ports."""
    declarations = []
    with open(netlist_path) as netlist:
        in_header = False
        for line in netlist:
            if line.startswith("module rayne_tbu"):
                in_header = True
                continue
            if not in_header:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match:
                declarations.append(match.groups())
            elif declarations:
                break
    if not declarations:
        raise SystemExit(f"FAIL no port declarations found in {netlist_path}")
    names = [name for _, _, name in declarations]
    with open(out_path, "w") as out:
        out.write(f"module rayne_tbu_wrapper ({', '.join(names)});\n")
        for direction, width, name in declarations:
            out.write(f"  {direction} {width or ''}{name};\n")
        out.write("  rayne_tbu u_block (" + ", ".join(f".{name}({name})" for name in names) + ");\n")
        out.write("endmodule\n")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    wrapper = sub.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)
    check = sub.add_parser("check")
    check.add_argument("--lef", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--timing", help="folder of netlist_CORNER.txt and model_CORNER.txt")
    check.add_argument("--corners", nargs="*", default=[], help="corners of the functional models")
    check.add_argument("--shift-corners", nargs="*", default=[], help="corners of the shift models")
    check.add_argument("--same", nargs=2, action="append", default=[], metavar=("VIEW", "LAYOUT_FILE"),
                       help="a view that must equal a file of the layout")
    check.add_argument("--report", required=True)
    check.add_argument("--run", default="", help="commit and layout that the views come from")
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.netlist, args.out)
        return 0

    faults, summary = check_pins(args.lef, args.def_file)
    same_lines, same_faults = same_files(args.same)
    faults += same_faults
    tables = []
    arc_notes = []
    if args.timing:
        for title, prefix, corners in (("Functional models", "", args.corners),
                                       ("Shift models", "shift_", args.shift_corners)):
            if corners:
                timing_faults, rows = check_timing(args.timing, corners, prefix)
                faults += timing_faults
                tables.append((f"{title} against the netlist view (ps)", rows))
            for corner in corners:
                arc_faults, notes = check_arcs(f"{args.timing}/arcs_{prefix}{corner}.txt", prefix, corner)
                faults += arc_faults
                arc_notes += notes

    with open(args.report, "w") as report:
        if args.run:
            report.write(f"views of {args.run}\n")
        report.write(f"pins {summary['pins']}, supply shapes {summary['supply']}, "
                     f"M7 bands open {summary['bands']}\n")
        for line in same_lines:
            report.write(f"{line}\n")
        for title, rows in tables:
            write_table(report, title, rows)
        for note in arc_notes:
            report.write(f"{note}\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
        report.write(f"{len(faults)} faults, tolerance {TOLERANCE_PS} ps\n")
    print(open(args.report).read(), end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
