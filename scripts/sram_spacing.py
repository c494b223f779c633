import os
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from typing import NamedTuple

import klayout.db as db

# the DEF reader, shared with the GDS merge, lives in flow/
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
from layout_reader import read_def, setting

ZONE_UM = 1.0
REACH_UM = 0.25
SHOWN = 10


@dataclass
class Rules:
    horizontal: bool
    side: float
    line_end: float
    end_of_line: float
    corner: float
    corner_source: str
    runs: list = field(default_factory=list)
    widths: list = field(default_factory=list)

    def wide(self, width, run):
        """Spacing that the layer's width table asks next to a shape of this width over this run (um)."""
        if not self.widths:
            return self.side
        row = [spacings for threshold, spacings in self.widths if width > threshold or threshold == 0][-1]
        return [spacing for threshold, spacing in zip(self.runs, row) if run > threshold or threshold == 0][-1]


def technology_rules(path, layers):
    # the kit's LEF keeps retired rules in comments
    text = re.sub(r"#.*", "", open(path).read())
    rules = {}
    for name in layers:
        block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not block:
            raise ValueError(f"the technology LEF has no layer {name}")
        body = block.group(1)
        side = float(re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M).group(1))
        end = re.search(r"ENDTOEND ([\d.]+)", body)
        end_of_line = re.search(r"SPACING ([\d.]+) ENDOFLINE", body)
        horizontal = re.search(r"DIRECTION (\w+)", body).group(1) == "HORIZONTAL"

        # the largest spacing of a convex corner rule, whatever the width it names
        corner = re.search(r"CORNERSPACING\s+CONVEXCORNER([^;]*);", body)
        if corner:
            corner_spacing = max(map(float, re.findall(r"SPACING ([\d.]+)", corner.group(1))))
            corner_source = "LEF58_CORNERSPACING CONVEXCORNER"
            # the check holds every corner pair to the spacing, the stricter reading
            if "CORNERONLY" in corner.group(1):
                corner_source += " without its CORNERONLY condition"
        else:
            corner_spacing, corner_source = side, "no corner rule, so SPACING"

        rule = Rules(horizontal, side, float(end.group(1)) if end else side,
                     float(end_of_line.group(1)) if end_of_line else side, corner_spacing, corner_source)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        if table:
            rows = table.group(1).split("WIDTH")
            rule.runs = [float(value) for value in rows[0].split()]
            for row in rows[1:]:
                values = [float(value) for value in row.split()]
                rule.widths.append((values[0], values[1:]))
        rules[name] = rule
    obstruction = re.search(r"^\s*USEMINSPACING OBS (ON|OFF)", text, re.M)
    return rules, obstruction.group(1) if obstruction else None


def macro_abstract(path, master):
    text = open(path).read()
    block = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.M | re.S)
    if not block:
        raise ValueError(f"{path} has no macro {master}")
    body = block.group(1)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins, obstructions, supplies = defaultdict(list), [], set()
    target, layer, pin = None, None, None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, target = words[1], pins[words[1]]
        elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[0] == "OBS":
            target = obstructions
        elif words[0] == "END" and len(words) > 1 and words[1] in pins:
            target = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and target is not None:
            target.append((layer, db.DBox(*map(float, words[1:5]))))
    return pins, obstructions, supplies, (width, height)


def pin_nets(def_file, instances):
    nets, net, section, reading = {}, None, None, False
    wildcard = {}
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                net, reading = words[1], True
                words = words[2:]
            if not reading:
                continue
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words).split("+")[0]):
                if component in instances:
                    nets[component, pin] = net
                elif component == "*":
                    wildcard[pin] = net
            if "+" in words or ";" in words or line.rstrip().endswith(";"):
                reading = False
    for instance in instances:
        for pin, net in wildcard.items():
            nets.setdefault((instance, pin), net)
    return nets


