#!/usr/bin/env python3
# ============================================================================
# check_sdc_views.py  SDC views read back against sign-off's slack
# ============================================================================
"""Judge the read-back sessions of the SDC views: every message of read_sdc
is a fault, and the worst setup and hold slack of each mode and corner must
agree with the figures of a sign-off run on the same layout."""

import argparse
import hashlib
import json
import os
import sys

# The SPEF view is the layout tool's extraction and sign-off extracts its
# own, which moved the worst setup slack by up to 10.8 ps on the release
# layout. A lost budget or exception moves it by far more.
TOLERANCE_PS = 15.0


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
                figures[name] = float(value)
            else:
                sys.exit(f"FAIL unparsed line in {path}: {line.rstrip()}")
    if len(figures) != 2:
        sys.exit(f"FAIL {path} holds {len(figures)} figures, not a setup and a hold slack")
    return read, messages, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder with report.json")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the views come from")
    parser.add_argument("--run", default="", help="commit and layout that the views come from")
    parser.add_argument("--report", required=True)
    parser.add_argument("results", nargs="+", help="files written by sdc_readback.tcl")
    args = parser.parse_args()

    verdict, signoff, faults = read_signoff(args.signoff, args.def_file)
    rows = []
    read_lines = []
    for path in args.results:
        read, messages, figures = read_result(path)
        for line in read:
            if line not in read_lines:
                read_lines.append(line)
        for message in messages:
            faults.append(f"{os.path.basename(path)}: {message}")
        for name, ours in sorted(figures.items()):
            key = f"{name}_ns"
            if key not in signoff:
                faults.append(f"sign-off has no figure {key}")
                continue
            theirs = signoff[key] * 1000.0
            difference = ours - theirs
            agrees = abs(difference) <= TOLERANCE_PS
            if not agrees:
                faults.append(f"{name}: read back {ours:.1f} ps, sign-off {theirs:.1f} ps")
            rows.append((name, ours, theirs, difference, "agrees" if agrees else "DIFFERS"))

    with open(args.report, "w") as report:
        report.write("SDC views read back\n")
        if args.run:
            report.write(f"views of {args.run}\n")
        report.write(f"sign-off run: {args.signoff} ({verdict})\n")
        for line in read_lines:
            report.write(f"read: {line}\n")
        report.write(f"\nWorst slack of each view against sign-off's (ps, agreement within {TOLERANCE_PS} ps)\n")
        report.write(f"{'figure':<24} {'read back':>9} {'sign-off':>9} {'diff':>6}\n")
        for name, ours, theirs, difference, verdict_text in rows:
            report.write(f"{name:<24} {ours:9.1f} {theirs:9.1f} {difference:+6.1f}  {verdict_text}\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
        report.write(f"{len(faults)} faults\n")
    print(open(args.report).read(), end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
