import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import def_net_diff as diff

if len(sys.argv) != 5:
    sys.exit(f'usage: {os.path.basename(sys.argv[0])} BASE.def VARIANT.def TOUCHED_NETS.txt DAMAGED.def')
base_path, variant_path, touched_path, damaged_path = sys.argv[1:]
_, base = diff.read_def(base_path)
units, variant = diff.read_def(variant_path)
touched = set(open(touched_path).read().split())
text = open(variant_path).read()

# a layer whose tracks in one direction have more than one pattern has no single pitch
patterns = {}
for axis, start, step, layer in re.findall(r'^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;', text, re.M):
    patterns.setdefault((axis, layer), set()).add((int(start), int(step)))
pitches = {key: next(iter(found))[1] for key, found in patterns.items() if len(found) == 1}


def parse(statement):
    head, _, rest = statement.partition('(')
    points = []
    for x, y, extension in diff.POINT.findall('(' + rest):
        if extension:
            return None
        points.append((points[-1][0] if x == '*' else int(x), points[-1][1] if y == '*' else int(y)))
    tail = diff.POINT.sub('', '(' + rest).split()
    if len(head.split()) != 1 or 'RECT' in tail:
        return None
    return head.strip(), points, tail


def find_jog(statements):
    """A wire between two vias whose ends each meet one perpendicular wire of one other layer,
    the two going opposite ways, so that the wire can move between them at equal length."""
    parsed = [parse(statement) for statement in statements]
    if None in parsed:
        return None
    for index, (layer, points, tail) in enumerate(parsed):
        if tail or len(points) != 2 or points[0] == points[1]:
            continue
        along = 1 if points[0][0] == points[1][0] else 0
        across = 1 - along
        if points[0][across] != points[1][across]:
            continue
        pitch = pitches.get(('X' if across == 0 else 'Y', layer))
        if pitch is None:
            continue
        ends = sorted(points)
        meeting = [[], []]
        for other, (other_layer, other_points, other_tail) in enumerate(parsed):
            if other == index:
                continue
            for end, point in enumerate(ends):
                if point in other_points:
                    meeting[end].append(other)
            inside = [p for p in other_points if p[across] == ends[0][across]
                      and ends[0][along] < p[along] < ends[1][along]]
            if inside:
                break
        else:
            arms = []
            for end, point in enumerate(ends):
                vias = [other for other in meeting[end] if parsed[other][2] and len(parsed[other][1]) == 1]
                wires = [other for other in meeting[end] if not parsed[other][2] and len(parsed[other][1]) == 2]
                if len(vias) != 1 or len(wires) != 1 or len(meeting[end]) != 2:
                    break
                wire_layer, wire_points, _ = parsed[wires[0]]
                far = wire_points[1] if wire_points[0] == point else wire_points[0]
                if wire_layer == layer or far[along] != point[along] or far[across] == point[across]:
                    break
                arms.append((vias[0], wires[0], far))
            else:
                if arms[0][1] == arms[1][1] or parsed[arms[0][1]][0] != parsed[arms[1][1]][0]:
                    continue
                spans = [far[across] - ends[0][across] for _, _, far in arms]
                if spans[0] * spans[1] >= 0:
                    continue
                for span in sorted(spans, key=abs, reverse=True):
                    if abs(span) > pitch:
                        return index, ends, arms, across, pitch if span > 0 else -pitch
    return None


def moved(statements, jog):
    index, ends, arms, across, shift = jog
    parsed = [parse(statement) for statement in statements]
    changed = {}

    def place(point):
        return tuple(value + shift if axis == across else value for axis, value in enumerate(point))

    layer = parsed[index][0]
    (x1, y1), (x2, y2) = place(ends[0]), place(ends[1])
    changed[index] = f'{layer} ( {x1} {y1} ) ( {x2} {y2} )'
    for end, (via, wire, far) in enumerate(arms):
        x, y = place(ends[end])
        via_layer, _, via_tail = parsed[via]
        changed[via] = f'{via_layer} ( {x} {y} ) {" ".join(via_tail)}'
        (a, b), (c, d) = sorted([(x, y), far])
        changed[wire] = f'{parsed[wire][0]} ( {a} {b} ) ( {c} {d} )'
    return changed


def equal_length(name):
    """The net's first jog that moves and keeps its length on every layer and its vias."""
    statements = variant[name][1]
    jog = find_jog(statements)
    if not jog:
        return None
    changed = moved(statements, jog)
    after = tuple(changed.get(index, statement) for index, statement in enumerate(statements))
    before = diff.shapes(statements)
    if before == diff.shapes(after) or diff.measure(before) != diff.measure(diff.shapes(after)):
        return None
    return jog, changed


for name in sorted(variant):
    if name in touched or name not in base or base[name] != variant[name] or not variant[name][1]:
        continue
    found = re.search(rf'^    - {re.escape(name)} ', text, re.M)
    result = found and equal_length(name)
    if result:
        break
else:
    sys.exit('no untouched net has a jog that can move at equal length')

jog, changed = result
statements = variant[name][1]
length, _ = diff.measure(diff.shapes(statements))

# the net's own lines, each statement on its own line as the router writes them
start = found.start()
stop = text.index(';\n', start) + 1
lines = text[start:stop].split('\n')
replace = {statements[index]: statement for index, statement in changed.items()}
for number, line in enumerate(lines):
    parts = re.match(r'^(\s*(?:\+ ROUTED|NEW) )(.*?)( ;)?$', line)
    if parts and parts.group(2).strip() in replace:
        lines[number] = parts.group(1) + replace.pop(parts.group(2).strip()) + (parts.group(3) or '')
if replace:
    sys.exit(f'{name}: {len(replace)} statements not found on their own lines')
open(damaged_path, 'w').write(text[:start] + '\n'.join(lines) + text[stop:])

index, ends, _, across, shift = jog
print(f'moved net {name}: the {statements[index].split()[0]} jog from '
      f'({ends[0][0] / units:.3f}, {ends[0][1] / units:.3f}) to ({ends[1][0] / units:.3f}, {ends[1][1] / units:.3f}) '
      f'by {shift / units:+.3f} um in {"xy"[across]}, one track, at {sum(length.values()) / units:.3f} um of wire '
      f'before and after')
