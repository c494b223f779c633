#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--expect", choices=["clean", "output-differences", "bank-faults", "duty-over"], default="clean")
parser.add_argument("--gates", type=int, default=11)
parser.add_argument("--banks", type=int, default=4)
parser.add_argument("--duty", help="run whose gate duties are printed as a table")
parser.add_argument("--duty-limits", help="file of gates and their highest enable duty in percent, judged on the --duty run")
parser.add_argument("logs", nargs="+")
arguments = parser.parse_args()

lockstep_pattern = re.compile(r"^lockstep: (\d+) core and (\d+) fabric cycles, (\d+) core and (\d+) fabric output differences$", re.MULTILINE)
bank_pattern = re.compile(r"^bank check: \S+\.(u_bank\d)\.u_bank_monitor: (\d+) enabled edges, (\d+) without a macro edge, "
                          r"(\d+) reads checked, (\d+) stale, (\d+) unknown, (\d+) writes, (\d+) macro edges with ce_in low$", re.MULTILINE)
duty_pattern = re.compile(r"^gate duty: \S+?\.dut\.(\S+)\.u_gate_duty: (\d+) of (\d+) cycles$", re.MULTILINE)

unreadable = []
output_runs = []
bank_runs = []
duties = {}
totals = {"core cycles": 0, "output differences": 0, "enabled edges": 0, "missed edges": 0, "reads": 0, "stale reads": 0}

for path in sorted(pathlib.Path(name) for name in arguments.logs):
    run = path.stem
    text = path.read_text(errors="replace") if path.exists() else ""
    bench = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.MULTILINE)
    exit_status = re.search(r"^simulator exit status (\d+)$", text, re.MULTILINE)
    lockstep = lockstep_pattern.search(text)
    banks = bank_pattern.findall(text)
    gates = duty_pattern.findall(text)
    if not (exit_status and bench and lockstep and len(banks) == arguments.banks and len(gates) == arguments.gates):
        print(f"{run}: no complete result ({len(banks)} bank counts, {len(gates)} gate counts)")
        unreadable.append(run)
        continue

    differences = int(lockstep.group(3)) + int(lockstep.group(4))
    missed = sum(int(bank[2]) for bank in banks)
    stale = sum(int(bank[4]) for bank in banks)
    reads = sum(int(bank[3]) for bank in banks)
    totals["core cycles"] += int(lockstep.group(1))
    totals["output differences"] += differences
    totals["enabled edges"] += sum(int(bank[1]) for bank in banks)
    totals["missed edges"] += missed
    totals["reads"] += reads
    totals["stale reads"] += stale
    if differences:
        output_runs.append(run)
    if missed or stale:
        bank_runs.append(run)
    if arguments.expect == "clean" and (bench.group(1) != "PASS" or exit_status.group(1) != "0"):
        unreadable.append(run)
    duties[run] = gates
    print(f"{run}: BENCH {bench.group(1)}, {lockstep.group(1)} core and {lockstep.group(2)} fabric cycles, "
          f"{differences} output differences; banks {reads} reads checked, {stale} stale, {missed} enabled edges without a macro edge")

print(", ".join(f"{value} {name}" for name, value in totals.items()))

if arguments.duty:
    if arguments.duty not in duties:
        sys.exit(f"no gate counts from run {arguments.duty}")
    print(f"\nenable duty in {arguments.duty}")
    print(f"{'gate':32} {'enabled':>10} {'cycles':>10} {'duty %':>8}")
    for gate, enabled, cycles in sorted(duties[arguments.duty]):
        print(f"{gate:32} {int(enabled):>10} {int(cycles):>10} {100.0 * int(enabled) / max(int(cycles), 1):>8.2f}")
    print()

# duty limits
over = []
if arguments.duty_limits:
    if not arguments.duty:
        sys.exit("--duty-limits needs --duty")
    limits = {}
    for line in open(arguments.duty_limits):
        words = line.split("#")[0].split()
        if words:
            limits[words[0]] = float(words[1])
    measured = {gate: 100.0 * int(enabled) / max(int(cycles), 1) for gate, enabled, cycles in duties[arguments.duty]}
    if sorted(limits) != sorted(measured):
        sys.exit(f"duty limits name {sorted(limits)}, the run counted {sorted(measured)}")
    for gate, limit in sorted(limits.items()):
        if measured[gate] > limit:
            over.append(gate)
            print(f"duty over its limit: {gate} {measured[gate]:.2f}% against {limit:.2f}%")
    print(f"duty limits: {len(limits) - len(over)} of {len(limits)} gates within")

runs = len(arguments.logs)
if arguments.expect == "clean":
    failed = sorted(set(unreadable + output_runs + bank_runs))
    print(f"{runs - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed or over or totals["reads"] == 0 else 0)
if unreadable:
    sys.exit(f"runs without a complete result: {' '.join(unreadable)}")
if arguments.expect == "duty-over":
    found = over
else:
    found = output_runs if arguments.expect == "output-differences" else bank_runs
if arguments.expect == "duty-over":
    print(f"duty-over at {len(found)} of {arguments.gates} gates: {' '.join(found) or 'none'}")
else:
    print(f"{arguments.expect} in {len(found)} of {runs} runs: {' '.join(found) or 'none'}")
sys.exit(0 if found else 1)
