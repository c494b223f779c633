import os
import re
import sys
from collections import defaultdict

import klayout.db as db

ZONE_UM = 1.0
SHOWN = 10


def setting(name):
    return os.environ[name].replace("|", " ").split()


def technology_spacing(path, layers):
    text = open(path).read()
    rules = {}
    for name in layers:
        block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not block:
            raise ValueError(f"the technology LEF has no layer {name}")
        body = block.group(1)
        side = float(re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M).group(1))
        end = re.search(r"ENDTOEND ([\d.]+)", body)
        horizontal = re.search(r"DIRECTION (\w+)", body).group(1) == "HORIZONTAL"
        rules[name] = (float(end.group(1)) if end else side, side, horizontal)
    return rules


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


def read_routing(def_file):
    technology = db.Technology()
    technology.load(os.environ["LAYER_MAP"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in
                        setting("TECH_LEF") + setting("SC_LEF") + setting("ADDITIONAL_LEFS")]
    lefdef.read_lef_with_def = False
    lefdef.paths_relative_to_cwd = True
    lefdef.dbu = 0.001
    # every macro stays an empty cell, so that only the routing carries shapes
    lefdef.macro_resolution_mode = 2
    lefdef.produce_net_names = True
    lefdef.net_property_name = 1
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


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


def too_close(mine, theirs, line_end, side, horizontal, dbu):
    near = []
    limit = round(max(line_end, side) / dbu)
    for pair in mine.separation_check(theirs, limit, metrics=db.Region.Projection).each():
        across_x = pair.first.dx() == 0
        allowed = line_end if across_x == horizontal else side
        if pair.distance() < round(allowed / dbu):
            near.append(pair)
    return near


def main(def_file):
    master = os.environ["MACRO_MASTER"]
    macro_lef = next((path for path in setting("ADDITIONAL_LEFS") if master in os.path.basename(path)), None)
    if macro_lef is None:
        raise ValueError(f"no LEF among ADDITIONAL_LEFS holds {master}")
    pins, obstructions, supplies, size = macro_abstract(macro_lef, master)
    abstract_layers = sorted({layer for shapes in pins.values() for layer, _ in shapes} | {layer for layer, _ in obstructions})
    rules = technology_spacing(setting("TECH_LEF")[0], abstract_layers)
    for name in abstract_layers:
        line_end, side, horizontal = rules[name]
        across = "horizontal" if horizontal else "vertical"
        print(f"INFO {name}: {line_end * 1000:.0f} nm {across} (line end), {side * 1000:.0f} nm across the tracks")

    layout = read_routing(def_file)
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

    faults = 0
    for name, instance in sorted(zip(names, macros)):
        place = instance.dcplx_trans
        outline = place * db.DBox(0, 0, *size)
        zone = outline.enlarged(ZONE_UM, ZONE_UM).to_itype(dbu)
        wires = wires_near(layout, top, zone, metals, masters)
        reached = set()
        for layer in abstract_layers:
            line_end, side, horizontal = rules[layer]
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
            problems, own = [], 0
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
                for pair in too_close(outside, others, line_end, side, horizontal, dbu):
                    problems.append(f"spacing: {net} is {pair.distance() * dbu * 1000:.0f} nm from another net's pin "
                                    f"at {pair.bbox().to_dtype(dbu)}")
                own += len(too_close(metal & under, others, line_end, side, horizontal, dbu))
                for shape in ((metal & blocked) - under).each():
                    problems.append(f"obstruction: {net} enters it at {shape.bbox().to_dtype(dbu)}")
            shapes = sum(region.count() for region in wires[layer].values())
            if problems:
                faults += len(problems)
                print(f"FAIL {name} {layer}: {len(problems)} fault{'s' * (len(problems) > 1)} among {shapes} wire shapes near the macro")
                for problem in problems[:SHOWN]:
                    print(f"FAIL {name} {layer} {problem}")
            else:
                print(f"PASS {name} {layer}: {shapes} wire shapes near the macro, none too close to another net's pin "
                      f"and none inside the obstruction")
            if own:
                print(f"INFO {name} {layer}: {own} gaps inside a pin of the wire's own net repeat the abstract's own pin-to-strap gap")
        connected = {pin for pin in pins if (name, pin) in nets and pins[pin]} - supplies
        if connected - reached:
            faults += 1
            missing = sorted(connected - reached)
            print(f"FAIL {name} pins: no wire reaches {len(missing)} connected signal pins, such as {' '.join(missing[:5])}")
        else:
            print(f"PASS {name} pins: wires reach all {len(connected)} connected signal pins")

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
