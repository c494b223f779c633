import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# units in legend order, the last group taking every unit not named before it
UNIT_GROUPS = [
    ("interpolator", "#1f5fbf", ["u_interp"]),
    ("correlator", "#e69f00", ["u_correlator"]),
    ("detector", "#b0409a", ["u_detector"]),
    ("extractor", "#2e9e4f", ["u_extractor"]),
    ("bank logic", "#d5402b", ["u_bank*", "u_arbiter"]),
    ("AHB, sync", "#7fc6e8", ["u_registers", "u_*sync*"]),
    ("other logic", "#c8c8c8", ["*"]),
]
SRAM_COLOR = "#8a8a8a"
SLICE_COLOR = "#000000"
PIN_COLOR = "#202020"
STRAP_COLORS = {"VDD": "#d00000", "VSS": "#0030d0"}
DIE_COLOR = "#404040"
GATE_COLOR = "#000000"
SPARE_COLOR = "#e0007a"
USED_SPARE_COLOR = "#ffb000"
ECO_NET_COLOR = "#00a050"

IMAGE_WIDTH = 200
PIN_MARK = 3.0
TEXT_HEIGHT = 3.6
PIN_MARK_WIDTH = 0.25
CELL_GROW = 0.25
STRAP_WIDTH = 0.5
GATE_MARK = 6.0
SPARE_GROW = 0.8
USED_SPARE_GROW = 1.6
ECO_WIRE_WIDTH = 1.2


def setting(name):
    return os.environ[name].replace("|", " ").split()


def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.paths_relative_to_cwd = True
    lefdef.macro_resolution_mode = 1
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.produce_routing = False
    lefdef.produce_via_geometry = False
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_fills = False
    lefdef.instance_property_name = "name"
    lefdef.net_property_name = "net"
    lefdef.pins_suffix = ".PIN"
    lefdef.special_routing_suffix = ".SPECIAL"
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def lef_macros(lef_files):
    classes = {}
    pins = {}
    macro = pin = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    classes[macro] = ""
                    pins[macro] = {}
                elif macro and words[0] == "CLASS" and not classes[macro]:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = "INPUT"
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return classes, pins


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    return match.group(1) if match else ""


def plain(name):
    return name.replace("\\", "")


# a statement is its name and its points or connections, up to the first option
def statements(section):
    for statement in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*?)(\s\+\s|$)", statement, re.S)
        if match:
            yield match.group(1), match.group(2)


def read_nets(text):
    pins_of = {}
    for net, connections in statements(def_section(text, "NETS")):
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if inst != "PIN":
                pins_of.setdefault(plain(inst), []).append((pin, net))
    return pins_of


def read_regions(text):
    regions = {}
    for name, corners in statements(def_section(text, "REGIONS")):
        points = [int(value) for value in re.findall(r"-?\d+", corners)]
        boxes = [db.Box(*points[index:index + 4]) for index in range(0, len(points) - 3, 4)]
        regions[name] = db.Region(boxes)
    return regions


# flat synthesis keeps the hierarchy only in register names, so a logic cell belongs to the unit
# whose registers alone reach it, forward from their outputs or back from their D inputs,
# which is how the placement script forms its unit regions
def assign_units(cells, pins_of, classes, pins):
    def is_flop(master):
        return "SI" in pins[master]

    def is_logic(master):
        return classes[master] == "CORE" and not is_flop(master) and not master.startswith("ICG")

    outputs = {master: {pin for pin, direction in directions.items() if direction == "OUTPUT"}
               for master, directions in pins.items()}
    drivers = {}
    loads = {}
    for name, connections in pins_of.items():
        master = cells.get(name)
        if master is None:
            continue
        for pin, net in connections:
            if pin in outputs[master]:
                drivers.setdefault(net, []).append(name)
            else:
                loads.setdefault(net, []).append(name)

    unit_of = {}
    registers = {}
    for name, master in cells.items():
        if is_flop(master) and "." in name:
            registers.setdefault(name.split(".")[0], []).append(name)

    reached = {}
    for unit, seeds in registers.items():
        for forward in (True, False):
            seen = set()
            front = seeds
            while front:
                following = []
                for name in front:
                    master = cells[name]
                    for pin, net in pins_of.get(name, []):
                        if (pin in outputs[master]) != forward:
                            continue
                        if not forward and is_flop(master) and pin != "D":
                            continue
                        for other in (loads if forward else drivers).get(net, []):
                            if other not in seen and is_logic(cells[other]):
                                seen.add(other)
                                following.append(other)
                front = following
            for name in seen:
                reached.setdefault(name, set()).add(unit)

    for unit, names in registers.items():
        for name in names:
            unit_of[name] = unit
    for name, units in reached.items():
        if len(units) == 1:
            unit_of[name] = next(iter(units))
    return unit_of, sorted(registers)


