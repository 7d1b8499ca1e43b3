#!/usr/bin/env python3
# Clock insertion delay and skew

import argparse
import collections
import csv
import sys

INSERTION_PS = 250.0
SKEW_PS = 100.0


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description="Insertion delay to every flop and macro, and skew among the flops.")
    parser.add_argument("table", help="clock table of a stage: corner, pin, kind, port, early_ps, late_ps")
    parser.add_argument("--insertion", type=float, default=INSERTION_PS, help="ps, latest arrival at any sink")
    parser.add_argument("--skew", type=float, default=SKEW_PS, help="ps, spread of the flops' mean arrivals")
    args = parser.parse_args()

    rows = read_table(args.table)
    if not rows:
        sys.exit("check_clock_tree: the table is empty")
    by_corner = collections.defaultdict(list)
    for row in rows:
        by_corner[row["corner"]].append(row)

    failed = False
    for corner, sinks in sorted(by_corner.items()):
        latest = max(sinks, key=lambda row: float(row["late_ps"]))
        flops = [row for row in sinks if row["kind"] == "flop"]
        middles = [(float(row["early_ps"]) + float(row["late_ps"])) / 2 for row in flops]
        skew = max(middles) - min(middles)
        macros = [(float(row["early_ps"]) + float(row["late_ps"])) / 2 for row in sinks if row["kind"] == "macro"]
        lead = sum(middles) / len(middles) - sum(macros) / len(macros) if macros else 0.0
        insertion_ok = float(latest["late_ps"]) <= args.insertion
        skew_ok = skew <= args.skew
        failed |= not (insertion_ok and skew_ok)
        print(f"check_clock_tree: {corner}: insertion {float(latest['late_ps']):.1f} ps at {latest['pin']} "
              f"({'pass' if insertion_ok else 'FAIL'}, limit {args.insertion:g}), "
              f"skew {skew:.1f} ps over {len(flops)} flops ({'pass' if skew_ok else 'FAIL'}, limit {args.skew:g}), "
              f"macros {lead:.1f} ps ahead of the mean flop")
    print(f"check_clock_tree: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
