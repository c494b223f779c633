import re
import sys

source, damaged = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# every value of the clock-to-output arc of eq_est_valid grows by 20 ps
start = text.index('pin("eq_est_valid")')
end = text.index("\n    pin(", start)
pin = text[start:end]


def later(table):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 20:g}", table.group(2))
    return f"{table.group(1)}{values});"


shifted = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)\);", later, pin, flags=re.S)
if shifted == pin:
    sys.exit("eq_est_valid has no clock-to-output arc")
with open(damaged, "w") as handle:
    handle.write(text[:start] + shifted + text[end:])
print("expect timing.ss eq_est_valid")
