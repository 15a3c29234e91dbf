#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLIES = {"vccd1": ("primary_power", "VPWR"), "vssd1": ("primary_ground", "VGND")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()

    # write_timing_model gives the supplies as plain inputs without capacitance. They become
    # pg_pins, so that a chip netlist with supply connections links and the pins are not timed.
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;\s*$", text, re.M)
    if not voltage:
        sys.exit(f"{args.liberty}: no nom_voltage")
    maps = f'\n  voltage_map ("VPWR", {voltage.group(1)});\n  voltage_map ("VGND", 0.0);'
    text = text[:voltage.end()] + maps + text[voltage.end():]
    for name, (kind, rail) in SUPPLIES.items():
        pattern = r'pin\("%s"\)\s*\{\s*direction\s*:\s*input\s*;\s*capacitance\s*:\s*0\.0+\s*;\s*\}' % name
        replacement = f'pg_pin("{name}") {{\n      pg_type : {kind};\n      voltage_name : "{rail}";\n    }}'
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"{args.liberty}: {count} plain input pins {name}, 1 expected")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
