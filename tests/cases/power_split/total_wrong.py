import csv
import sys

# the first SRAM counts twice in the sign-off's total
source, target = sys.argv[1:3]
with open(source, newline="") as handle:
    rows = list(csv.reader(handle, delimiter="\t"))
macro = next(row for row in rows[1:] if row[1].startswith("fakeram"))
macro[5] = repr(2 * float(macro[5]))
with open(target, "w", newline="") as handle:
    csv.writer(handle, delimiter="\t", lineterminator="\n").writerows(rows)
print(f"{macro[0]} doubled to {float(macro[5]) * 1e3:.3f} mW")
