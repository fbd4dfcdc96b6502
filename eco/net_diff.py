#!/usr/bin/env python3
"""Diagnostic count of the nets whose routing differs between two DEF files: the frozen
block's final DEF and the ECO database's final DEF (both written by the flow). It is no
check and passes or fails nothing: it gives the ECO record its own count beside the
sign-off figure nets_rerouted, whose method this project does not reproduce.

  python3 eco/net_diff.py START.def FINAL.def LIST... [--unlisted OUT]

LIST files name the nets that the ECO scripts themselves destroyed or changed (one name
a line). For each net present in both files, the routing statements (ROUTED and NEW
lines) are compared as text; connections are compared as sets of (instance, pin).
Unlisted nets with changed routing are then placed against the listed ones: for each,
the smallest distance between its wire bounding box and a listed net's, in DEF units."""
import collections
import re
import sys

PAIR = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)')


def read_nets(path):
    """net -> (connections, routing lines, wire bbox)"""
    nets = {}
    with open(path) as f:
        for line in f:
            if line.startswith('NETS '):
                break
        else:
            sys.exit(f'{path}: no NETS section')
        cur = None
        for line in f:
            if line.startswith('END NETS'):
                break
            s = line.strip()
            if s.startswith('- '):
                parts = s.split(None, 2)
                cur = parts[1]
                nets[cur] = [set(PAIR.findall(parts[2] if len(parts) > 2 else '')), [], [None] * 4]
                continue
            if cur is None:
                continue
            entry = nets[cur]
            routed = 'ROUTED' in s or s.startswith('NEW')
            if not routed and not entry[1] and s.startswith('('):
                entry[0] |= set(PAIR.findall(s))
                continue
            if not routed:
                continue
            entry[1].append(s.rstrip(';').strip())
            lx = ly = None
            for xs, ys in POINT.findall(s):
                x = lx if xs == '*' else int(xs)
                y = ly if ys == '*' else int(ys)
                lx, ly = x, y
                b = entry[2]
                if b[0] is None:
                    b[:] = [x, y, x, y]
                else:
                    b[0], b[1], b[2], b[3] = min(b[0], x), min(b[1], y), max(b[2], x), max(b[3], y)
        else:
            sys.exit(f'{path}: NETS section has no end')
    return {k: (v[0], tuple(sorted(v[1])), v[2]) for k, v in nets.items()}


def gap(b, c):
    return max(0, c[0] - b[2], b[0] - c[2], c[1] - b[3], b[1] - c[3])


def main(argv):
    unlisted_out = None
    if '--unlisted' in argv:
        i = argv.index('--unlisted')
        unlisted_out = argv[i + 1]
        del argv[i:i + 2]
    if len(argv) < 2:
        sys.exit(__doc__)
    start, final = read_nets(argv[0]), read_nets(argv[1])
    listed = set()
    for p in argv[2:]:
        with open(p) as f:
            listed |= {l.strip() for l in f if l.strip()}
    common = start.keys() & final.keys()
    differ = sorted(n for n in common if start[n][1] != final[n][1])
    new = final.keys() - start.keys()
    removed = start.keys() - final.keys()
    unlisted = [n for n in differ if n not in listed and start[n][0] == final[n][0]]
    print(f'nets: start {len(start)}, final {len(final)}, in both {len(common)}')
    print(f'in both, routing differs: {len(differ)}')
    print(f'  connections differ too: {sum(1 for n in differ if start[n][0] != final[n][0])}')
    print(f'  in the ECO lists: {sum(1 for n in differ if n in listed)}')
    print(f'  same connections, in no list: {len(unlisted)}')
    print(f'new nets: {len(new)} ({len(new & listed)} in the lists); removed nets: {len(removed)}')
    print(f'differing plus new: {len(differ) + len(new)}; plus removed: {len(differ) + len(new) + len(removed)}')
    size = 5000
    grid = collections.defaultdict(list)
    for n in listed:
        b = final.get(n, (None, None, [None]))[2]
        if b[0] is None:
            continue
        for i in range(b[0] // size, b[2] // size + 1):
            for j in range(b[1] // size, b[3] // size + 1):
                grid[(i, j)].append(b)
    hist = collections.Counter()
    for n in unlisted:
        b = final[n][2]
        if b[0] is None:
            hist['no wires'] += 1
            continue
        best = None
        for i in range(b[0] // size - 1, b[2] // size + 2):
            for j in range(b[1] // size - 1, b[3] // size + 2):
                for c in grid.get((i, j), ()):
                    d = gap(b, c)
                    best = d if best is None else min(best, d)
        hist['overlapping a listed net' if best == 0 else
             'within 5 um' if best is not None and best <= size else 'farther'] += 1
    print('unlisted nets by their wire box against the listed nets\':', dict(sorted(hist.items())))
    if unlisted_out:
        with open(unlisted_out, 'w') as f:
            f.write(''.join(n + '\n' for n in unlisted))


if __name__ == '__main__':
    main(sys.argv[1:])
