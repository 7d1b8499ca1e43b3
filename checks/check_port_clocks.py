#!/usr/bin/env python3
# Port register clock arrivals

import argparse
import collections
import csv
import sys

SPREAD_PS = 30.0


def main():
    parser = argparse.ArgumentParser(description="Registers on port paths arrive within a bound of their clock's "
                                                 "mean flop arrival.")
    parser.add_argument("table", help="clock table of a stage: corner, pin, kind, port, early_ps, late_ps, clock")
    parser.add_argument("--spread", type=float, default=SPREAD_PS, help="ps from the mean, at every corner")
    args = parser.parse_args()

    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    groups = collections.defaultdict(list)
    for row in rows:
        if row["kind"] == "flop":
            groups[row["corner"], row.get("clock") or "*"].append(
                (row["pin"], row["port"] == "1", (float(row["early_ps"]) + float(row["late_ps"])) / 2))
    if not groups:
        sys.exit("check_port_clocks: the table holds no flop")

    # Each clock's port registers against that clock's mean
    failed = False
    corners = collections.defaultdict(int)
    for (corner, clock), flops in sorted(groups.items()):
        label = corner if clock == "*" else f"{corner} {clock}"
        mean = sum(time for _, _, time in flops) / len(flops)
        ports = [(abs(time - mean), pin, time) for pin, port, time in flops if port]
        corners[corner] += len(ports)
        if not ports:
            print(f"check_port_clocks: {label}: no port register")
            continue
        off, pin, time = max(ports)
        over = sum(gap > args.spread for gap, _, _ in ports)
        ok = off <= args.spread
        failed |= not ok
        print(f"check_port_clocks: {label}: {len(ports)} port registers, mean arrival {mean:.1f} ps, "
              f"farthest {pin} at {time:.1f} ps, {off:.1f} ps off ({'pass' if ok else 'FAIL'}, limit {args.spread:g}); "
              f"{over} over")
    for corner, count in sorted(corners.items()):
        if not count:
            print(f"check_port_clocks: {corner}: no port register at all")
            failed = True
    print(f"check_port_clocks: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
