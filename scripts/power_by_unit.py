#!/usr/bin/env python3
"""Sum the sign-off power report's instances by unit, or by register group."""
import argparse
import csv
import re
import sys


def cell_class(cell):
    if cell.startswith('fakeram'):
        return 'macro'
    if re.match(r'(ICG|SDF|DFF|DHL|DLL|ASYNC)', cell):
        return 'sequential'
    return 'combinational'


def unit_of(instance, depth):
    parts = re.split(r'\.(?![^\[]*\])', instance)
    if len(parts) == 1:
        return '(top level)'
    return '.'.join(parts[:min(depth, len(parts) - 1)])


def register_group(instance):
    # A flop named after its RTL register, with the bit and field indices dropped.
    name = re.sub(r'\\', '', instance)
    name = re.sub(r'\[\d+\]', '[*]', name)
    name = re.sub(r'\$_\w+_$', '', name)
    name = re.sub(r'_reg(_\d+)*$', '', name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help='power/instances.tsv of a sign-off run')
    parser.add_argument('--by', choices=['unit', 'register'], default='unit')
    parser.add_argument('--depth', type=int, default=1, help='hierarchy levels that name a unit')
    parser.add_argument('--top', type=int, default=40, help='register groups listed')
    args = parser.parse_args()

    rows = 0
    totals = {}
    with open(args.report, newline='') as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        expected = {'instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w'}
        if not reader.fieldnames or not expected <= set(reader.fieldnames):
            sys.exit(f'{args.report}: columns {reader.fieldnames} lack {sorted(expected)}')
        for row in reader:
            rows += 1
            try:
                total = float(row['total_w']) * 1e3
            except ValueError:
                sys.exit(f'{args.report}: line {rows + 1}: unreadable power {row["total_w"]!r}')
            kind = cell_class(row['cell'])
            if args.by == 'unit':
                key = unit_of(row['instance'], args.depth)
            else:
                if kind != 'sequential':
                    continue
                key = register_group(row['instance'])
            entry = totals.setdefault(key, {'macro': 0.0, 'sequential': 0.0, 'combinational': 0.0, 'cells': 0})
            entry[kind] += total
            entry['cells'] += 1
    if rows == 0:
        sys.exit(f'{args.report}: no instances')

    order = sorted(totals.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != 'cells'))
    if args.by == 'register':
        order = order[:args.top]
    print(f'{args.by}\tcells\tmacro_mw\tsequential_mw\tcombinational_mw\ttotal_mw')
    grand = 0.0
    for key, entry in order:
        total = entry['macro'] + entry['sequential'] + entry['combinational']
        grand += total
        print(f'{key}\t{entry["cells"]}\t{entry["macro"]:.2f}\t{entry["sequential"]:.2f}\t{entry["combinational"]:.2f}\t{total:.2f}')
    print(f'total\t\t\t\t\t{grand:.2f}')


if __name__ == '__main__':
    main()
