import re
import sys

source, damaged = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# the first M4 pin whose shape meets the west edge moves one M4 track (0.048 um) north, still
# on the tracks, so that only the comparisons with the earlier release and the DEF can see it
pin = re.compile(r"(PIN (\S+)\s.*?LAYER \S+ ;\s*RECT\s+)0 ([\d.]+) ([\d.]+) ([\d.]+)( ;.*?END \2)", re.S)
match = next(found for found in pin.finditer(text) if "USE SIGNAL" in found.group(0) and "LAYER M4 ;" in found.group(1))
y0, x1, y1 = (float(value) for value in match.group(3, 4, 5))
moved = f"{match.group(1)}0 {y0 + 0.048:.3f} {x1:g} {y1 + 0.048:.3f}{match.group(6)}"
with open(damaged, "w") as handle:
    handle.write(text[:match.start()] + moved + text[match.end():])
print(f"expect release.1.3.pins {match.group(2)}")
