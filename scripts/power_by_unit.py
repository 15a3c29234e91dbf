#!/usr/bin/env python3
"""Power by unit from sign-off's instance power table (signoff/power/instances.tsv of a build) and
the units that scripts/cell_units.tcl gives every instance of the same database. The table leaves
out the SRAMs' stated power that sign-off's total adds, so its total is below that figure."""
import csv
import sys
from collections import defaultdict

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_by_unit.py INSTANCES_TSV UNITS_TSV")
    units = {}
    with open(sys.argv[2]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"unreadable line {number} of {sys.argv[2]}")
            # The database escapes some brackets and the table none.
            units[fields[0].replace("\\", "")] = fields[1]
    power = defaultdict(float)
    cells = defaultdict(int)
    rows = 0
    with open(sys.argv[1]) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                total = float(row["total_w"])
                unit = units[row["instance"].replace("\\", "")]
            except KeyError:
                sys.exit(f"row {rows + 2} of {sys.argv[1]}: instance without a unit or field missing")
            except (TypeError, ValueError):
                sys.exit(f"unreadable row {rows + 2} of {sys.argv[1]}")
            rows += 1
            power[unit] += total
            cells[unit] += 1
    if not rows:
        sys.exit(f"no rows in {sys.argv[1]}")
    for unit in sorted(power, key=power.get, reverse=True):
        print(f"{unit:<32} {cells[unit]:7d} cells {power[unit] * 1e3:8.2f} mW")
    print(f"{'all instances':<32} {rows:7d} cells {sum(power.values()) * 1e3:8.2f} mW")


if __name__ == "__main__":
    main()
