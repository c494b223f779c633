import glob
import json
import math
import os
import re
import statistics
import sys
from collections import Counter

import klayout.db as db

SUPPLIES = {"VDD", "VSS"}
WINDOW_UM = 10
SMALL_UM = 2.0
# cuts take whole shapes that reach a little beyond the window
SLACK_UM = 3.0


def die_outline(def_file):
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                return db.DBox(*(int(value) / units for value in found.groups()))
    raise ValueError(f"{def_file} has no DIEAREA")


class Grid:
    def __init__(self, outline):
        self.outline = outline
        self.columns = math.ceil(outline.width() / WINDOW_UM)
        self.rows = math.ceil(outline.height() / WINDOW_UM)
        self.width = outline.width() / self.columns
        self.height = outline.height() / self.rows

    def square(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.outline.left) / self.width)))
        row = min(self.rows - 1, max(0, int((y - self.outline.bottom) / self.height)))
        return column, row

    def box(self, square):
        column, row = square
        left, bottom = self.outline.left + column * self.width, self.outline.bottom + row * self.height
        return db.DBox(left, bottom, left + self.width, bottom + self.height)

    def all(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]


def window_square(path, grid):
    # a cut holds whole shapes, so long rails and straps run on past its window while small shapes stay inside
    layout = db.Layout()
    layout.read(path)
    xs, ys = [], []
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                box = shape.dbbox()
                if box.width() < SMALL_UM and box.height() < SMALL_UM:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
    if not xs:
        raise ValueError(f"{path} holds no small shapes")
    square = grid.square(statistics.median(xs), statistics.median(ys))
    zone = grid.box(square).enlarged(SLACK_UM, SLACK_UM)
    inside = sum(zone.contains(db.DPoint(x, y)) for x, y in zip(xs, ys)) / len(xs)
    if inside < 0.9:
        raise ValueError(f"{path}: only {inside:.0%} of its small shapes lie near window {square}")
    return square


def signal_wires(def_file, grid, listed=()):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in (os.environ["TECH_LEF"] + " " + os.environ["SC_LEF"] + " " + os.environ["ADDITIONAL_LEFS"]).split()]
    lefdef.macro_resolution_mode = 2
    lefdef.produce_net_names = True
    lefdef.net_property_name = 1
    lefdef.dbu = 0.001
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    counts, banks, crossed = Counter(), {}, {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_path() and shape.property(1) not in SUPPLIES:
                box = shape.dbbox()
                centre = box.center()
                counts[grid.square(centre.x, centre.y)] += 1
                if shape.property(1) in listed:
                    first, last = grid.square(box.left, box.bottom), grid.square(box.right, box.top)
                    for column in range(first[0], last[0] + 1):
                        for row in range(first[1], last[1] + 1):
                            crossed.setdefault((column, row), set()).add(shape.property(1))
    master = os.environ["MACRO_MASTER"]
    lef = next(path for path in os.environ["ADDITIONAL_LEFS"].split() if master in os.path.basename(path))
    width, height = map(float, re.search(rf"MACRO {master}\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S).groups())
    for instance in top.each_inst():
        if instance.cell.name == master:
            banks[instance.property(1)] = instance.dcplx_trans * db.DBox(0, 0, width, height)
    return counts, banks, crossed


def verdict(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    check = report["checks"]["drc"]
    judged = [item["name"].removeprefix("rule/") for item in check["items"] if item["name"].startswith("rule/")]
    figures = {name: figure["value"] for name, figure in check["figures"].items()}
    return judged, figures.get("drc_violations"), figures.get("drc_stock_markers")


def markers(folder):
    found = Counter()
    path = os.path.join(folder, "drc", "violations.txt")
    with open(path) as text:
        for line in text:
            if line.strip():
                found[line.split()[0]] += 1
    return found


def main(def_file, folders, nets_file=None):
    grid = Grid(die_outline(def_file))
    total = grid.columns * grid.rows
    listed = set()
    if nets_file:
        with open(nets_file) as text:
            listed = {line.strip() for line in text if line.strip()}
    wires, banks, crossed = signal_wires(def_file, grid, listed)
    routed = set().union(*crossed.values()) if crossed else set()
    if listed - routed:
        print(f"no routed wire, as on nets left without loads: {' '.join(sorted(listed - routed))}")
    print(f"die {grid.outline.width():.3f} x {grid.outline.height():.3f} um: {grid.columns} x {grid.rows} = {total} windows "
          f"of {grid.width:.3f} x {grid.height:.3f} um")

    checked, rows, status = Counter(), [], 0
    for folder in folders:
        files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not files or not os.path.exists(os.path.join(folder, "drc", "violations.txt")):
            print(f"FAIL {folder}: no finished DRC (window files and violations.txt)")
            status = 1
            continue
        squares = {window_square(path, grid) for path in files}
        if len(squares) != len(files):
            print(f"FAIL {folder}: {len(files)} window files name only {len(squares)} windows")
            status = 1
        new = squares - set(checked)
        checked.update(squares)
        seed = re.search(r"seed(\d+)", os.path.basename(folder.rstrip("/")))
        rows.append((os.path.basename(folder.rstrip("/")), seed.group(1) if seed else "none", len(files), len(new), len(checked),
                     verdict(folder), markers(folder)))

    print(f"{'draw':<20} {'seed':>4} {'windows':>7} {'new':>4} {'covered':>8} {'judged':>7} {'stock':>7}  judged rules")
    for name, seed, count, new, covered, (judged, violations, stock), _ in rows:
        print(f"{name:<20} {seed:>4} {count:>7} {new:>4} {covered:>4}/{total} {violations:>7} {stock:>7}  {' '.join(judged) or 'none'}")
    for name, *_, found in rows:
        print(f"markers in {name}: " + ", ".join(f"{rule} {number}" for rule, number in sorted(found.items())))

    missing = [square for square in grid.all() if square not in checked]
    if checked:
        print(f"median signal wire shapes per window: {statistics.median(wires[square] for square in checked):.0f} checked, "
              f"{statistics.median(wires[square] for square in missing) if missing else 0:.0f} never checked")
    print(f"covered {len(checked)} of {total} windows, {len(missing)} never checked")
    if listed:
        drawn = sorted(square for square in crossed if square in checked)
        print(f"the {len(listed)} nets of {nets_file} cross {len(crossed)} windows, {len(drawn)} of them drawn")
        for square in sorted(crossed):
            box = grid.box(square)
            print(f"{'drawn' if square in checked else 'not drawn'}: column {square[0]} row {square[1]}, "
                  f"x {box.left:.1f} to {box.right:.1f}, y {box.bottom:.1f} to {box.top:.1f} um, "
                  f"{len(crossed[square])} of the nets")
    for square in missing:
        box = grid.box(square)
        over = [name for name, outline in sorted(banks.items()) if (outline & box).area() > box.area() / 2]
        print(f"unchecked column {square[0]} row {square[1]}: x {box.left:.1f} to {box.right:.1f}, y {box.bottom:.1f} to {box.top:.1f} um, "
              f"{wires[square]} signal wire shapes{', over ' + over[0] if over else ''}")
    return status


if __name__ == "__main__":
    arguments = sys.argv[1:]
    nets = None
    if len(arguments) > 2 and arguments[1] == "--nets":
        nets = arguments[2]
        del arguments[1:3]
    if len(arguments) < 2:
        sys.exit("usage: drc_coverage.py ROUTED.def [--nets FILE] OUT_FOLDER...")
    sys.exit(main(arguments[0], arguments[1:], nets))
