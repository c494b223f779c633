#!/usr/bin/env python3
import argparse
import csv
import re
import sys


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# DEF orientations as maps of a shape's offset from the pin's location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise InputError(f"{path}: no UNITS, DIEAREA or PINS section")
    design = {
        "dbu": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "tracks": {},
        "pins": {},
    }

    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        axis, start, count, step, layers = match.groups()
        for layer in layers.split():
            design["tracks"].setdefault((layer, axis), set()).add((int(start), int(count), int(step)))

    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        shapes = set()
        # each PORT carries its own shapes and location
        for port in re.split(r"\+\s+PORT\b", statement):
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            rects = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not rects:
                continue
            if not place:
                raise InputError(f"{path}: pin {name} is not placed")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, *corners in rects:
                x0, y0 = turn(int(corners[0]), int(corners[1]))
                x1, y1 = turn(int(corners[2]), int(corners[3]))
                shapes.add((layer, origin_x + min(x0, x1), origin_y + min(y0, y1),
                            origin_x + max(x0, x1), origin_y + max(y0, y1)))
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return design


def read_lef(path, dbu):
    text = read_text(path)
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise InputError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"\bSIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body)
    if not size:
        raise InputError(f"{path}: macro {macro.group(1)} has no SIZE")
    origin = re.search(r"\bORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
    shift = [round(float(value) * dbu) for value in origin.groups()] if origin else [0, 0]

    def to_dbu(value):
        return round(float(value) * dbu)

    library = {
        "name": macro.group(1),
        "size": (to_dbu(size.group(1)), to_dbu(size.group(2))),
        "pins": {},
    }
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = pin.groups()
        use = re.search(r"\bUSE\s+(\w+)\s*;", pin_body)
        shapes = set()
        layer = None
        for token in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin_body):
            if token.group(1):
                layer = token.group(1)
                continue
            if layer is None:
                raise InputError(f"{path}: pin {name} has a shape without a layer")
            x0, y0, x1, y1 = (to_dbu(value) for value in token.groups()[1:])
            shapes.add((layer, min(x0, x1) + shift[0], min(y0, y1) + shift[1],
                        max(x0, x1) + shift[0], max(y0, y1) + shift[1]))
        library["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return library


def read_order(path, dbu):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    def column(row, *names):
        for name in names:
            if row.get(name) not in (None, ""):
                return row[name]
        raise InputError(f"{path}: a row has none of the columns {', '.join(names)}")

    order = {"east": [], "west": []}
    for row in rows:
        edge = column(row, "edge").lower()
        if edge not in order:
            continue
        order[edge].append({
            "name": column(row, "name", "port"),
            "layer": column(row, "layer"),
            "x": round(float(column(row, "x", "x_um")) * dbu),
            "y": round(float(column(row, "y", "y_um")) * dbu),
            "rank": int(column(row, "rank", "order")),
        })
    if not order["east"] or not order["west"]:
        raise InputError(f"{path}: no east or no west pins")
    for edge in order:
        order[edge].sort(key=lambda pin: pin["rank"])
    return order


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            rows = [row for row in csv.reader(handle) if row]
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if len(rows) < 2:
        raise InputError(f"{path}: no pins")
    return rows


class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, faults, summary):
        if faults:
            self.failed = True
            shown = "; ".join(faults[:5])
            more = f" (and {len(faults) - 5} more)" if len(faults) > 5 else ""
            print(f"FAIL {name}: {shown}{more}")
        else:
            print(f"PASS {name}: {summary}")


