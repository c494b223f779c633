#!/usr/bin/env python3
import argparse
import csv
import os
import sys
import tomllib

PARTS = [
    ("sram_clock", "SRAM clk"),
    ("sram_other", "SRAM rest"),
    ("sram_leakage", "SRAM leak"),
    ("sram_fixed", "SRAM fixed"),
    ("tree_internal", "tree"),
    ("gate_internal", "gates"),
    ("clock_wire", "clk wire"),
    ("clock_pins", "clk pins"),
    ("register_clock", "reg clk"),
    ("register_other", "reg rest"),
    ("logic_internal", "logic int"),
    ("logic_switching", "logic sw"),
    ("leakage", "leakage"),
]
TOLERANCE = 0.001


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def unit_of(name):
    head, dot, _ = name.partition(".")
    return head if dot and head.startswith("u_") else "top"


def sink_unit(name):
    if name.startswith("port:"):
        return "top"
    return unit_of(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--split", required=True, help="folder written by power_split.tcl")
    parser.add_argument("--signoff-instances", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # inputs
    names = ["instances.tsv", "nets.tsv", "enables.tsv"]
    paths = [os.path.join(args.split, name) for name in names] + [args.signoff_instances, args.limits]
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"can't read {path}")
    rows = {row["instance"]: row for row in read_tsv(paths[0])}
    nets = read_tsv(paths[1])
    enables = read_tsv(paths[2])
    signoff = {row["instance"]: row for row in read_tsv(args.signoff_instances)}
    with open(args.limits, "rb") as handle:
        fixed_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    # the split must cover the sign-off's instances, and add up to its total
    missing = sorted(set(signoff) - set(rows))
    extra = sorted(set(rows) - set(signoff))
    if missing or extra:
        fail(f"{len(missing)} sign-off instances not split (such as {missing[:3]}), "
             f"{len(extra)} split instances not in the sign-off (such as {extra[:3]})")
    signoff_w = sum(float(row["total_w"]) for row in signoff.values())
    worst = max(signoff, key=lambda name: abs(float(signoff[name]["total_w"]) - sum(
        float(rows[name][column]) for column in ("internal_w", "switching_w", "leakage_w"))))
    worst_w = sum(float(rows[worst][column]) for column in ("internal_w", "switching_w", "leakage_w"))

    # connectivity
    loads = {}
    clock_loads = {}
    for net in nets:
        targets = net["loads"].split()
        for driver in net["driver"].split():
            if net["clock"] == "1":
                clock_loads.setdefault(driver, []).extend(targets)
            else:
                loads.setdefault(driver, []).extend(targets)
    kind = {name: row["class"] for name, row in rows.items()}

    # clock cells take the units of the sinks below them
    clock_units = {}

    def sinks_below(name):
        if name in clock_units:
            return clock_units[name]
        clock_units[name] = set()
        found = set()
        for target in clock_loads.get(name, []):
            target_kind = kind.get(target)
            if target_kind in ("clock_tree", "clock_gate"):
                found |= sinks_below(target)
            elif target_kind in ("register", "macro"):
                found.add(unit_of(target))
        clock_units[name] = found
        return found

    # logic takes the units of the registers, SRAMs, clock gates and ports that its
    # outputs reach first
    cone_units = {}

    def cone(start):
        stack = [(start, iter(loads.get(start, [])))]
        cone_units[start] = None
        found = {start: set()}
        while stack:
            name, targets = stack[-1]
            step = next(targets, None)
            if step is None:
                stack.pop()
                cone_units[name] = found.pop(name)
                if stack:
                    found[stack[-1][0]] |= cone_units[name]
                continue
            target_kind = kind.get(step)
            if target_kind in ("logic", "clock_tree") and not step.startswith("port:"):
                if step in cone_units:
                    if cone_units[step] is not None:
                        found[name] |= cone_units[step]
                    continue
                cone_units[step] = None
                found[step] = set()
                stack.append((step, iter(loads.get(step, []))))
            else:
                found[name].add(sink_unit(step))
        return cone_units[start]

    def unit_label(units):
        if len(units) == 1:
            return next(iter(units))
        return "shared" if units else "top"

    # parts by unit
    table = {}
    shared_count = {"logic": 0, "clock": 0}
    for name, row in rows.items():
        internal = float(row["internal_w"])
        switching = float(row["switching_w"])
        leakage = float(row["leakage_w"])
        clock_pin = float(row["clock_pin_w"])
        cls = row["class"]
        if cls == "macro":
            unit = unit_of(name)
            parts = {"sram_clock": clock_pin, "sram_other": internal - clock_pin + switching,
                     "sram_leakage": leakage}
            if row["cell"] not in fixed_mw:
                fail(f"the limits give no fixed power for the macro {row['cell']}")
            parts["sram_fixed"] = fixed_mw[row["cell"]] * 1e-3
        elif cls in ("clock_tree", "clock_gate"):
            units = sinks_below(name)
            unit = unit_label(units)
            shared_count["clock"] += unit == "shared"
            wire = float(row["clock_wire_f"])
            pins = float(row["clock_pin_f"])
            wire_share = wire / (wire + pins) if wire + pins > 0 else 0.0
            parts = {"tree_internal" if cls == "clock_tree" else "gate_internal": internal,
                     "clock_wire": switching * wire_share, "clock_pins": switching * (1 - wire_share),
                     "leakage": leakage}
        elif cls == "register":
            unit = unit_of(name)
            parts = {"register_clock": clock_pin, "register_other": internal - clock_pin + switching,
                     "leakage": leakage}
        elif cls == "logic":
            unit = unit_label(cone_units[name] if cone_units.get(name) is not None else cone(name))
            shared_count["logic"] += unit == "shared"
            parts = {"logic_internal": internal, "logic_switching": switching, "leakage": leakage}
        elif cls == "physical":
            unit = "top"
            parts = {"leakage": internal + switching + leakage}
        else:
            fail(f"{name} has the unknown class {cls}")
        for part, watts in parts.items():
            table.setdefault(part, {}).setdefault(unit, 0.0)
            table[part][unit] += watts

    absent = [part for part, _ in PARTS if sum(table.get(part, {}).values()) <= 0.0]
    if absent:
        fail(f"parts without power: {' '.join(absent)}")

    split_w = sum(sum(units.values()) for part, units in table.items() if part != "sram_fixed")
    fixed_w = sum(table["sram_fixed"].values())
    error = abs(split_w - signoff_w) / signoff_w
    verdict = "PASS" if error <= TOLERANCE else "FAIL"

    # enables and the registers behind each clock gate
    registers = sum(1 for row in rows.values() if row["class"] == "register")
    if not any(kind.get(entry["instance"]) == "clock_gate" for entry in enables):
        fail("no clock gate found")

    # registers below a clock gate, and the power of their clock pins and of the tree
    # between them and the gate
    def registers_below(name):
        count = 0
        watts = 0.0
        for target in clock_loads.get(name, []):
            if kind.get(target) in ("clock_tree", "clock_gate"):
                below, below_watts = registers_below(target)
                row = rows[target]
                count += below
                watts += below_watts + float(row["internal_w"]) + float(row["switching_w"])
            elif kind.get(target) == "register":
                count += 1
                watts += float(rows[target]["clock_pin_w"])
        return count, watts

    # tables
    units = sorted({unit for part in table.values() for unit in part},
                   key=lambda unit: (unit in ("top", "shared"), unit == "shared", unit))
    headers = [header for _, header in PARTS] + ["total"]
    widths = [max(7, len(header)) for header in headers]
    rule = "=" * 13 + "  " + "  ".join("=" * width for width in widths)
    lines = [rule, f"{'unit (mW)':<13}  " + "  ".join(f"{h:>{w}}" for h, w in zip(headers, widths)), rule]
    for unit in units + ["total"]:
        if unit == "total":
            figures = [sum(table[part].values()) * 1e3 for part, _ in PARTS]
        else:
            figures = [table[part].get(unit, 0.0) * 1e3 for part, _ in PARTS]
        figures.append(sum(figures))
        lines.append(f"{unit:<13}  " + "  ".join(f"{f:>{w}.3f}" for f, w in zip(figures, widths)))
    lines += [rule, ""]

    rule = "=================================  ======  ==========  ==========  ==========  ======  ==========="
    lines += [rule, "instance                           pin     rate (/s)   duty        registers   share   below (mW)", rule]
    for entry in enables:
        below, below_watts = (0, 0.0)
        if kind.get(entry["instance"]) == "clock_gate":
            below, below_watts = registers_below(entry["instance"])
        share = f"{100 * below / registers:.1f}%" if below else ""
        watts = f"{below_watts * 1e3:.3f}" if below else ""
        lines.append(f"{entry['instance']:<33}  {entry['pin']:<6}  {float(entry['rate']):<10.4g}  "
                     f"{float(entry['duty']):<10.4g}  {below if below else '':<10}  {share:<6}  {watts}")
    lines.append(rule)
    lines.append("")
    lines.append(f"registers and latches {registers}, logic cells shared between units {shared_count['logic']}, "
                 f"clock cells shared {shared_count['clock']}")
    lines.append(f"largest difference of one instance: {worst} {worst_w * 1e6:.4f} uW, "
                 f"sign-off {float(signoff[worst]['total_w']) * 1e6:.4f} uW")
    lines.append(f"split {split_w * 1e3:.3f} mW, sign-off instances {signoff_w * 1e3:.3f} mW, "
                 f"difference {100 * error:.4f}% (limit {100 * TOLERANCE:.1f}%)")
    lines.append(f"with the fixed SRAM figure {fixed_w * 1e3:.3f} mW: split {(split_w + fixed_w) * 1e3:.3f} mW, "
                 f"sign-off {(signoff_w + fixed_w) * 1e3:.3f} mW")
    lines.append(f"{verdict} total")

    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
