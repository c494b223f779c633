import re
import sys

source, damaged = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

size = float(re.search(r"SIZE ([\d.]+) BY", text).group(1))
ports = {}
for match in re.finditer(r"PIN (\S+)\s.*?(PORT.*?END)\s+END \1", text, re.S):
    rect = re.search(r"LAYER (\S+) ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", match.group(2))
    if rect and abs(float(rect.group(4)) - size) < 1e-6:
        ports[match.group(1)] = (rect.group(1), float(rect.group(3)), match.span(2), match.group(2))

# the two nearest east pins on one layer trade places
pairs = [(abs(a[1] - b[1]), name_a, name_b) for name_a, a in ports.items() for name_b, b in ports.items()
         if name_a < name_b and a[0] == b[0]]
_, first, second = min(pairs)
(start_a, end_a), (start_b, end_b) = sorted([ports[first][2], ports[second][2]])
port_a, port_b = text[start_a:end_a], text[start_b:end_b]
text = text[:start_a] + port_b + text[end_a:start_b] + port_a + text[end_b:]
with open(damaged, "w") as handle:
    handle.write(text)
print(f"expect pins.east.order {first}")
