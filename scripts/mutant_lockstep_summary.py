#!/usr/bin/env python3
import pathlib
import re
import sys

name = sys.argv[1]
logs = sorted(pathlib.Path(path) for path in sys.argv[2:])
totals = {}
core_cycles = 0
output_differences = 0
failed = []
shortest_gap = None
shortest_fill = None
resets_in_pass = 0

for log in logs:
    text = log.read_text(errors="replace")
    run = log.stem.removeprefix("run-")
    bench = "BENCH PASS" if re.search(r"^BENCH PASS$", text, re.MULTILINE) else "no BENCH PASS"
    cycles = re.search(r"^lockstep: (\d+) core and (\d+) fabric cycles, (\d+) core and (\d+) fabric output differences", text, re.MULTILINE)
    state = re.search(r"^lockstep: state differed in (.*) cycles$", text, re.MULTILINE)
    situations = re.search(r"^lockstep: shortest gap between passes (-?\d+) cycles, shortest from pass_on to the first accumulate (-?\d+), core resets with a pass on and another queued (\d+)", text, re.MULTILINE)
    if not (cycles and state and situations):
        print(f"{name} {run}: {bench}, no lockstep count")
        failed.append(run)
        continue
    differences = int(cycles.group(3)) + int(cycles.group(4))
    core_cycles += int(cycles.group(1))
    output_differences += differences
    for part in state.group(1).split(", "):
        register, count = part.rsplit(" ", 1)
        totals[register] = totals.get(register, 0) + int(count)
    gap, fill = int(situations.group(1)), int(situations.group(2))
    if gap >= 0:
        shortest_gap = gap if shortest_gap is None else min(shortest_gap, gap)
    if fill >= 0:
        shortest_fill = fill if shortest_fill is None else min(shortest_fill, fill)
    resets_in_pass += int(situations.group(3))
    print(f"{name} {run}: {bench}, {cycles.group(1)} core cycles, {differences} output differences")
    if bench != "BENCH PASS" or differences:
        failed.append(run)

print(f"{name}: {len(logs)} runs, {core_cycles} core cycles, {output_differences} output differences, {len(failed)} runs failed")
print(f"{name}: state differed in " + ", ".join(f"{register} {count}" for register, count in totals.items()) + " cycles")
print(f"{name}: shortest gap between passes {shortest_gap}, shortest from pass_on to the first accumulate {shortest_fill}, "
      f"core resets with a pass on and another queued {resets_in_pass}")
sys.exit(1 if failed or not logs else 0)
