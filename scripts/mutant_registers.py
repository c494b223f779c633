#!/usr/bin/env python3
import argparse
import json
import re
import sys

REGISTER_CELLS = {"$ff", "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the miter as Yosys JSON, memories mapped")
parser.add_argument("--top", required=True)
parser.add_argument("--differs", help="registers that the mutant may change, one a line")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

module = json.load(open(arguments.design))["modules"][arguments.top]
differs = set()
if arguments.differs:
    differs = {line.strip() for line in open(arguments.differs) if line.strip()}

# each register by the wire that its output drives whole, the words of a memory included
owners = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        owners.setdefault(bit, []).append(name)

registers = {}
unnamed = 0
for cell_name, cell in module["cells"].items():
    if cell["type"] in REGISTER_CELLS:
        outputs = cell["connections"]["Q"]
        whole = sorted(name for name in {name for bit in outputs for name in owners.get(bit, [])}
                       if module["netnames"][name]["bits"] == outputs)
        driven = cell_name.removeprefix("$driver$")
        if driven in whole:
            registers[driven] = len(outputs)
        elif whole:
            registers[min(whole, key=len)] = len(outputs)
        else:
            unnamed += 1

def base(name):
    return re.sub(r"(\[\d+\])+$", "", name)

gold = {name.removeprefix("gold."): width for name, width in registers.items() if name.startswith("gold.")}
gate = {name.removeprefix("gate."): width for name, width in registers.items() if name.startswith("gate.")}
unknown = differs - {base(name) for name in gold}
if unknown:
    sys.exit(f"not registers of the design: {', '.join(sorted(unknown))}")

paired = sorted(name for name in gold.keys() & gate.keys() if gold[name] == gate[name] and base(name) not in differs)
alone = sorted((gold.keys() ^ gate.keys()) | {name for name in gold.keys() & gate.keys() if gold[name] != gate[name]})

# both copies of a paired register then read one value, and the check that the
# mutated copy's own register agrees stays behind as an assertion
with open(arguments.output, "w") as output:
    for name in paired:
        output.write(f"equiv_add gold.{name} gate.{name}\n")
        output.write(f"rename -enumerate -pattern pair.{name}.% t:$equiv\n")
print(f"{len(paired)} registers paired, {len(differs)} left to the invariants, "
      f"{len(alone)} without a twin, {unnamed} without a name")
for name in alone:
    print(f"  without a twin: {name}")
