"""Copy a netlist with the spare flip-flop of the core's OFFSET_HOLD copy cut from its reset and load."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# the flop whose data pin is the copy's load term; its D takes its own QN, so it keeps the
# unknown value that it starts with
instances = [match for match in re.finditer(r"^\s*SDFH\w+\s+(spare_\w+)\s+\((.*?)\);", text, re.MULTILINE | re.DOTALL)
             if re.search(r"\.D\(eco_core_hold_d\)", match.group(2))]
if len(instances) != 1:
    sys.exit("expected one spare flip-flop on eco_core_hold_d, found %d" % len(instances))
instance = instances[0]
pins = instance.group(2)
inverted = re.search(r"\.QN\(([^)]+)\)", pins).group(1)
cut = re.sub(r"\.D\([^)]+\)", ".D(%s)" % inverted, pins)
text = text[:instance.start(2)] + cut + text[instance.end(2):]

with open(target, "w") as handle:
    handle.write(text)
print("register %s now loads %s" % (instance.group(1), inverted))
print("watch %s" % instance.group(1))
