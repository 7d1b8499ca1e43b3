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


def middle(row):
    return (float(row["early_ps"]) + float(row["late_ps"])) / 2


def parse_limits(items):
    limits = {}
    for item in items:
        name, _, value = item.rpartition("=")
        limits[name or "*"] = float(value)
    return limits


def block_spans(items):
    """Per instance and corner, the earliest and latest middle arrival and the
    latest late arrival of the flops inside a block, from the block's own table."""
    spans = {}
    for item in items:
        names, _, path = item.partition("=")
        inside = collections.defaultdict(list)
        for row in read_table(path):
            if row["kind"] == "flop":
                inside[row["corner"]].append((middle(row), float(row["late_ps"])))
        span = {corner: (min(m for m, _ in rows), max(m for m, _ in rows), max(l for _, l in rows))
                for corner, rows in inside.items()}
        for name in names.split(","):
            spans[name] = span
    return spans


def main():
    parser = argparse.ArgumentParser(description="Insertion delay to every flop and macro, and skew among the flops.")
    parser.add_argument("table", help="clock table of a stage: corner, pin, kind, port, early_ps, late_ps, clock")
    parser.add_argument("--insertion", action="append", default=[],
                        help="ps, latest arrival at any sink; CLOCK=PS for one clock (default %g)" % INSERTION_PS)
    parser.add_argument("--skew", type=float, default=SKEW_PS, help="ps, spread of each clock's flops' mean arrivals")
    parser.add_argument("--block", action="append", default=[],
                        help="INSTANCES=TABLE: a hardened block's own clock table, whose flops are added behind "
                             "each listed instance's clock pin, so that insertion and skew are flat")
    parser.add_argument("--related", action="append", default=[],
                        help="CLOCK,CLOCK=PS: the two clocks' mean flop arrivals lie within PS")
    args = parser.parse_args()

    insertion = parse_limits(args.insertion)
    insertion.setdefault("*", INSERTION_PS)
    spans = block_spans(args.block)
    rows = read_table(args.table)
    if not rows:
        sys.exit("check_clock_tree: the table is empty")

    # Group sinks by corner and clock, with blocks' flops behind their pins
    groups = collections.defaultdict(list)
    for row in rows:
        clock = row.get("clock") or "*"
        instance = row["pin"].rsplit("/", 1)[0]
        if row["kind"] == "block" and instance in spans:
            if row["corner"] not in spans[instance]:
                sys.exit(f"check_clock_tree: the table of {instance} has no corner {row['corner']}")
            earliest, latest, late = spans[instance][row["corner"]]
            for label, offset, behind in (("earliest", earliest, earliest), ("latest", latest, late)):
                groups[row["corner"], clock].append({"pin": f"{instance}/({label} flop inside)", "kind": "flop",
                                                     "middle": middle(row) + offset,
                                                     "late": float(row["late_ps"]) + behind})
            continue
        groups[row["corner"], clock].append({"pin": row["pin"], "kind": row["kind"], "middle": middle(row),
                                             "late": float(row["late_ps"])})

    failed = False
    means = {}
    for (corner, clock), sinks in sorted(groups.items()):
        flops = [sink for sink in sinks if sink["kind"] == "flop"]
        if not flops:
            continue
        limit = insertion.get(clock, insertion["*"])
        latest = max(sinks, key=lambda sink: sink["late"])
        middles = [sink["middle"] for sink in flops]
        skew = max(middles) - min(middles)
        means[corner, clock] = sum(middles) / len(middles)
        macros = [sink["middle"] for sink in sinks if sink["kind"] == "macro"]
        lead = means[corner, clock] - sum(macros) / len(macros) if macros else 0.0
        insertion_ok = latest["late"] <= limit
        skew_ok = skew <= args.skew
        failed |= not (insertion_ok and skew_ok)
        label = corner if clock == "*" else f"{corner} {clock}"
        print(f"check_clock_tree: {label}: insertion {latest['late']:.1f} ps at {latest['pin']} "
              f"({'pass' if insertion_ok else 'FAIL'}, limit {limit:g}), "
              f"skew {skew:.1f} ps over {len(flops)} flops ({'pass' if skew_ok else 'FAIL'}, limit {args.skew:g}), "
              f"macros {lead:.1f} ps ahead of the mean flop")

    # Related clocks arrive together
    for item in args.related:
        pair, _, value = item.partition("=")
        first, second = pair.split(",")
        for corner in sorted({corner for corner, _ in means}):
            if (corner, first) not in means or (corner, second) not in means:
                print(f"check_clock_tree: {corner}: {first} or {second} has no flop (FAIL)")
                failed = True
                continue
            gap = means[corner, second] - means[corner, first]
            ok = abs(gap) <= float(value)
            failed |= not ok
            print(f"check_clock_tree: {corner}: {second} flops {gap:+.1f} ps from {first} flops "
                  f"({'pass' if ok else 'FAIL'}, limit {float(value):g})")

    print(f"check_clock_tree: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
