#!/usr/bin/env python3
"""Compare the signal nets of two DEFs of one block, such as a base layout and its
metal-only variant: nets only in one, nets whose connections changed, and nets
whose routing changed. Nets whose routing changed but that are not in the given
list (the ECO stage's touched nets) are printed with their wire length and via
count per layer in both DEFs, and with the lines of routing that differ.

Usage: def_net_diff.py BASE.def VARIANT.def TOUCHED_NETS.txt

Exits 1 when a DEF has no NETS section or a net statement does not end."""
import re
import sys
from collections import Counter


def read_nets(path):
    nets = {}
    section = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r'^NETS \d+ ;', stripped):
                section = True
                continue
            if stripped == 'END NETS':
                if name is not None:
                    sys.exit(f'{path}: net {name} does not end')
                return nets
            if not section:
                continue
            if name is None:
                if not stripped.startswith('- '):
                    continue
                name = stripped.split()[1]
                text = []
            text.append(stripped)
            if stripped.endswith(';'):
                nets[name] = text
                name = None
    sys.exit(f'{path}: no NETS section')


def split(lines):
    whole = ' '.join(lines)
    head, _, route = whole.partition('+ ROUTED')
    pins = sorted(re.findall(r'\( \S+ \S+ \)', head))
    segments = [s.strip() for s in re.split(r'\bNEW\b', route) if s.strip()]
    return pins, segments


def measure(segments):
    length = Counter()
    vias = Counter()
    for segment in segments:
        fields = segment.rstrip(' ;').split()
        layer = fields[0]
        points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', segment)
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == '*' else x
                y = last[1] if y == '*' else y
                length[layer] += abs(int(x) - int(last[0])) + abs(int(y) - int(last[1]))
            last = (x, y)
        if 'RECT' not in fields and re.search(r'\)\s+[A-Za-z]\w*\s*;?$', segment):
            vias[fields[-1].rstrip(';') if fields[-1] != ';' else fields[-2]] += 1
    return length, vias


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base = read_nets(sys.argv[1])
    variant = read_nets(sys.argv[2])
    touched = set(open(sys.argv[3]).read().split())
    added = sorted(set(variant) - set(base))
    removed = sorted(set(base) - set(variant))
    connected = []
    routed = []
    for name in sorted(set(base) & set(variant)):
        base_pins, base_route = split(base[name])
        pins, route = split(variant[name])
        if base_pins != pins:
            connected.append(name)
        if base_route != route:
            routed.append(name)
    print(f'nets: base {len(base)}, variant {len(variant)}, added {len(added)}, '
          f'removed {len(removed)}, connections changed {len(connected)}, '
          f'routing changed {len(routed)}')
    changed = set(added) | set(connected) | set(routed)
    print(f'nets added or changed: {len(changed)}; in the list {len(changed & touched)}, '
          f'not in it {len(changed - touched)}; listed but unchanged '
          f'{len(touched - changed)}')
    for name in sorted(changed - touched):
        if name not in base:
            print(f'{name}: added, not in the list')
            continue
        base_segments = split(base[name])[1]
        segments = split(variant[name])[1]
        base_length, base_vias = measure(base_segments)
        length, vias = measure(segments)
        print(f'{name}: routing changed, not in the list')
        for layer in sorted(set(base_length) | set(length)):
            print(f'  {layer} length {base_length[layer]} -> {length[layer]} DEF units')
        for via in sorted(set(base_vias) | set(vias)):
            if base_vias[via] != vias[via]:
                print(f'  via {via} {base_vias[via]} -> {vias[via]}')
        print(f'  total length {sum(base_length.values())} -> {sum(length.values())} DEF units')
        before = Counter(base_segments)
        after = Counter(segments)
        for segment in sorted((before - after).elements()):
            print(f'  - {segment}')
        for segment in sorted((after - before).elements()):
            print(f'  + {segment}')
    for name in sorted(touched - changed):
        print(f'{name}: in the list, unchanged')


if __name__ == '__main__':
    main()
