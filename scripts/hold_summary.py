#!/usr/bin/env python3
"""Summary of the hold buffer strings by the pin they pad.

Usage: hold_summary.py HOLD_ENDS_TSV

Reads the table of scripts/hold_breakdown.tcl. The slack before repair is
each end's slack less the delay of its string, at each corner, and the corner
whose hold called for the string is the one where that is lower. The skew of
a padded shift path is the capture flop's clock arrival less the launch
flop's, at the fast corner and without derating.
"""

import collections
import csv
import statistics
import sys

COLUMNS = ["head", "buffers", "end_kind", "end", "slack_slow_ps", "slack_fast_ps", "delay_slow_ps",
           "delay_fast_ps", "skew_ps"]


def number(text):
    return None if text == "NA" else float(text)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    print(f"hold summary: reading {path}", flush=True)
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                sys.exit(f"hold summary: FAIL {path} has the columns {reader.fieldnames}")
            rows = list(reader)
    except OSError as error:
        sys.exit(f"hold summary: FAIL cannot read {path} ({error})")
    if not rows:
        sys.exit(f"hold summary: FAIL {path} has no strings")

    groups = collections.defaultdict(list)
    untimed = 0
    for row in rows:
        try:
            values = [number(row[name]) for name in COLUMNS[4:8]]
        except ValueError:
            sys.exit(f"hold summary: FAIL cannot parse the row of {row['head']}")
        if None in values:
            untimed += 1
            continue
        slow, fast, delay_slow, delay_fast = values
        before_slow = slow - delay_slow
        before_fast = fast - delay_fast
        groups[row["end_kind"]].append((int(row["buffers"]), before_slow, before_fast, min(slow, fast),
                                        number(row["skew_ps"])))

    print(f"{'end':14s} {'strings':>7s} {'buffers':>7s} {'fast':>6s} {'slow':>6s} "
          f"{'before, median':>14s} {'before, 10%':>11s} {'now, median':>11s} {'skew, median':>12s} {'skew, 90%':>9s}")
    for kind, entries in sorted(groups.items(), key=lambda item: -len(item[1])):
        before = sorted(min(entry[1], entry[2]) for entry in entries)
        fast = sum(1 for entry in entries if entry[2] <= entry[1])
        skews = sorted(entry[4] for entry in entries if entry[4] is not None)
        skew_text = f"{statistics.median(skews):12.1f} {skews[int(0.9 * len(skews))]:9.1f}" if skews else ""
        print(f"{kind:14s} {len(entries):7d} {sum(entry[0] for entry in entries):7d} {fast:6d} "
              f"{len(entries) - fast:6d} {statistics.median(before):14.1f} {before[len(before) // 10]:11.1f} "
              f"{statistics.median(entry[3] for entry in entries):11.1f} {skew_text}")
    print(f"hold summary: {len(rows)} strings, {untimed} with no timed path through their end")


if __name__ == "__main__":
    main()
