#!/usr/bin/env python3
"""Setup endpoints of one sign-off timing run (MODE/CORNER/sta.tsv), by class.

Reads the endpoint rows of sign-off's timing table and counts those whose
setup slack lies under a threshold, by class of the endpoint's worst path,
as scripts/classify_endpoints.tcl does on a layout database:
in:IF (from an input port of interface IF), out:IF (to an output port),
ram_stage (from a macro's read data), macro_in (into a macro pin), gate_en
(into a clock gate's enable) and reg_reg.

Usage: classify_signoff.py STA_TSV [--threshold PS] [--list N]
"""
import argparse
import re
import sys


def interface(name):
    match = re.match(r'(s_axi|m_axi|tcu|ahb|scan|rst)_', name)
    return match.group(1) if match else 'other'


def classify(kind, endpoint, startpoint):
    start_port = '/' not in startpoint
    if start_port:
        return 'in:' + interface(startpoint)
    if kind == 'output':
        return 'out:' + interface(endpoint)
    if 'u_macro/' in startpoint:
        return 'ram_stage'
    if 'u_macro/' in endpoint:
        return 'macro_in'
    if endpoint.endswith('/ENA'):
        return 'gate_en'
    return 'reg_reg'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('table')
    parser.add_argument('--threshold', type=float, default=0.0, help='slack in ps')
    parser.add_argument('--list', type=int, default=0, help='endpoints to list, worst first')
    args = parser.parse_args()

    rows = []
    seen = 0
    with open(args.table) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != 'max':
                continue
            if fields[2] == 'setup':
                kind = 'register'
            elif fields[2] == 'output setup':
                kind = 'output'
                fields = fields[:2] + ['setup'] + fields[3:]
            else:
                continue
            seen += 1
            slack_ps = float(fields[4]) * 1000.0
            if slack_ps < args.threshold:
                rows.append((slack_ps, classify(kind, fields[5], fields[6]), fields[6], fields[5]))
    if seen == 0:
        sys.exit(f'{args.table}: no setup rows read')

    classes = {}
    for slack, name, start, end in rows:
        entry = classes.setdefault(name, [0, slack, 0.0, start, end])
        entry[0] += 1
        entry[2] += slack
        if slack < entry[1]:
            entry[1:] = [slack, entry[2], start, end]
    print(f'# {args.table}: {seen} setup endpoints read, {len(rows)} under {args.threshold:.1f} ps')
    print(f'{"class":12s} {"endpoints":>9s} {"worst ps":>10s} {"total ps":>12s}  worst path')
    for name in sorted(classes):
        count, worst, total, start, end = classes[name]
        print(f'{name:12s} {count:9d} {worst:10.1f} {total:12.1f}  {start} -> {end}')
    print(f'{"all":12s} {len(rows):9d} {"":>10s} {sum(r[0] for r in rows):12.1f}')
    for slack, name, start, end in sorted(rows)[:args.list]:
        print(f'{slack:9.1f}  {name:10s} {start} -> {end}')


if __name__ == '__main__':
    main()
