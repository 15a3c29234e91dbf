#!/usr/bin/env python3
"""Summarises a sign-off report.json for the run records: the verdict, setup and hold slack per
mode and corner, and every item that did not pass. It reads the report only; it judges nothing."""
import json
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_summary.py REPORT_JSON")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    print(f"verdict: {report['verdict']}")
    checks = report["checks"]
    if "slack" not in checks:
        sys.exit("the report has no slack check")
    print()
    print(f"{'kind':<8} {'mode':<6} {'corner':<14} {'worst ns':>9} {'missed endpoints':>17} {'sum of misses ns':>17}")
    for item in checks["slack"]["items"]:
        parts = item["name"].split("/")
        # Items of other shapes (pending rows, for one) are listed below with every item that
        # did not pass.
        if len(parts) != 3 or parts[0] not in ("setup", "hold"):
            continue
        kind, mode, corner = parts
        match = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
        if not match:
            sys.exit(f"unparsed slack item: {item['text']}")
        missed = re.search(r"(\d+) of (\d+) endpoints miss, by ([0-9.]+) ns in all", item["text"])
        count = f"{missed.group(1)} of {missed.group(2)}" if missed else "0"
        total = f"-{missed.group(3)}" if missed else "0"
        print(f"{kind:<8} {mode:<6} {corner:<14} {float(match.group(1)):>9.3f} {count:>17} {total:>17}")
    print()
    for name, check in checks.items():
        status = check["status"]
        if status in ("pass", "n/a", "na"):
            continue
        print(f"{status.upper():<6} {name}")
        for item in check.get("items", []):
            if item["status"] != "pass":
                print(f"    {item['name']}: {item['text'][:300]}")


if __name__ == "__main__":
    main()
