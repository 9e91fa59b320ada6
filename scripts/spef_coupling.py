#!/usr/bin/env python3
# ============================================================================
# spef_coupling.py  Net capacitance of two extractions compared
# ============================================================================
#
# Usage: python3 scripts/spef_coupling.py BASE.spef ECO.spef PATTERN [NET ...]
#
# Reads the two SPEF files (for example the final parasitics of release 1.0
# and of the 1.1 ECO) and lists every net whose name matches the regular
# expression PATTERN and whose total capacitance differs, largest change
# first. For each NET named after the pattern it also lists the capacitance
# to ground and to each coupled net in both files, so that a change of a
# clock net's load can be traced to the wires beside it. A diagnostic, not
# a check: it prints figures and passes no verdict. It stops with an error
# on a file without a name map or nets, or on a NET that either file lacks.

import re
import sys
from collections import Counter


def load(path, detail):
    """Total capacitance of every net, and ground and coupling of the nets
    in detail, in pF as the files give them."""
    names = {}
    totals = {}
    parts = {net: Counter() for net in detail}
    in_map = False
    current = None
    in_caps = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if re.match(r'^\*\d+\s', line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                fields = line.split()
                current = names.get(fields[1], fields[1])
                totals[current] = float(fields[2])
                in_caps = False
                continue
            if current not in parts:
                continue
            if line.startswith('*CAP'):
                in_caps = True
                continue
            if line.startswith('*RES') or line.startswith('*END'):
                in_caps = False
                continue
            if in_caps:
                fields = line.split()
                if len(fields) == 3:
                    parts[current]['(ground)'] += float(fields[2])
                elif len(fields) == 4:
                    nodes = [names.get(f.split(':')[0], f.split(':')[0]) for f in fields[1:3]]
                    other = nodes[1] if nodes[0] == current else nodes[0]
                    parts[current][other] += float(fields[3])
                else:
                    sys.exit(f'{path}: capacitance line not understood: {line.strip()}')
    if not names or not totals:
        sys.exit(f'{path}: no name map or no nets')
    return totals, parts


def main():
    if len(sys.argv) < 4:
        sys.exit('usage: spef_coupling.py BASE.spef ECO.spef PATTERN [NET ...]')
    base_path, eco_path, pattern = sys.argv[1:4]
    detail = sys.argv[4:]
    matcher = re.compile(pattern)
    base, base_parts = load(base_path, detail)
    eco, eco_parts = load(eco_path, detail)
    for net in detail:
        if net not in base or net not in eco:
            sys.exit(f'net {net} is not in both files')

    matched = [n for n in base if matcher.search(n) and n in eco]
    changed = sorted((n for n in matched if abs(eco[n] - base[n]) > 1e-9),
                     key=lambda n: -abs(eco[n] - base[n]))
    print(f'Nets matching {pattern}: {len(matched)}, total capacitance changed: {len(changed)}')
    print(f'{"change fF":>10} {"base fF":>9} {"eco fF":>9}  net')
    for net in changed:
        print(f'{1e3 * (eco[net] - base[net]):+10.3f} {1e3 * base[net]:9.3f} {1e3 * eco[net]:9.3f}  {net}')

    for net in detail:
        print(f'\nNet {net}: {1e3 * base[net]:.3f} fF in base, {1e3 * eco[net]:.3f} fF in eco')
        others = set(base_parts[net]) | set(eco_parts[net])
        rows = sorted(others, key=lambda o: -abs(eco_parts[net][o] - base_parts[net][o]))
        for other in rows:
            before = base_parts[net][other]
            after = eco_parts[net][other]
            if abs(after - before) > 1e-9:
                print(f'{1e3 * (after - before):+10.3f} {1e3 * before:9.3f} {1e3 * after:9.3f}  {other}')


if __name__ == '__main__':
    main()
