#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")


def lef_pins(path, macro):
    pins = {}
    supplies = set()
    inside = False
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = None
            elif words[0] == "DIRECTION" and pin:
                pins[pin] = words[1].lower()
            elif words[0] == "USE" and pin and words[1] in SUPPLY_USES:
                supplies.add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not pins:
        sys.exit(f"{path}: no pins of macro {macro}")
    return {name: direction for name, direction in pins.items() if name not in supplies}, supplies


def liberty_pins(path, cell):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not match:
        sys.exit(f"{path}: no cell {cell}")
    pins = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^{}]*)', text[match.end():]):
        direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
        if not direction:
            sys.exit(f"{path}: pin {pin.group(1)} has no direction")
        pins[pin.group(1)] = direction.group(1)
    if not pins:
        sys.exit(f"{path}: cell {cell} has no pins")
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', text[match.end():]))
    return pins, supplies


def ports(pins):
    grouped = {}
    for name, direction in pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = grouped.setdefault(base, [direction, set()])
        if index is not None:
            entry[1].add(index)
    return grouped


def wrapper(cell, top, grouped):
    names = sorted(grouped)
    lines = [f"module {top} ({', '.join(names)});"]
    for name in names:
        direction, bits = grouped[name]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += ["", f"  {cell} u_block (\n    {connections}\n  );", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--cell", default="cavity_feedforward")
    parser.add_argument("--top", default="chip_top")
    parser.add_argument("--out")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if the views disagree")
    args = parser.parse_args()

    pins, supplies = lef_pins(args.lef, args.cell)
    errors = []
    for path in args.liberty:
        library, library_supplies = liberty_pins(path, args.cell)
        if library_supplies != supplies:
            errors.append(f"{path}: supply pins {sorted(library_supplies)}, the LEF has {sorted(supplies)}")
        for name in sorted(set(pins) - set(library)):
            errors.append(f"{path}: LEF pin {name} is missing")
        for name in sorted(set(library) - set(pins)):
            errors.append(f"{path}: pin {name} is not in the LEF")
        for name in sorted(set(pins) & set(library)):
            if pins[name] != library[name]:
                errors.append(f"{path}: {name} is {library[name]}, the LEF says {pins[name]}")
        print(f"{path}: {len(library)} signal and {len(library_supplies)} supply pins against "
              f"{len(pins)} and {len(supplies)} in the LEF")

    for error in errors[:40]:
        print("FAIL " + error)
    if len(errors) > 40:
        print(f"... and {len(errors) - 40} more")
    print(f"{len(errors)} differences, {'refused' if errors else 'passed'}")
    if args.expect_fail:
        sys.exit(0 if errors else 1)
    if errors:
        sys.exit(1)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(wrapper(args.cell, args.top, ports(pins)))
        print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
