#!/usr/bin/env python3
"""usage: def_net_diff.py BASE.def VARIANT.def TOUCHED_NETS.txt"""
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r'\( (\S+) (\S+)(?: (\S+))? \)')


def read_def(path):
    """The DEF's units and its signal nets: name, sorted pins and routing statements."""
    units = None
    nets = {}
    section = False
    name = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith('UNITS DISTANCE MICRONS'):
                units = int(stripped.split()[3])
            if re.match(r'^NETS \d+ ;', stripped):
                section = True
                continue
            if not section:
                continue
            if stripped == 'END NETS':
                if name is not None:
                    sys.exit(f'{path}: net {name} does not end')
                return units or 1000, nets
            if name is None:
                if not stripped.startswith('- '):
                    continue
                name = stripped.split()[1]
                text = []
            text.append(stripped)
            if stripped.endswith(';'):
                nets[name.replace('\\', '')] = split(' '.join(text))
                name = None
    sys.exit(f'{path}: no NETS section')


def split(text):
    head, _, route = text.rstrip(' ;').partition('+ ROUTED')
    pins = tuple(sorted(re.findall(r'\( \S+ \S+ \)', head)))
    statements = tuple(s.strip() for s in re.split(r'\bNEW\b', route) if s.strip())
    return pins, statements


def shapes(statements):
    """Wires as maximal runs per layer and track, vias and patches, independent of the order
    and the cut of the statements that draw them."""
    runs = defaultdict(list)
    found = Counter()
    for statement in statements:
        head, _, rest = statement.partition('(')
        fields = head.split()
        layer, style = fields[0], ' '.join(fields[1:])
        rest = '(' + rest
        points = []
        last = None
        for x, y, extension in POINT.findall(rest.split('RECT')[0]):
            x = last[0] if x == '*' else int(x)
            y = last[1] if y == '*' else int(y)
            last = (x, y)
            points.append((x, y, extension))
        tail = POINT.sub('', rest.split('RECT')[0]).split()
        if 'RECT' in rest:
            box = tuple(int(value) for value in re.findall(r'-?\d+', rest.split('RECT')[1]))
            found[('patch', layer, style, points[0][:2], box)] += 1
            continue
        for (x1, y1, end1), (x2, y2, end2) in zip(points, points[1:]):
            if end1 or end2 or (x1 != x2 and y1 != y2):
                found[('wire', layer, style, tuple(sorted([(x1, y1, end1), (x2, y2, end2)])))] += 1
            elif x1 == x2 and y1 == y2:
                found[('wire', layer, style, ((x1, y1, ''), (x2, y2, '')))] += 1
            elif y1 == y2:
                runs[(layer, style, 'x', y1)].append(tuple(sorted((x1, x2))))
            else:
                runs[(layer, style, 'y', x1)].append(tuple(sorted((y1, y2))))
        if tail:
            found[('via', tail[0], style, points[-1][:2], ' '.join(tail[1:]))] += 1
    for (layer, style, axis, level), spans in runs.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            ends = ((low, level, ''), (high, level, '')) if axis == 'x' else ((level, low, ''), (level, high, ''))
            found[('wire', layer, style, ends)] += 1
    return found


def measure(found):
    length = Counter()
    vias = Counter()
    for shape, count in found.items():
        if shape[0] == 'wire':
            (x1, y1, _), (x2, y2, _) = shape[3]
            length[shape[1]] += count * (abs(x2 - x1) + abs(y2 - y1))
        elif shape[0] == 'via':
            vias[shape[1]] += count
    return length, vias


def describe(shape, units):
    def at(x, y):
        return f'({x / units:.3f}, {y / units:.3f})'
    kind, layer, style = shape[:3]
    style = f' {style}' if style else ''
    if kind == 'wire':
        (x1, y1, end1), (x2, y2, end2) = shape[3]
        ends = f' ends {end1 or 0} {end2 or 0}' if end1 or end2 else ''
        return f'{layer}{style} wire {at(x1, y1)} to {at(x2, y2)}{ends}'
    if kind == 'via':
        return f'{layer}{style} at {at(*shape[3])}{" " + shape[4] if shape[4] else ""}'
    return f'{layer}{style} patch at {at(*shape[3])} box {" ".join(str(value) for value in shape[4])}'


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    _, base = read_def(sys.argv[1])
    units, variant = read_def(sys.argv[2])
    touched = set(open(sys.argv[3]).read().split())
    empty = ((), ())

    rerouted = []
    unchanged = []
    moved = []
    other = []
    for name in sorted(set(base) | set(variant)):
        before = base.get(name, empty)
        after = variant.get(name, empty)
        if name not in touched:
            if name not in base or name not in variant or before[0] != after[0]:
                other.append(name)
                continue
            if before[1] == after[1]:
                continue
        old, new = shapes(before[1]), shapes(after[1])
        if name in touched:
            (rerouted if old != new else unchanged).append((name, old, new))
        elif old != new:
            moved.append((name, old, new))

    def um(value):
        return f'{value / units:.3f}'

    print(f'shapes against the base: {len(base)} nets in the base, {len(variant)} in the variant, '
          f'{len(touched)} touched')
    print(f'touched nets rerouted: {len(rerouted)}')
    for name, old, new in rerouted:
        (old_length, old_vias), (length, vias) = measure(old), measure(new)
        state = 'new' if name not in base else 'removed' if name not in variant else ''
        print(f'  {name:<32} {state:<7} length {um(sum(old_length.values()))} -> '
              f'{um(sum(length.values()))} um, vias {sum(old_vias.values())} -> {sum(vias.values())}')
    print(f'touched nets with unchanged shapes: {len(unchanged)}')
    for name, _, _ in unchanged:
        print(f'  {name}')
    print(f'untouched nets whose shapes changed: {len(moved)}')
    for name, old, new in moved:
        (old_length, old_vias), (length, vias) = measure(old), measure(new)
        print(f'untouched net {name}: length {um(sum(old_length.values()))} -> '
              f'{um(sum(length.values()))} um')
        for layer in sorted(set(old_length) | set(length)):
            print(f'  {layer} length {um(old_length[layer])} -> {um(length[layer])} um')
        for via in sorted(set(old_vias) | set(vias)):
            print(f'  {via} {old_vias[via]} -> {vias[via]}')
        for sign, differ in ('-', old - new), ('+', new - old):
            for shape in sorted(differ.elements(), key=lambda shape: (shape[0] != 'wire', shape)):
                print(f'  {sign} {describe(shape, units)}')
    if other:
        print(f'untouched nets added, removed or connected otherwise: {len(other)}')
        for name in other:
            print(f'  {name}')
    print(f'nets whose shapes changed: {len(rerouted) + len(moved) + len(other)}, '
          f'{len(rerouted)} touched and {len(moved) + len(other)} untouched')


if __name__ == '__main__':
    main()
