#!/usr/bin/env python3
"""Clock-tree power from sign-off's instance power table (signoff/power/instances.tsv of a build):
the total of the clock buffers, clock inverters, clock delay cells and clock gates of the trees, by
cell kind, beside the total over every instance in the table. Repairs also use clock buffers and
inverters on signal nets; those are told by their names (the repair's wire, max_length, place,
split, load_slew, rebuffer and hold prefixes, and synthesis's _NNN_ names) and counted apart. The table leaves out the SRAMs' stated power
that sign-off's power total adds, so its total is below that figure. It reads the table only."""
import csv
import re
import sys

KINDS = (("clock buffers", "__clkbuf_"), ("clock inverters", "__clkinv"),
         ("clock delay cells", "__clkdlybuf"), ("clock gates", "__sdlclkp"))


SIGNAL = re.compile(r"^(wire|max_length|place|split|load_slew|rebuffer|hold|_\d)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_power.py INSTANCES_TSV")
    totals = {label: [0, 0.0] for label, _ in KINDS}
    signal = [0, 0.0]
    everything = 0.0
    rows = 0
    with open(sys.argv[1]) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                power = float(row["total_w"])
                cell = row["cell"]
            except (KeyError, TypeError, ValueError):
                sys.exit(f"unreadable row {rows + 2} of {sys.argv[1]}")
            rows += 1
            everything += power
            for label, pattern in KINDS:
                if pattern in cell:
                    if SIGNAL.match(row["instance"]):
                        signal[0] += 1
                        signal[1] += power
                    else:
                        totals[label][0] += 1
                        totals[label][1] += power
    if not rows:
        sys.exit(f"no rows in {sys.argv[1]}")
    for label, (count, power) in totals.items():
        print(f"{label:<18} {count:6d} cells {power * 1e3:8.2f} mW")
    clock = sum(power for _, power in totals.values())
    print(f"{'clock tree':<18} {sum(c for c, _ in totals.values()):6d} cells {clock * 1e3:8.2f} mW")
    print(f"{'on signal nets':<18} {signal[0]:6d} cells {signal[1] * 1e3:8.2f} mW (clock cells that repairs placed)")
    print(f"{'all instances':<18} {rows:6d} cells {everything * 1e3:8.2f} mW")


if __name__ == "__main__":
    main()