def wires_near(layout, top, zone, metals, masters):
    # a via carries no net in the DEF reader, so it takes the net of the wires that it joins
    found = {name: defaultdict(db.Region) for name in metals}
    for name, index in metals.items():
        for shape in top.shapes(index).each_touching(zone):
            net = shape.property(1)
            found[name][net or "(no net)"].insert(shape.polygon)
    vias = []
    for instance in top.each_touching_inst(zone):
        if instance.cell.name in masters:
            continue
        pieces = {}
        for name, index in metals.items():
            region = db.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.trans)
            if not region.is_empty():
                pieces[name] = region
        nets = {net for name, region in pieces.items()
                for net, wires in found[name].items() if net != "(no net)" and not wires.interacting(region).is_empty()}
        vias.append((nets.pop() if len(nets) == 1 else "(no net)", pieces))
    for net, pieces in vias:
        for name, region in pieces.items():
            found[name][net] += region
    return {name: {net: region.merged() for net, region in nets.items()} for name, nets in found.items()}


def span(edge, vertical):
    ends = (edge.p1.y, edge.p2.y) if vertical else (edge.p1.x, edge.p2.x)
    return min(ends), max(ends)


class Gap(NamedTuple):
    kind: str
    distance: int
    run: int
    pair: db.EdgePair
    near: list
    where: object


def facing(mine, theirs, reach, through=None):
    """Facing edge pairs closer than reach (dbu). A gap of kind "x" or "y" runs straight across
    a common run in that direction, and one of kind "corner" joins two corners. Its near points
    lie on mine, and where it lies is the same seen from either side."""
    found, corners = [], set()
    pairs = mine.separation_check(theirs, reach, metrics=db.Region.Euclidian,
                                  zero_distance_mode=db.Region.IncludeZeroDistanceWhenOverlapping)
    for pair in pairs.each():
        first, second = pair.first, pair.second
        vertical = first.dx() == 0
        if vertical != (second.dx() == 0):
            continue
        (low, high), (other_low, other_high) = span(first, vertical), span(second, vertical)
        run = min(high, other_high) - max(low, other_low)

        # straight across the common run
        if run > 0:
            near, far = sorted((first.p1.x, second.p1.x) if vertical else (first.p1.y, second.p1.y))
            start = max(low, other_low)
            box = db.Box(near, start, far, start + run) if vertical else db.Box(start, near, start + run, far)
            if through is None or through.overlapping(db.Region(box)).is_empty():
                ends = (start, start + run)
                points = [db.Point(first.p1.x, end) if vertical else db.Point(end, first.p1.y) for end in ends]
                found.append(Gap("x" if vertical else "y", pair.distance(), run, pair, points, box))
            continue

        # corner to corner, where both edge pairs of one corner give the same two points
        ends = (high, other_low) if high <= other_low else (low, other_high)
        if vertical:
            points = (db.Point(first.p1.x, ends[0]), db.Point(second.p1.x, ends[1]))
        else:
            points = (db.Point(ends[0], first.p1.y), db.Point(ends[1], second.p1.y))
        if points in corners:
            continue
        corners.add(points)
        if through is None or db.Edges([db.Edge(*points)]).inside_part(through).is_empty():
            found.append(Gap("corner", pair.distance(), 0, pair, points[:1], frozenset(points)))
    return found


def direction(kind, rule):
    return "line end" if (kind == "x") == rule.horizontal else "across"


def pin_bound(kind, rule):
    if kind == "corner":
        return rule.corner
    return rule.line_end if direction(kind, rule) == "line end" else rule.side


def edge_bound(kind, run, rule, width):
    if kind == "corner":
        return rule.corner
    along = rule.end_of_line if direction(kind, rule) == "line end" else rule.side
    return max(along, rule.wide(width, run))


