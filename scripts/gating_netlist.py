#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--gates", type=int, required=True, help="clock gates that the netlist must hold")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("netlist")
arguments = parser.parse_args()

# registers that must stay on the free clock
FREE_PATTERNS = [
    r"u_reset_sync\.u_sync\.(first_stage|q)",
    r"u_config_sync\.u_req_sync\.(first_stage|q)",
    r"u_config_sync\.u_ack_sync\.(first_stage|q)",
    r"u_config_sync\.(req|req_seen|settle_count\[\d+\])",
    r"u_status_sync\.u_req_sync\.(first_stage|q)",
    r"u_status_sync\.u_ack_sync\.(first_stage|q)",
    r"u_status_sync\.(req|req_seen|settle_count\[\d+\])",
]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
GATE = re.compile(r"^ICG")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE")
SPARE = re.compile(r"^spare_\d+_")

# statements of a flat netlist
text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(arguments.netlist).read(), flags=re.DOTALL)
name = r"(\\\S+|[A-Za-z_][\w$]*)"
ports = set()
instances = {}
for statement in text.split(";"):
    statement = statement.strip()
    declaration = re.match(r"^(input|output|inout)\s+(\[[^\]]*\]\s*)?(.*)$", statement, re.DOTALL)
    if declaration:
        if declaration.group(1) == "input":
            ports.update(part.strip() for part in declaration.group(3).split(","))
        continue
    instance = re.match(r"^" + name + r"\s+" + name + r"\s*\((.*)\)$", statement, re.DOTALL)
    if not instance or instance.group(1) in ("module", "wire", "assign"):
        continue
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)))
    instances[instance.group(2).lstrip("\\")] = (instance.group(1), pins)

if not instances:
    sys.exit(f"FAIL no cell instances read from {arguments.netlist}")

drivers = {}
for instance, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS and net:
            drivers[net] = (instance, pin)


def trace(net):
    """Follow a net back through buffers and inverters; return its source and the gates on the way."""
    gates = []
    inversions = 0
    for _ in range(200):
        if net in ports:
            return net, gates, inversions
        if re.match(r"\d*'[bh]", net):
            return f"constant {net}", gates, inversions
        if net not in drivers:
            return f"undriven net {net}", gates, inversions
        instance, pin = drivers[net]
        cell, pins = instances[instance]
        if TIE.match(cell):
            return f"tie {instance}", gates, inversions
        if GATE.match(cell):
            gates.append(instance)
            net = pins.get("CLK", "")
        elif PASSING.match(cell) and "A" in pins:
            inversions += bool(INVERTING.match(cell))
            net = pins["A"]
        else:
            return f"{cell} {instance}", gates, inversions
    return f"a loop at {net}", gates, inversions


def register_name(instance):
    return instance.split("$")[0]


failures = []
gates = sorted(instance for instance, (cell, _) in instances.items() if GATE.match(cell))

# each gate's test enable from the scan enable port
for gate in gates:
    source, through, inversions = trace(instances[gate][1].get("SE", ""))
    if source != arguments.scan_enable or through or inversions % 2:
        failures.append(f"gate {gate}: SE comes from {source}" + (" inverted" if inversions % 2 else ""))
if len(gates) != arguments.gates:
    failures.append(f"{len(gates)} clock gates, expected {arguments.gates}")

# every register and macro by the clock that reaches it
groups = collections.Counter()
free = {pattern: [] for pattern in FREE_PATTERNS}
for instance, (cell, pins) in instances.items():
    clock = next((pins[pin] for pin in CLOCK_PINS if pin in pins), None)
    if clock is None or GATE.match(cell):
        continue
    source, through, _ = trace(clock)

    # spare flip-flops have their clock pin on their island's tie, and no other register may
    if source.startswith("tie ") and SPARE.match(instance) and not through:
        groups[("tied", "spare flip-flops")] += 1
        continue
    if source not in ports:
        failures.append(f"{instance}: clock comes from {source}")
        continue
    groups[(source, " > ".join(reversed(through)) or "free clock")] += 1
    for pattern in FREE_PATTERNS:
        if re.fullmatch(pattern, register_name(instance)):
            free[pattern].append(instance)
            if through:
                failures.append(f"{register_name(instance)}: clock through {' > '.join(reversed(through))}")

for pattern, found in free.items():
    if not found:
        failures.append(f"no register matches {pattern}")

print(f"{'clock':12} {'behind':50} {'cells':>7}")
for (clock, through), count in sorted(groups.items()):
    print(f"{clock:12} {through:50} {count:>7}")
tied = sum(count for (clock, _), count in groups.items() if clock == "tied")
print(f"{sum(len(found) for found in free.values())} synchronizer registers traced, {len(gates)} clock gates, "
      f"{sum(groups.values()) - tied} clocked cells, {tied} spare flip-flops tied")
for failure in failures:
    print(f"FAIL {failure}")
print(f"gating netlist check: {'passed' if not failures else f'{len(failures)} failures'}")
sys.exit(1 if failures else 0)
