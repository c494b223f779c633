#!/usr/bin/env python3
"""Count the cells of a flat synthesized netlist by the unit that they feed, and
compare two netlists, such as the synthesis of two releases.

Registers, clock gates and macros carry their unit in their name (u_interp....).
A logic cell belongs to the unit, or units, of the registers, macros, clock
gates and output ports that its output reaches through logic alone; a cell that
reaches two or more units is counted as shared, and one that reaches none as
unloaded. Cell kinds are also counted by Liberty cell name without the Vt
suffix.

Usage: synth_cells_by_unit.py OLD.v NEW.v

Every pin not named in OUTPUTS is taken as an input. Exits 1 when a netlist
has no cell, or a cell has no output pin."""
import re
import sys
from collections import Counter, defaultdict

OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'rd_out', 'H', 'L'}
CELL = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)')
STATEFUL = ('DFF', 'SDF', 'ICG', 'DLL', 'fakeram')


def nets_of(text):
    text = text.strip()
    if text.startswith('{'):
        text = text[1:-1]
    return [n.strip() for n in text.split(',') if n.strip()]


def unit_of(name):
    name = name.lstrip('\\')
    first = name.split('.')[0]
    return first if first.startswith('u_') else 'top'


def read(path):
    text = open(path).read()
    body = text[text.index(');', text.index('module ')) + 2:]
    cells = {}
    for match in CELL.finditer(body):
        kind, name, pins = match.groups()
        if kind in ('wire', 'input', 'output', 'assign', 'module', 'endmodule'):
            continue
        outs, ins = [], []
        for pin, nets in PIN.findall(pins):
            if pin in OUTPUTS:
                outs += nets_of(nets)
            else:
                ins += nets_of(nets)
        if not outs:
            sys.exit(f'{path}: cell {name} ({kind}) has no output pin among {sorted(OUTPUTS)}')
        cells[name] = (kind, outs, ins)
    if not cells:
        sys.exit(f'{path}: no cell')
    ports = set()
    for line in re.findall(r'^\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);', text, re.M):
        ports.update(n.strip() for n in line.split(','))
    return cells, ports


def attribute(cells, ports):
    loads = defaultdict(list)
    for name, (kind, outs, ins) in cells.items():
        for net in ins:
            loads[net].append(name)
    memo = {}

    def reach(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        kind, outs, ins = cells[name]
        units = set()
        stack = [name]
        # iterative walk over the logic cone, stopping at stateful cells
        seen = {name}
        while stack:
            current = stack.pop()
            for net in cells[current][1]:
                if net.split('[')[0] in ports or net in ports:
                    units.add('outputs')
                for load in loads[net]:
                    if load in seen:
                        continue
                    seen.add(load)
                    if cells[load][0].startswith(STATEFUL):
                        units.add(unit_of(load))
                    elif load in memo and memo[load]:
                        units |= memo[load]
                    else:
                        stack.append(load)
        memo[name] = frozenset(units)
        return memo[name]

    count = Counter()
    for name, (kind, outs, ins) in cells.items():
        if kind.startswith(STATEFUL):
            continue
        units = reach(name)
        if not units:
            count['unloaded'] += 1
        elif len(units) == 1:
            count[next(iter(units))] += 1
        else:
            count['shared'] += 1
    return count


def kinds(cells):
    count = Counter()
    for kind, outs, ins in cells.values():
        count[re.sub(r'_ASAP7_75t_(L|R|SL)$', '', kind)] += 1
    return count


def table(title, old, new):
    print(f'{title:<24}{"old":>9}{"new":>9}{"change":>9}')
    for key in sorted(set(old) | set(new), key=lambda k: -abs(new[k] - old[k])):
        if new[key] != old[key]:
            print(f'{key:<24}{old[key]:>9}{new[key]:>9}{new[key] - old[key]:>+9}')
    print(f'{"total":<24}{sum(old.values()):>9}{sum(new.values()):>9}'
          f'{sum(new.values()) - sum(old.values()):>+9}')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old_cells, old_ports = read(sys.argv[1])
    new_cells, new_ports = read(sys.argv[2])
    table('logic cells by unit', attribute(old_cells, old_ports),
          attribute(new_cells, new_ports))
    print()
    table('cells by kind', kinds(old_cells), kinds(new_cells))


if __name__ == '__main__':
    main()
