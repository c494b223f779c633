"""Copy a netlist with the register behind eq_req_ready cut from its reset and next-state logic."""

import re
import sys

REGISTER = r"\\u_interp\.eq_req_ready_q\S*"

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# the register's D takes its own QN, so it keeps the unknown value that it starts with
instances = list(re.finditer(r"^\s*SDFH\w+\s+(%s)\s+\((.*?)\);" % REGISTER, text, re.MULTILINE | re.DOTALL))
if len(instances) != 1:
    sys.exit("expected one register for eq_req_ready, found %d" % len(instances))
instance = instances[0]
pins = instance.group(2)
inverted = re.search(r"\.QN\(([^)]+)\)", pins).group(1)
cut = re.sub(r"\.D\([^)]+\)", ".D(%s)" % inverted, pins)
text = text[:instance.start(2)] + cut + text[instance.end(2):]

with open(target, "w") as handle:
    handle.write(text)
print("register %s now loads %s" % (instance.group(1), inverted))
print("output eq_req_ready")
