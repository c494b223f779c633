#!/usr/bin/env python3
import argparse
import csv
import re
import sys

SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC", "*END")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # each east and west port becomes the pin of the flop that stands for the neighbor
    pins = {}
    with open(args.flops, newline="") as handle:
        for row in csv.DictReader(handle):
            name = row["port"] if row["bit"] == "" else f"{row['port']}[{row['bit']}]"
            pin = "QN" if row["direction"] == "input" else "D"
            pins[name] = (f"{row['flop']}:{pin}", "O" if row["direction"] == "input" else "I")

    with open(args.spef) as handle:
        lines = handle.read().split("\n")

    # nets that reach a port keep the top's name, which is the port's, and all else moves into the instance
    boundary = {}
    net = None
    for line in lines:
        if line.startswith("*D_NET"):
            net = line.split()[1]
        elif line.startswith("*P ") and net is not None:
            boundary[net] = line.split()[1]
            net = None

    prefix = args.instance + "/"

    # ports name the flop pin, mapped names are renamed in the map, and any other pin moves into the instance
    def node(field):
        if field in pins:
            return pins[field][0]
        base, colon, rest = field.partition(":")
        if colon and not base.startswith("*"):
            return f"{boundary[base]}:{rest}" if base in boundary else prefix + field
        return field

    out = []
    section = None
    joined = set()
    for line in lines:
        fields = line.split()
        if not fields:
            out.append(line)
            continue
        head = fields[0]
        if head == "*DESIGN":
            out.append(f'*DESIGN "{args.top}"')
        elif head == "*D_NET" and not fields[1].startswith("*"):
            section = head
            name = boundary.get(fields[1], prefix + fields[1])
            out.append(" ".join([head, name] + fields[2:]))
        elif head in ("*NAME_MAP", "*PORTS", "*D_NET") or head in SECTIONS:
            section = head
            out.append(line)
        elif section == "*NAME_MAP" and re.match(r"\*\d+$", head):
            name = fields[1]
            out.append(f"{head} {boundary[head]}" if head in boundary else f"{head} {prefix}{name}")
        elif section == "*PORTS":
            if head not in pins:
                out.append(line)
        elif section == "*CONN" and head == "*I" and not fields[1].startswith("*"):
            out.append(" ".join(["*I", prefix + fields[1]] + fields[2:]))
        elif section == "*CONN" and head == "*P":
            if fields[1] in pins:
                pin, direction = pins[fields[1]]
                joined.add(fields[1])
                out.append(f"*I {pin} {direction}")
            else:
                out.append(line)
        elif section in ("*CAP", "*RES"):
            out.append(" ".join(node(field) for field in fields))
        else:
            out.append(line)

    missing = sorted(set(pins) - joined)
    if missing:
        print(f"{args.spef}: no parasitics for {', '.join(missing[:5])}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"{len(joined)} boundary nets joined to the top's flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
