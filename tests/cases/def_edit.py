import os
import re
import sys

import klayout.db as db

# quarter turns and a mirror at the x axis before them
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


def read(argv):
    if len(argv) != 3:
        sys.exit(f"usage: {os.path.basename(argv[0])} ROUTED.def DAMAGED.def")
    return open(argv[1]).read()


def macro(text, master=None):
    """The first placed SRAM: its name, its placement and its LEF pins in um on the die."""
    master = master or os.environ["MACRO_MASTER"]
    found = re.search(rf"^\s*- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M)
    if not found:
        sys.exit(f"the DEF places no {master}")
    name, x, y, orientation = found.groups()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lef = next(path for path in os.environ["ADDITIONAL_LEFS"].split() if master in path)
    abstract = open(lef).read()
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", abstract).groups())
    turn = db.DCplxTrans(db.DTrans(*ORIENTATIONS[orientation]))
    corner = (turn * db.DBox(0, 0, width, height)).p1
    place = db.DCplxTrans(int(x) / units - corner.x, int(y) / units - corner.y) * turn
    pins = {}
    for pin, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", abstract, re.M | re.S):
        pins[pin] = [place * db.DBox(*map(float, rect.split())) for rect in re.findall(r"RECT ([\d. ]+) ;", body)]
    return name, place * db.DBox(0, 0, width, height), pins, units


def net_of(text, instance, pin):
    found = re.search(rf"^\s*- (\S+) [^;]*?\( {re.escape(instance)} {re.escape(pin)} \)", text, re.M)
    if not found:
        sys.exit(f"no net reaches {instance}/{pin}")
    return found.group(1)


def add_segment(text, net, layer, start, end, units):
    """Append a wire of the net's default width from start to end (um)."""
    begin = text.index(f"\n    - {net} ")
    stop = text.index(";", begin)
    points = " ".join(f"( {round(x * units)} {round(y * units)} )" for x, y in (start, end))
    return text[:stop] + f"\n      NEW {layer} {points} " + text[stop:]


def write(argv, text, message):
    open(argv[2], "w").write(text)
    print(message)