def unit_group(unit):
    for index, (label, color, patterns) in enumerate(UNIT_GROUPS):
        if any(fnmatch.fnmatchcase(unit, pattern) for pattern in patterns):
            return index
    return len(UNIT_GROUPS) - 1


def text_region(string, origin, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, 0.001, 1)
    scale = height / region.bbox().height()
    return region.transformed(db.ICplxTrans(scale, 0, False, origin.x, origin.y))


def read_list(path):
    if path is None:
        return set()
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def routed_segments(text, names):
    """Wire segments of the named nets, from the DEF's routing statements."""
    section = def_section(text, "NETS")
    segments = []
    found = set()
    for statement in section.split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or plain(head.group(1)) not in names:
            continue
        found.add(plain(head.group(1)))
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", statement)[1:]:
            previous = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
                point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
                if previous is not None and point != previous:
                    segments.append((previous, point))
                previous = point
    return segments, found


def main(def_file, image_file, used_file=None, nets_file=None):
    lef_files = [os.path.abspath(path) for path in
                 setting("TECH_LEF") + setting("SC_LEF") + setting("ADDITIONAL_LEFS")]
    for path in lef_files + [def_file]:
        if not os.path.isfile(path):
            sys.exit(f"cannot read {path}")

    layout = read_layout(def_file, lef_files)
    top = layout.top_cell()
    classes, pins = lef_macros(lef_files)
    with open(def_file) as handle:
        text = handle.read()
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die_match:
        sys.exit(f"{def_file} has no DIEAREA rectangle")
    die = db.Box(*[int(value) for value in die_match.groups()])

    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    cells = {}
    boxes = {}
    for inst in top.each_inst():
        name = inst.property("name")
        if name is None:
            continue
        name = plain(name)
        cells[name] = inst.cell.name
        boxes[name] = inst.bbox_per_layer(outline)
    if not cells:
        sys.exit(f"no instances in {def_file}")
    unknown = {master for master in cells.values() if master not in classes}
    if unknown:
        sys.exit(f"no LEF macro for {' '.join(sorted(unknown))}")

    pins_of = read_nets(text)
    unit_of, units = assign_units(cells, pins_of, classes, pins)

    # drawing
    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("picture")
    group_layers = [picture.layer(index, 0) for index in range(len(UNIT_GROUPS))]
    sram_layer = picture.layer(20, 0)
    sram_text_layer = picture.layer(21, 0)
    slice_layer = picture.layer(22, 0)
    pin_layer = picture.layer(23, 0)
    strap_layers = {net: picture.layer(24 + index, 0) for index, net in enumerate(STRAP_COLORS)}
    die_layer = picture.layer(30, 0)
    gate_layer = picture.layer(32, 0)
    spare_layer = picture.layer(33, 0)
    used_spare_layer = picture.layer(34, 0)
    eco_net_layer = picture.layer(35, 0)
    used_spares = read_list(used_file)
    eco_nets = read_list(nets_file)
    legend_text_layer = picture.layer(31, 0)

    group_boxes = [[] for group in UNIT_GROUPS]
    group_counts = [0] * len(UNIT_GROUPS)
    unit_counts = {}
    banks = []
    gates = []
    islands = {}
    used_boxes = []
    for name, master in cells.items():
        if master.startswith("ICG"):
            gates.append(boxes[name].center())
        island = re.match(r"spare_(\d+)_", name)
        if name in used_spares:
            used_boxes.append(boxes[name])
        if island:
            islands[island.group(1)] = islands.get(island.group(1), db.Box()) + boxes[name]
            continue
        if classes[master] == "BLOCK":
            banks.append((name, boxes[name]))
            continue
        if name not in pins_of or classes[master] != "CORE":
            continue
        unit = unit_of.get(name)
        index = unit_group(unit) if unit else len(UNIT_GROUPS) - 1
        unit_counts[unit] = unit_counts.get(unit, 0) + 1
        group_boxes[index].append(boxes[name])
        group_counts[index] += 1
    if not banks:
        sys.exit(f"no SRAM macro in {def_file}")
    # cells are grown to close the gaps between them, which the image cannot resolve anyway
    grow = int(CELL_GROW * 1000)
    for layer, shapes in zip(group_layers, group_boxes):
        canvas.shapes(layer).insert(db.Region(shapes).sized(grow).merged())

    for name, box in sorted(banks):
        canvas.shapes(sram_layer).insert(box)
        label = name.split(".")[0].replace("u_", "")
        glyphs = text_region(label, db.Point(0, 0), TEXT_HEIGHT * 1000)
        shift = box.center() - glyphs.bbox().center()
        canvas.shapes(sram_text_layer).insert(glyphs.moved(shift.x, shift.y))

    # clock gates as open squares larger than the cell, which is too small to see
    half_gate = int(GATE_MARK * 500)
    for center in gates:
        canvas.shapes(gate_layer).insert(db.Box(center.x - half_gate, center.y - half_gate,
                                                center.x + half_gate, center.y + half_gate))

    # spare islands, grown a little so that each shows as a bar
    spare_grow = int(SPARE_GROW * 1000)
    for box in islands.values():
        canvas.shapes(spare_layer).insert(box.enlarged(spare_grow, spare_grow))
    missing = used_spares - {name for name in cells if name in used_spares}
    if missing:
        sys.exit(f"spares in use not in {def_file}: {' '.join(sorted(missing))}")
    used_grow = int(USED_SPARE_GROW * 1000)
    for box in used_boxes:
        canvas.shapes(used_spare_layer).insert(box.enlarged(used_grow, used_grow))

    # the nets of a metal-only change, as their routed wires drawn wide
    segments, found = routed_segments(text, eco_nets)
    if eco_nets - found:
        sys.exit(f"nets not routed in {def_file}: {' '.join(sorted(eco_nets - found))}")
    half_wire = int(ECO_WIRE_WIDTH * 500)
    for (x0, y0), (x1, y1) in segments:
        canvas.shapes(eco_net_layer).insert(db.Box(min(x0, x1) - half_wire, min(y0, y1) - half_wire,
                                                   max(x0, x1) + half_wire, max(y0, y1) + half_wire))

    # slice outlines, from the regions that the placement script wrote
    regions = read_regions(text)
    slices = {name: region for name, region in regions.items() if name.startswith("slice_")}
    for region in slices.values():
        canvas.shapes(slice_layer).insert(region.bbox())

    # pins as marks outside the die edge
    mark = int(PIN_MARK * 1000)
    half_mark = int(PIN_MARK_WIDTH * 500)
    pin_edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if not info.name.endswith(".PIN") or info.name.startswith(("M8", "M9")):
            continue
        for shape in top.shapes(layer_index).each():
            box = shape.bbox().enlarged(half_mark, half_mark)
            if box.left <= die.left:
                edge, mark_box = "west", db.Box(die.left - mark, box.bottom, die.left, box.top)
            elif box.right >= die.right:
                edge, mark_box = "east", db.Box(die.right, box.bottom, die.right + mark, box.top)
            elif box.bottom <= die.bottom:
                edge, mark_box = "south", db.Box(box.left, die.bottom - mark, box.right, die.bottom)
            else:
                edge, mark_box = "north", db.Box(box.left, die.top, box.right, die.top + mark)
            pin_edges[edge] += 1
            canvas.shapes(pin_layer).insert(mark_box)

    # supply straps on M8 and M9, without the short fill and via pads
    strap_counts = {net: 0 for net in STRAP_COLORS}
    half_width = int(STRAP_WIDTH * 500)
    for layer_name in ("M8.SPECIAL", "M9.SPECIAL"):
        layer_index = layout.find_layer(db.LayerInfo(layer_name))
        if layer_index is None:
            continue
        for shape in top.shapes(layer_index).each():
            net = shape.property("net")
            box = shape.bbox()
            if net in STRAP_COLORS and max(box.width(), box.height()) > 20000:
                center = box.center()
                if box.width() > box.height():
                    line = db.Box(box.left, center.y - half_width, box.right, center.y + half_width)
                else:
                    line = db.Box(center.x - half_width, box.bottom, center.x + half_width, box.top)
                canvas.shapes(strap_layers[net]).insert(line)
                strap_counts[net] += 1

    canvas.shapes(die_layer).insert(die)

    # legend below the die, two columns
    scale = (die.width() + 2 * mark) / IMAGE_WIDTH
    entries = [(label, layer) for (label, color, patterns), layer in zip(UNIT_GROUPS, group_layers)]
    entries.append(("SRAM", sram_layer))
    entries.append(("slice", slice_layer))
    entries.append(("clock gate", gate_layer))
    entries.append(("spare island", spare_layer))
    if used_spares:
        entries.append(("spare in use", used_spare_layer))
    if eco_nets:
        entries.append(("ECO net", eco_net_layer))
    entries += [(f"{net} strap", layer) for net, layer in strap_layers.items()]
    row_pitch = int(2.2 * TEXT_HEIGHT * 1000)
    swatch = int(TEXT_HEIGHT * 1000)
    rows = (len(entries) + 1) // 2
    legend_top = die.bottom - mark - int(3 * 1000)
    column_width = (die.width() + 2 * mark) // 2
    for index, (label, layer) in enumerate(entries):
        column, row = divmod(index, rows)
        x = die.left - mark + column * column_width + int(2 * scale)
        y = legend_top - (row + 1) * row_pitch
        canvas.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
        glyphs = text_region(label, db.Point(x + int(1.6 * swatch), y), TEXT_HEIGHT * 1000)
        canvas.shapes(legend_text_layer).insert(glyphs)
    legend_bottom = legend_top - rows * row_pitch - int(2 * 1000)

    # rendering
    view = lay.LayoutView()
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()

    def show(layer, color, pattern=0, width=1, transparent=False):
        node = lay.LayerPropertiesNode()
        node.source = f"{picture.get_info(layer).layer}/0@1"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = pattern
        node.width = width
        node.transparent = transparent
        view.insert_layer(view.end_layers(), node)

    for layer, (label, color, patterns) in zip(group_layers, UNIT_GROUPS):
        show(layer, color, width=0)
    show(sram_layer, SRAM_COLOR)
    show(sram_text_layer, "#ffffff", width=0)
    for net, layer in strap_layers.items():
        show(layer, STRAP_COLORS[net], pattern=2, width=0, transparent=True)
    show(slice_layer, SLICE_COLOR, pattern=1)
    show(gate_layer, GATE_COLOR, pattern=1, width=2)
    show(spare_layer, SPARE_COLOR, width=0)
    show(eco_net_layer, ECO_NET_COLOR, width=0)
    show(used_spare_layer, USED_SPARE_COLOR, width=1)
    show(pin_layer, PIN_COLOR, width=0)
    show(die_layer, DIE_COLOR, pattern=1)
    show(legend_text_layer, "#000000", width=0)

    target = db.Box(die.left - mark, legend_bottom, die.right + mark, die.top + mark)
    height = round(IMAGE_WIDTH * target.height() / target.width())
    view.max_hier()
    view.save_image_with_options(image_file, IMAGE_WIDTH, height, 1, 3, 1,
                                 target.to_dtype(picture.dbu), False)

    print(f"{len(cells)} instances, {len(banks)} SRAMs, {len(gates)} clock gates, {len(islands)} spare islands, {len(slices)} slices, "
          f"pins {' '.join(f'{edge} {count}' for edge, count in pin_edges.items())}, "
          f"straps {' '.join(f'{net} {count}' for net, count in strap_counts.items())}")
    for (label, color, patterns), count in zip(UNIT_GROUPS, group_counts):
        print(f"{label:12s} {color} {count:6d} cells")
    for unit in units:
        print(f"unit {unit}: {unit_counts.get(unit, 0)} cells")
    if used_spares or eco_nets:
        print(f"{len(used_boxes)} spares in use, {len(found)} ECO nets in {len(segments)} wire segments")
    print(f"wrote {image_file}: {IMAGE_WIDTH} x {height} pixels")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: layout_picture.py DEF PNG [SPARES_USED ECO_NETS]")
    main(*sys.argv[1:])
