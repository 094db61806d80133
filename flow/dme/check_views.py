#!/usr/bin/env python3
"""Order of the hand-off Liberty views: every clock-to-output arc faster at each faster corner."""

import argparse
import re
import sys


def read_view(path):
    text = open(path).read()
    library = re.search(r'^library\s*\((\w+)\)', text, re.M)
    if not library:
        sys.exit(f'check_views: {path} has no library line')
    arcs = {}
    pin = related = kind = pending = None
    for line in text.splitlines():
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            related = None
            continue
        found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if found:
            related = found.group(1)
            continue
        found = re.match(r'\s*timing_type\s*:\s*(\w+)', line)
        if found:
            kind = found.group(1)
            continue
        found = re.match(r'\s*cell_(rise|fall)\(\w+\)', line)
        if found and pin and related:
            edge = found.group(1)
            arcs.setdefault((pin, related, kind, edge), None)
            pending = (pin, related, kind, edge)
            continue
        found = re.match(r'\s*values\("([-0-9.e,]+)', line)
        if found and pending:
            first = float(found.group(1).split(',')[0])
            # Arcs that repeat for one pin (one per driving register class) keep their worst
            if arcs[pending] is None or first > arcs[pending]:
                arcs[pending] = first
            pending = None
    if not arcs:
        sys.exit(f'check_views: no delay arcs in {path}')
    return library.group(1), arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)
    parser.add_argument('views', nargs='+', help='CORNER=FILE, fastest corner first')
    args = parser.parse_args()

    corners = []
    for item in args.views:
        corner, _, path = item.partition('=')
        if not path:
            sys.exit(f'check_views: expected CORNER=FILE, got {item}')
        corners.append((corner, path) + read_view(path))
    if len(corners) < 2:
        sys.exit('check_views: give at least two corners')

    faults = []
    lines = []
    for corner, path, library, arcs in corners:
        lines.append(f'{corner}: {path}, library {library}, {len(arcs)} delay arcs')
        if library != f'dme_{corner}':
            faults.append(f'{path}: library {library}, expected dme_{corner}')
    names = set(corners[0][3])
    for corner, path, library, arcs in corners[1:]:
        if set(arcs) != names:
            faults.append(f'{path}: {len(set(arcs) ^ names)} arcs differ from {corners[0][1]}')
    closest = None
    for faster, slower in zip(corners, corners[1:]):
        for arc in sorted(names & set(faster[3]) & set(slower[3])):
            fast_delay = faster[3][arc]
            slow_delay = slower[3][arc]
            if fast_delay is None or slow_delay is None:
                faults.append(f'{arc}: no delay table')
                continue
            margin = slow_delay - fast_delay
            if closest is None or margin < closest[0]:
                closest = (margin, arc, faster[0], slower[0], fast_delay, slow_delay)
            if margin <= 0:
                pin, related, kind, edge = arc
                faults.append(f'{pin} from {related} ({kind}, {edge}): {fast_delay:.2f} ps at '
                              f'{faster[0]}, not below {slow_delay:.2f} ps at {slower[0]}')
    if closest:
        margin, arc, fast_name, slow_name, fast_delay, slow_delay = closest
        lines.append(f'closest arc: {arc[0]} from {arc[1]} ({arc[2]}, {arc[3]}), {fast_delay:.2f} ps at '
                     f'{fast_name} against {slow_delay:.2f} ps at {slow_name}')
    lines += [f'FAULT {fault}' for fault in faults]
    lines.append('views in order' if not faults else f'{len(faults)} faults')
    with open(args.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    print('\n'.join(lines if len(lines) < 12 else lines[:len(corners) + 1] + ['...'] + lines[-5:]))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
