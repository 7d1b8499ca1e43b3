#!/usr/bin/env python3
# Port register clock arrivals

import argparse
import collections
import csv
import sys

SPREAD_PS = 30.0


def main():
    parser = argparse.ArgumentParser(description="Registers on port paths arrive within a bound of the flops' mean arrival.")
    parser.add_argument("table", help="clock table of a stage: corner, pin, kind, port, early_ps, late_ps")
    parser.add_argument("--spread", type=float, default=SPREAD_PS, help="ps from the mean, at every corner")
    args = parser.parse_args()

    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    by_corner = collections.defaultdict(list)
    for row in rows:
        if row["kind"] == "flop":
            by_corner[row["corner"]].append((row["pin"], row["port"] == "1", (float(row["early_ps"]) + float(row["late_ps"])) / 2))
    if not by_corner:
        sys.exit("check_port_clocks: the table holds no flop")

    failed = False
    for corner, flops in sorted(by_corner.items()):
        mean = sum(time for _, _, time in flops) / len(flops)
        ports = [(abs(time - mean), pin, time) for pin, port, time in flops if port]
        if not ports:
            print(f"check_port_clocks: {corner}: no port register")
            failed = True
            continue
        off, pin, time = max(ports)
        over = sum(gap > args.spread for gap, _, _ in ports)
        ok = off <= args.spread
        failed |= not ok
        print(f"check_port_clocks: {corner}: {len(ports)} port registers, mean arrival {mean:.1f} ps, "
              f"farthest {pin} at {time:.1f} ps, {off:.1f} ps off ({'pass' if ok else 'FAIL'}, limit {args.spread:g}); {over} over")
    print(f"check_port_clocks: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
