#!/usr/bin/env python3
"""Power by group from a sign-off power check's table of instances (power/instances.tsv).

Groups, by cell and instance name: macros (fakeram*), clock (ICG* cells and the tree's
clkbuf_*/clkload* instances), sequential (flip-flops and latches: DFF*, SDF*, DHL*, DLL*),
combinational (every other cell). Prints one line a group in mW, internal + switching +
leakage, and the total. Fails on a missing column, an unparsed row or an empty table."""
import sys

def group(instance, cell):
    if cell.startswith('fakeram'):
        return 'macros'
    if cell.startswith('ICG') or instance.startswith(('clkbuf_', 'clkload')):
        return 'clock'
    if cell.startswith(('DFF', 'SDF', 'DHL', 'DLL', 'ASYNC')):
        return 'sequential'
    return 'combinational'

def main(path):
    totals = {name: 0.0 for name in ('clock', 'sequential', 'combinational', 'macros')}
    rows = 0
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        need = ['instance', 'cell', 'total_w']
        if any(column not in header for column in need):
            sys.exit(f'FAIL {path}: header lacks one of {need}')
        index = {column: header.index(column) for column in need}
        for number, line in enumerate(table, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                sys.exit(f'FAIL {path}:{number}: {len(fields)} fields, not {len(header)}')
            try:
                power = float(fields[index['total_w']])
            except ValueError:
                sys.exit(f'FAIL {path}:{number}: total_w {fields[index["total_w"]]!r} is not a number')
            totals[group(fields[index['instance']], fields[index['cell']])] += power
            rows += 1
    if not rows:
        sys.exit(f'FAIL {path}: no instance rows')
    for name, power in totals.items():
        print(f'{name}\t{power * 1e3:.2f} mW')
    print(f'total\t{sum(totals.values()) * 1e3:.2f} mW in {rows} instances (Liberty figures only)')

if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit('usage: power_groups.py power/instances.tsv')
    main(sys.argv[1])