def on_track(value, patterns):
    return any((value - start) % step == 0 and 0 <= (value - start) // step < count
               for start, count, step in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--release-lef", help="the LEF of an earlier release, whose outline and signal pins must stay")
    parser.add_argument("--release-pins", help="that release's pin order, which must stay row for row")
    parser.add_argument("--release", default="earlier", help="the release's name in the report")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        dbu = design["dbu"]
        library = read_lef(args.lef, dbu)
        order = read_order(args.pins, dbu)
        earlier = read_lef(args.release_lef, dbu) if args.release_lef else None
        earlier_rows = read_rows(args.release_pins) if args.release_pins else None
        rows = read_rows(args.pins) if args.release_pins else None
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2

    def um(value):
        return f"{value / dbu:.3f}"

    report = Report()
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    faults = []
    if library["size"] != (width, height):
        faults.append(f"{library['name']} is {um(library['size'][0])} x {um(library['size'][1])} um, "
                      f"the die {um(width)} x {um(height)} um")
    report.item("outline", faults, f"{um(width)} x {um(height)} um")

    # the LEF counts from the die's lower left corner
    def lef_shapes(name):
        return {(layer, x0 + die_x0, y0 + die_y0, x1 + die_x0, y1 + die_y0)
                for layer, x0, y0, x1, y1 in library["pins"][name]["shapes"]}

    for edge in ("east", "west"):
        expected = order[edge]
        names = [pin["name"] for pin in expected]
        missing = [name for name in names if name not in library["pins"]]
        edge_x = die_x1 if edge == "east" else die_x0

        faults = [f"{name} is not in the LEF" for name in missing]
        centres = {}
        for pin in expected:
            if pin["name"] in missing:
                continue
            shapes = lef_shapes(pin["name"])
            touching = [shape for shape in shapes if edge_x in (shape[1], shape[3])]
            if len(shapes) != 1 or not touching:
                faults.append(f"{pin['name']} has {len(shapes)} shapes, {len(touching)} on the {edge} edge")
                continue
            layer, x0, y0, x1, y1 = touching[0]
            centres[pin["name"]] = (layer, (x0 + x1) // 2, (y0 + y1) // 2)
        report.item(f"pins.{edge}.side", faults, f"{len(names)} pins on the {edge} edge")

        # the order runs north to south
        on_edge = []
        for name, pin in library["pins"].items():
            if pin["use"] != "SIGNAL":
                continue
            for layer, x0, y0, x1, y1 in lef_shapes(name):
                if edge_x in (x0, x1):
                    on_edge.append(((y0 + y1) / 2, name))
                    break
        found = [name for _, name in sorted(on_edge, key=lambda entry: (-entry[0], entry[1]))]
        faults = []
        if found != names:
            for rank, (want, have) in enumerate(zip(names, found), 1):
                if want != have:
                    faults.append(f"rank {rank} is {have}, the pin order gives {want}")
            if len(found) != len(names):
                faults.append(f"{len(found)} pins on the edge, the pin order lists {len(names)}")
        report.item(f"pins.{edge}.order", faults, f"{len(names)} pins, north to south as listed")

        faults = []
        for pin in expected:
            if pin["name"] not in centres:
                continue
            layer, x, y = centres[pin["name"]]
            if layer != pin["layer"] or abs(y - pin["y"]) > 1 or abs(x - pin["x"]) > dbu // 10:
                faults.append(f"{pin['name']} is on {layer} at ({um(x)}, {um(y)}), "
                              f"the pin order gives {pin['layer']} at ({um(pin['x'])}, {um(pin['y'])})")
        report.item(f"pins.{edge}.position", faults, "layers and positions as listed")

        faults = []
        for name, (layer, x, y) in centres.items():
            patterns = design["tracks"].get((layer, "Y"))
            if not patterns:
                faults.append(f"the DEF has no Y tracks on {layer}")
            elif not on_track(y, patterns):
                faults.append(f"{name} at y = {um(y)} um is off the {layer} tracks")
        report.item(f"pins.{edge}.tracks", sorted(set(faults)), f"{len(centres)} pins on their layer's tracks")

    faults = []
    for name, pin in sorted(design["pins"].items()):
        if name not in library["pins"]:
            faults.append(f"{name} is not in the LEF")
            continue
        shapes = lef_shapes(name)
        if shapes != pin["shapes"]:
            faults.append(f"{name}: {len(pin['shapes'] - shapes)} of the DEF's shapes are not in the LEF, "
                          f"{len(shapes - pin['shapes'])} of the LEF's are not in the DEF")
    for name in sorted(set(library["pins"]) - set(design["pins"])):
        faults.append(f"{name} is in the LEF and not in the DEF")
    report.item("pins.shapes", faults, f"{len(design['pins'])} pins with the DEF's layers and shapes")

    faults = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = library["pins"].get(name)
        if pin is None:
            faults.append(f"{name} is not a pin")
        elif pin["use"] != use or not pin["shapes"]:
            faults.append(f"{name} has USE {pin['use']} and {len(pin['shapes'])} shapes")
    report.item("supply", faults, "VDD (POWER) and VSS (GROUND) are pins")

    # a drop-in for an earlier release keeps its outline, its signal pins' shapes and its pin order
    if earlier is not None:
        faults = []
        if earlier["size"] != library["size"]:
            faults.append(f"the outline is {um(library['size'][0])} x {um(library['size'][1])} um, "
                          f"release {args.release}'s {um(earlier['size'][0])} x {um(earlier['size'][1])} um")
        for name in sorted(set(earlier["pins"]) | set(library["pins"])):
            if name not in library["pins"]:
                faults.append(f"{name} is in release {args.release}'s LEF only")
            elif name not in earlier["pins"]:
                faults.append(f"{name} is not in release {args.release}'s LEF")
            elif library["pins"][name]["use"] != earlier["pins"][name]["use"]:
                faults.append(f"{name} has USE {library['pins'][name]['use']}, "
                              f"release {args.release} {earlier['pins'][name]['use']}")
            elif library["pins"][name]["use"] == "SIGNAL" and \
                    library["pins"][name]["shapes"] != earlier["pins"][name]["shapes"]:
                faults.append(f"{name} has other shapes than in release {args.release}")
        signals = sum(1 for pin in library["pins"].values() if pin["use"] == "SIGNAL")
        report.item(f"release.{args.release}.pins", faults,
                    f"outline and the {signals} signal pins' layers and shapes as in release {args.release}")
    if earlier_rows is not None:
        faults = []
        if rows[0] != earlier_rows[0]:
            faults.append(f"the columns are {','.join(rows[0])}, release {args.release}'s {','.join(earlier_rows[0])}")
        for number, (have, want) in enumerate(zip(rows[1:], earlier_rows[1:]), 2):
            if have != want:
                faults.append(f"line {number} is {','.join(have)}, release {args.release}'s {','.join(want)}")
        if len(rows) != len(earlier_rows):
            faults.append(f"{len(rows) - 1} pins, release {args.release} has {len(earlier_rows) - 1}")
        report.item(f"release.{args.release}.pin_order", faults,
                    f"{len(rows) - 1} pins in release {args.release}'s order, edges, layers and places")

    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
