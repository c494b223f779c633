#!/usr/bin/env python3
import argparse
import csv
import sys


def worst_by_port(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise SystemExit(f"FAIL input: {path}: {error.strerror}")
    if not rows:
        raise SystemExit(f"FAIL input: {path} has no paths")
    ports = {}
    untimed = set()
    for row in rows:
        untimed.update((row["flop"], key) for key in ("setup_ps", "hold_ps") if row[key] == "none")
        slacks = tuple(None if row[key] == "none" else float(row[key]) for key in ("setup_ps", "hold_ps"))
        known = ports.get(row["port"], (None, None))
        ports[row["port"]] = tuple(min(filter(lambda value: value is not None, pair), default=None)
                                   for pair in zip(known, slacks))
    return ports, untimed


def shown(value):
    return f"{'none':>10}" if value is None else f"{value:10.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "LIBERTY_CSV", "FLAT_CSV"))
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    lines = [f"{'port':<16} {'corner':<6} {'setup lib':>10} {'setup flat':>10} {'diff':>7} "
             f"{'hold lib':>10} {'hold flat':>10} {'diff':>7}"]
    failed = False
    for corner, liberty_csv, flat_csv in args.corner:
        liberty, liberty_untimed = worst_by_port(liberty_csv)
        flat, flat_untimed = worst_by_port(flat_csv)
        if set(liberty) != set(flat):
            print(f"FAIL timing.{corner}: the runs timed different ports "
                  f"({', '.join(sorted(set(liberty) ^ set(flat)))})")
            failed = True
            continue

        worst = {"setup": (0.0, ""), "hold": (0.0, "")}
        beyond = [f"{flop} {key[:-3]} timed in one run only"
                  for flop, key in sorted(liberty_untimed ^ flat_untimed)]
        for port in sorted(flat):
            row = [f"{port:<16} {corner:<6}"]
            for check, lib_slack, flat_slack in zip(("setup", "hold"), liberty[port], flat[port]):
                if lib_slack is None and flat_slack is None:
                    row.append(f"{shown(None)} {shown(None)} {'':>7}")
                    continue
                if lib_slack is None or flat_slack is None:
                    beyond.append(f"{port} {check} timed in one run only")
                    row.append(f"{shown(lib_slack)} {shown(flat_slack)} {'':>7}")
                    continue
                diff = lib_slack - flat_slack
                row.append(f"{lib_slack:10.2f} {flat_slack:10.2f} {diff:7.2f}")
                if abs(diff) > abs(worst[check][0]):
                    worst[check] = (diff, port)
                if abs(diff) > args.tolerance:
                    beyond.append(f"{port} {check} {diff:+.2f} ps")
            lines.append(" ".join(row))

        summary = ", ".join(f"{check} {diff:+.2f} ps ({port or 'all ports'})"
                            for check, (diff, port) in worst.items())
        print(f"worst Liberty-to-flat difference at {corner}: {summary}")
        if beyond:
            failed = True
            print(f"FAIL timing.{corner}: beyond {args.tolerance:g} ps: {'; '.join(beyond)}")
        else:
            print(f"PASS timing.{corner}: {len(flat)} ports within {args.tolerance:g} ps")

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
