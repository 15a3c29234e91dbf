#!/usr/bin/env python3
import argparse
import sys

COLUMNS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        if tuple(header) != ("port", "direction") + COLUMNS:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != len(header):
                sys.exit(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            values = {}
            for column, text in zip(COLUMNS, fields[2:]):
                try:
                    values[column] = None if text == "none" else float(text)
                except ValueError:
                    sys.exit(f"{path} line {number}: {column} is {text!r}")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        sys.exit(f"{path}: no ports")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns, on every compared slack")
    parser.add_argument("--label", default="")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if the tables disagree")
    args = parser.parse_args()

    flat = read_table(args.flat)
    model = read_table(args.model)
    errors = [f"{port} is only in the flat table" for port in sorted(set(flat) - set(model))]
    errors += [f"{port} is only in the model table" for port in sorted(set(model) - set(flat))]

    # Groups: inputs' setup and hold, outputs' setup. The model's clock-to-output is the late one
    # only, so an output's hold is listed beside the flat early arrival but not held to the tolerance.
    groups = {}
    for port in sorted(set(flat) & set(model)):
        direction, flat_values = flat[port]
        if model[port][0] != direction:
            errors.append(f"{port} is {direction} in the flat table and {model[port][0]} in the model")
            continue
        model_values = model[port][1]
        for column in COLUMNS:
            kind = column.split("_")[0]
            group = f"{direction} {kind}"
            compared = not (direction == "output" and kind == "hold")
            entry = groups.setdefault(group, {"compared": compared, "count": 0, "none": 0, "worst": (0.0, "")})
            first, second = flat_values[column], model_values[column]
            if first is None and second is None:
                entry["none"] += 1
                continue
            if first is None or second is None:
                errors.append(f"{port} {column}: flat {first}, model {second}")
                continue
            difference = second - first
            entry["count"] += 1
            if abs(difference) > abs(entry["worst"][0]):
                entry["worst"] = (difference, f"{port} {column}")
            if compared and abs(difference) > args.tolerance:
                errors.append(f"{port} {column}: flat {first:.4f}, model {second:.4f}, "
                              f"difference {difference:+.4f} ns over {args.tolerance:.3f}")

    for group, entry in sorted(groups.items()):
        if entry["compared"] and not entry["count"]:
            errors.append(f"{group}: no slack to compare")
    if not groups:
        errors.append("no port in both tables")

    print(f"{args.label} model {args.model} against flat {args.flat}, tolerance {args.tolerance:.3f} ns")
    print(f"{'group':<14} {'held':<5} {'slacks':>7} {'no path':>8} {'largest model - flat':>21}  at")
    for group in sorted(groups):
        entry = groups[group]
        difference, where = entry["worst"]
        print(f"{group:<14} {'yes' if entry['compared'] else 'no':<5} {entry['count']:>7} {entry['none']:>8} "
              f"{difference:>+21.4f}  {where}")
    for error in errors[:40]:
        print("FAIL " + error)
    if len(errors) > 40:
        print(f"... and {len(errors) - 40} more")
    print(f"{len(errors)} differences, {'refused' if errors else 'passed'}")
    if args.expect_fail:
        sys.exit(0 if errors else 1)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
