#!/usr/bin/env python3
# ============================================================================
# check_sdc_views.py  SDC views read back against their sources
# ============================================================================
"""Judge the read-back sessions of the SDC views. Every message of read_sdc
is a fault. The SDC view and the constraint sources of each mode and corner
must give the same worst setup and hold slack and the same endpoints on the
netlist and SPEF views, and the SPEF view's slack must lie within the spread
of the two extractions from the slack of a sign-off run on the same layout."""

import argparse
import hashlib
import json
import os
import re
import sys

# The view and its sources time the same netlist and wires, so only the
# rounding of the written values may part them.
AGREE_PS = 0.1

# The SPEF view is the layout tool's extraction and sign-off extracts its
# own. In run r17 the SPEF view's worst slack lay 15.0 ps below sign-off's in
# func setup at SS, where the ECO's long nets moved the worst path (7.5 ps on
# release 1.0, run r16), and the other eleven figures within 8.5 ps. The
# bound is that widest spread with a third added for the new nets of the next
# layout.
SPREAD_PS = 20.0

RESULT_NAME = re.compile(r"^(\w+)_(SS|TT|FF)_(view|sources)\.txt$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_signoff(folder, def_path):
    """Figures of the sign-off run, and faults if it was made on other inputs."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit(f"FAIL no sign-off report {path}")
    with open(path) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    inputs = report.get("inputs", {})
    if not figures or not inputs:
        sys.exit(f"FAIL {path} has no figures or no inputs")
    faults = []
    if sha256(def_path) not in inputs.values():
        faults.append(f"the sign-off run in {folder} was not made on {def_path}")
    for name, digest in inputs.items():
        if name.startswith("constraints/") and (not os.path.exists(name) or sha256(name) != digest):
            faults.append(f"the sign-off run in {folder} read another {name}")
    return report.get("verdict", "no verdict"), figures, faults


def read_result(path):
    """Files read, messages of read_sdc and figures of one session."""
    if not os.path.exists(path):
        sys.exit(f"FAIL no read-back result {path}")
    read, messages, figures = [], [], {}
    with open(path) as file:
        for line in file:
            kind, _, rest = line.rstrip("\n").partition(" ")
            if kind == "read:":
                read.append(rest)
            elif kind == "message:":
                messages.append(rest)
            elif kind == "figure" and len(rest.split()) == 2:
                name, value = rest.split()
                figures[name.split("_")[0]] = float(value)
            else:
                sys.exit(f"FAIL unparsed line in {path}: {line.rstrip()}")
    if set(figures) != {"setup", "hold", "endpoints"}:
        sys.exit(f"FAIL {path} holds {sorted(figures)}, not a setup and a hold slack and an endpoint count")
    return read, messages, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder with report.json")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the views come from")
    parser.add_argument("--run", default="", help="commit and layout that the views come from")
    parser.add_argument("--report", required=True)
    parser.add_argument("results", nargs="+", help="MODE_CORNER_view.txt and MODE_CORNER_sources.txt")
    args = parser.parse_args()

    verdict, signoff, faults = read_signoff(args.signoff, args.def_file)

    # Sessions by mode and corner
    sessions = {}
    for path in args.results:
        match = RESULT_NAME.match(os.path.basename(path))
        if not match:
            sys.exit(f"FAIL {path} is not named MODE_CORNER_view.txt or MODE_CORNER_sources.txt")
        mode, corner, source = match.groups()
        sessions.setdefault((mode, corner), {})[source] = path

    read_lines = []
    agreement = []
    spread = []
    for (mode, corner), paths in sessions.items():
        figures = {}
        for source in ("view", "sources"):
            if source not in paths:
                faults.append(f"{mode} at {corner} has no read-back of the {source}")
                continue
            read, messages, figures[source] = read_result(paths[source])
            read_lines += [line for line in read if line not in read_lines]
            for message in messages:
                faults.append(f"{os.path.basename(paths[source])}: {message}")
        if len(figures) != 2:
            continue

        # View against sources
        view, sources = figures["view"], figures["sources"]
        for name, limit in (("setup", AGREE_PS), ("hold", AGREE_PS), ("endpoints", 0)):
            difference = view[name] - sources[name]
            agrees = abs(difference) <= limit + 1e-9
            if not agrees:
                faults.append(f"{name} {mode} {corner}: view {view[name]:g}, sources {sources[name]:g}")
            agreement.append((mode, corner, name, view[name], sources[name], difference, agrees))

        # SPEF view against sign-off's extraction
        for name in ("setup", "hold"):
            key = f"{name}_slack_{mode}_{corner}_ns"
            if key not in signoff:
                faults.append(f"sign-off has no figure {key}")
                continue
            theirs = signoff[key] * 1000.0
            difference = sources[name] - theirs
            within = abs(difference) <= SPREAD_PS
            if not within:
                faults.append(f"{name} {mode} {corner}: SPEF view {sources[name]:.1f} ps, "
                              f"sign-off {theirs:.1f} ps, spread {difference:+.1f} ps")
            spread.append((mode, corner, name, sources[name], theirs, difference, within))

    with open(args.report, "w") as report:
        report.write("SDC views read back\n")
        if args.run:
            report.write(f"views of {args.run}\n")
        report.write(f"sign-off run: {args.signoff} ({verdict})\n")
        for line in read_lines:
            report.write(f"read: {line}\n")

        report.write(f"\nSDC view against its sources (ps and endpoints, agreement within {AGREE_PS} ps)\n")
        report.write(f"{'mode':<8} {'corner':<6} {'figure':<10} {'view':>9} {'sources':>9} {'diff':>6}\n")
        for mode, corner, name, view, sources, difference, agrees in agreement:
            text = f"{view:9.0f} {sources:9.0f} {difference:+6.0f}" if name == "endpoints" else \
                   f"{view:9.2f} {sources:9.2f} {difference:+6.2f}"
            report.write(f"{mode:<8} {corner:<6} {name:<10} {text}  {'agrees' if agrees else 'DIFFERS'}\n")

        report.write(f"\nSPEF view against sign-off's extraction (ps, spread within {SPREAD_PS} ps)\n")
        report.write(f"{'mode':<8} {'corner':<6} {'figure':<10} {'SPEF':>9} {'sign-off':>9} {'spread':>6}\n")
        for mode, corner, name, ours, theirs, difference, within in spread:
            report.write(f"{mode:<8} {corner:<6} {name:<10} {ours:9.1f} {theirs:9.1f} {difference:+6.1f}  "
                         f"{'within' if within else 'OUTSIDE'}\n")

        for fault in faults:
            report.write(f"FAIL {fault}\n")
        report.write(f"{len(faults)} faults\n")
    print(open(args.report).read(), end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