def main(def_file):
    master = os.environ["MACRO_MASTER"]
    macro_lef = next((path for path in setting("ADDITIONAL_LEFS") if master in os.path.basename(path)), None)
    if macro_lef is None:
        raise ValueError(f"no LEF among ADDITIONAL_LEFS holds {master}")
    pins, obstructions, supplies, size = macro_abstract(macro_lef, master)
    abstract_layers = sorted({layer for shapes in pins.values() for layer, _ in shapes} | {layer for layer, _ in obstructions})
    rules, obstruction_spacing = technology_rules(setting("TECH_LEF")[0], abstract_layers)

    # an obstruction counts at its own width unless the LEF asks for minimum spacing
    obstruction_widths = {}
    for name in abstract_layers:
        boxes = [box for level, box in obstructions if level == name]
        obstruction_widths[name] = 0.0 if obstruction_spacing == "ON" else max((min(box.width(), box.height()) for box in boxes), default=0.0)
    stated = f"USEMINSPACING OBS {obstruction_spacing}" if obstruction_spacing else "no USEMINSPACING OBS"

    # rules
    for name in abstract_layers:
        rule = rules[name]
        across = "horizontal" if rule.horizontal else "vertical"
        print(f"INFO {name} pins: {rule.line_end * 1000:.0f} nm {across} (line end, ENDTOEND), "
              f"{rule.side * 1000:.0f} nm across the tracks (SPACING), "
              f"{rule.corner * 1000:.0f} nm corner to corner ({rule.corner_source})")
        wide = rule.wide(obstruction_widths[name], size[1])
        print(f"INFO {name} obstruction ({stated}, {obstruction_widths[name]:.3f} um wide): "
              f"{wide * 1000:.0f} nm along a common run ({'SPACINGTABLE' if rule.widths else 'SPACING'}), "
              f"at least {rule.end_of_line * 1000:.0f} nm from a line end (ENDOFLINE) "
              f"and {rule.side * 1000:.0f} nm across the tracks (SPACING), "
              f"{rule.corner * 1000:.0f} nm corner to corner ({rule.corner_source})")

    layout = read_def(def_file, dbu=0.001, net_property_name=1)
    top = layout.top_cell()
    dbu = layout.dbu
    metals = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if re.fullmatch(r"M\d+", info.name) and info.datatype == 0:
            metals[info.name] = index
    if set(abstract_layers) - set(metals):
        raise ValueError(f"the DEF gave no routing layer for {' '.join(sorted(set(abstract_layers) - set(metals)))}")
    masters = {layout.cell(index).name for index in top.each_child_cell() if not layout.cell(index).name.startswith("VIA")}
    macros = [instance for instance in top.each_inst() if instance.cell.name == master]
    if not macros:
        raise ValueError(f"the DEF places no {master}")
    names = [instance.property(1) for instance in macros]
    nets = pin_nets(def_file, set(names))
    reach = round(REACH_UM / dbu)

    faults = 0
    closest = {}
    for name, instance in sorted(zip(names, macros)):
        place = instance.dcplx_trans
        outline = place * db.DBox(0, 0, *size)
        zone = outline.enlarged(ZONE_UM, ZONE_UM).to_itype(dbu)
        wires = wires_near(layout, top, zone, metals, masters)
        reached = set()
        for layer in abstract_layers:
            rule = rules[layer]
            abstract = defaultdict(db.Region)
            for pin, shapes in pins.items():
                net = nets.get((name, pin), f"{name}/{pin} (unconnected)")
                for level, box in shapes:
                    if level == layer:
                        abstract[net].insert((place * box).to_itype(dbu))
            blocked = db.Region()
            for level, box in obstructions:
                if level == layer:
                    blocked.insert((place * box).to_itype(dbu))

            # a supply strap and a signal pin see the same gap of the abstract, so it is kept once
            problems, own = [], defaultdict(set)
            nearest = {}
            for net, metal in wires[layer].items():
                under = abstract.get(net, db.Region())
                others = db.Region()
                for other, shapes in abstract.items():
                    if other != net:
                        others += shapes
                others.merge()
                if not (metal & under).is_empty():
                    reached.update(pin for pin in pins if nets.get((name, pin)) == net)
                outside = metal - under
                for shape in outside.interacting(others).each():
                    problems.append(f"short: {net} touches another net's pin at {shape.bbox().to_dtype(dbu)}")

                # other nets' pins, from the wire and the own pins that it touches as one conductor
                touched = under.interacting(metal)
                pin_boxes = [polygon.bbox() for polygon in touched.each()]
                for kind, distance, run, pair, near, where in facing((metal + touched).merged(), others, reach):
                    bound = pin_bound(kind, rule)
                    if any(all(box.contains(point) for point in near) for box in pin_boxes):
                        if distance < round(bound / dbu):
                            own[kind == "corner"].add(where)
                        continue
                    if kind == "corner":
                        measure, label, whom = "pin corner", "corner", "corner to corner from another net's pin"
                    else:
                        measure, label, whom = "pin " + direction(kind, rule), "spacing", "from another net's pin"
                    nearest[measure] = min(nearest.get(measure, distance), distance)
                    if distance < round(bound / dbu):
                        problems.append(f"{label}: {net} is {distance * dbu * 1000:.0f} nm {whom} "
                                        f"at {pair.bbox().to_dtype(dbu)}, against {bound * 1000:.0f} nm")

                # the obstruction
                for shape in ((metal & blocked) - under).each():
                    problems.append(f"obstruction: {net} enters it at {shape.bbox().to_dtype(dbu)}")
                # the own pins are the way in, and every other pin is part of the obstruction
                for kind, distance, run, pair, _, _ in facing(metal - blocked, blocked - under, reach, under):
                    if kind == "corner":
                        measure, label, whom = "obstruction corner", "corner", "corner to corner from the obstruction"
                    else:
                        measure, label, whom = "obstruction edge", "edge", "from the obstruction's edge"
                    nearest[measure] = min(nearest.get(measure, distance), distance)
                    bound = edge_bound(kind, run * dbu, rule, obstruction_widths[layer])
                    if distance < round(bound / dbu):
                        problems.append(f"{label}: {net} is {distance * dbu * 1000:.0f} nm {whom} "
                                        f"at {pair.bbox().to_dtype(dbu)}, against {bound * 1000:.0f} nm")

            shapes = sum(region.count() for region in wires[layer].values())
            if problems:
                faults += len(problems)
                print(f"FAIL {name} {layer}: {len(problems)} fault{'s' * (len(problems) > 1)} among {shapes} wire shapes near the macro")
                for problem in problems[:SHOWN]:
                    print(f"FAIL {name} {layer} {problem}")
            else:
                print(f"PASS {name} {layer}: {shapes} wire shapes near the macro, none too close to another net's pin "
                      f"or to the obstruction, and none inside the obstruction")
            if nearest:
                figures = ", ".join(f"{measure} {distance * dbu * 1000:.0f} nm" for measure, distance in sorted(nearest.items()))
                print(f"INFO {name} {layer} closest: {figures}")
            for measure, distance in nearest.items():
                if distance < closest.get((layer, measure), (reach + 1,))[0]:
                    closest[layer, measure] = (distance, name)
            if own[False]:
                print(f"INFO {name} {layer}: {len(own[False])} gaps inside a pin of the wire's own net repeat the abstract's own pin-to-strap gap")
            if own[True]:
                print(f"INFO {name} {layer}: {len(own[True])} corner gaps inside a pin of the wire's own net repeat the abstract's own pin-to-strap corners")
        connected = {pin for pin in pins if (name, pin) in nets and pins[pin]} - supplies
        if connected - reached:
            faults += 1
            missing = sorted(connected - reached)
            print(f"FAIL {name} pins: no wire reaches {len(missing)} connected signal pins, such as {' '.join(missing[:5])}")
        else:
            print(f"PASS {name} pins: wires reach all {len(connected)} connected signal pins")

    # closest gaps over every SRAM
    for (layer, measure), (distance, name) in sorted(closest.items()):
        print(f"INFO closest {layer} {measure}: {distance * dbu * 1000:.0f} nm at {name}")
    print(f"INFO gaps over {REACH_UM * 1000:.0f} nm are not measured")

    if faults:
        print(f"sram spacing check: {faults} fault{'s' * (faults > 1)}")
        return 1
    print("sram spacing check: all passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: sram_spacing.py ROUTED.def")
    try:
        status = main(sys.argv[1])
    except KeyError as error:
        print(f"FAIL input: {error} is not set")
        status = 2
    except (OSError, ValueError, AttributeError, RuntimeError) as error:
        print(f"FAIL input: {error}")
        status = 2
    sys.exit(status)
