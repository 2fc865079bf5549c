#!/usr/bin/env python3
"""Static drop of each rail as a sign-off run reports it.

Usage: drop_by_rail.py REPORT_JSON [--limit PCT] [--rails VDD,VDD_TEL,VSS]

Bad input, seen to fail: tests/cases/drop_report_high.json
(make check-drop-case).
"""

import argparse
import json
import re
import sys

ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)(?:, ([0-9.]+) mV at (.*))?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=2.4)
    parser.add_argument("--rails", default="VDD,VDD_TEL,VSS")
    args = parser.parse_args()

    # Read the run's drop items
    print(f"drop: reading {args.report}")
    try:
        with open(args.report, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"drop: FAIL cannot read the report ({error})")
        return 1
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        print("drop: FAIL the report holds no ir check with items")
        return 1
    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            print(f"drop: FAIL cannot parse item {name}: {item.get('text')!r}")
            return 1
        drops[name[len("drop/"):]] = (float(match.group(1)), match.group(3), match.group(4))

    # Compare each rail with the limit
    failures = 0
    for rail in args.rails.split(","):
        if rail not in drops:
            print(f"drop: FAIL no drop reported for {rail}")
            failures += 1
            continue
        percent, millivolts, where = drops[rail]
        verdict = "pass" if percent <= args.limit else "FAIL"
        detail = f", {millivolts} mV at {where}" if millivolts else ""
        print(f"drop: {rail} {percent:.2f}% (limit {args.limit}%){detail}: {verdict}")
        failures += verdict == "FAIL"
    if failures:
        print(f"drop: FAIL {failures} rails over {args.limit}% or missing")
        return 1
    print(f"drop: PASS {len(args.rails.split(','))} rails within {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
