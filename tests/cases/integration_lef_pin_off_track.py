import re
import sys

source, damaged = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# the first pin whose shape meets the west edge moves 12 nm north, off every track
pin = re.compile(r"(PIN (\S+)\s.*?LAYER \S+ ;\s*RECT\s+)0 ([\d.]+) ([\d.]+) ([\d.]+)( ;.*?END \2)", re.S)
match = next(found for found in pin.finditer(text) if "USE SIGNAL" in found.group(0))
y0, x1, y1 = (float(value) for value in match.group(3, 4, 5))
moved = f"{match.group(1)}0 {y0 + 0.012:.3f} {x1:g} {y1 + 0.012:.3f}{match.group(6)}"
with open(damaged, "w") as handle:
    handle.write(text[:match.start()] + moved + text[match.end():])
print(f"expect pins.west.tracks {match.group(2)}")
