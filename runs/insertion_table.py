#!/usr/bin/env python3
"""Clock insertion table of the integration notes, from the flat timing check.

Reads the clock tables that the flat timing check writes at SS and FF
(build/checks/flat/func.slow.clocks.tsv, func.fast.clocks.tsv) and the top's
final clock table (build/tagus_prm/reports/final.clocks.tsv), which marks the
registers that meet the ports, and prints the rows of the integration notes'
insertion delay table as reStructuredText list-table rows:

    runs/insertion_table.py build/checks/flat build/tagus_prm/reports/final.clocks.tsv

Ranges are the latest arrivals; port register rows give the mean of early and
late arrival and the largest distance from that mean. A missing table, a row
it cannot read or an empty group stops it with an error.
"""
import csv
import sys
from pathlib import Path


def read(path):
    if not path.is_file():
        sys.exit(f"insertion_table: {path} is missing")
    with open(path, newline="") as f:
        rows = list(csv.DictReader(f, delimiter="\t"))
    if not rows:
        sys.exit(f"insertion_table: {path} holds no row")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        sys.exit(f"insertion_table: {path}: unread {key} in {row}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    flat = Path(sys.argv[1])
    top_table = Path(sys.argv[2])
    ports = set()
    for row in read(top_table):
        if row.get("kind") == "flop" and row.get("port") == "1":
            ports.add(row["pin"])
    if not ports:
        sys.exit(f"insertion_table: {top_table} marks no port register")

    groups = [
        ("``clk``", "flops of the top", lambda r: r["level"] == "top" and r["kind"] == "flop" and r["clock"] == "clk"),
        ("``clk``", "flops in the partitions", lambda r: r["level"] != "top" and r["kind"] == "flop"),
        ("``clk``", "plane SRAMs, behind their clock gates", lambda r: r["level"] != "top" and r["kind"] == "macro"),
        ("``clk``", "descriptor SRAMs, behind their clock gates", lambda r: r["level"] == "top" and r["kind"] == "macro"),
        ("``ctl_clk``", "flops", lambda r: r["clock"] == "ctl_clk" and r["kind"] == "flop"),
    ]
    corners = {}
    for corner in ("slow", "fast"):
        path = flat / f"func.{corner}.clocks.tsv"
        corners[corner] = (path, read(path))
    caps = {"``clk``": "595", "``ctl_clk``": "714"}

    print("   * - Clock\n     - Sinks\n     - SS (ps)\n     - FF (ps)\n     - Cap (ps)")
    for clock, name, test in groups:
        cells = []
        count = None
        for corner in ("slow", "fast"):
            path, rows = corners[corner]
            late = [number(r, "late_ps", path) for r in rows if test(r)]
            if not late:
                sys.exit(f"insertion_table: {path}: no sink of {clock} {name}")
            count = len(late)
            cells.append(f"{min(late):.1f} to {max(late):.1f}")
        print(f"   * - {clock}\n     - {count:,} {name}\n     - {cells[0]}\n     - {cells[1]}\n     - {caps[clock]}")
    for clock_name, clock in (("clk", "``clk``"), ("ctl_clk", "``ctl_clk``")):
        cells = []
        count = None
        for corner in ("slow", "fast"):
            path, rows = corners[corner]
            means = [(number(r, "early_ps", path) + number(r, "late_ps", path)) / 2
                     for r in rows if r["level"] == "top" and r["clock"] == clock_name and r["pin"] in ports]
            if not means:
                sys.exit(f"insertion_table: {path}: no port register of {clock_name}")
            count = len(means)
            mean = sum(means) / len(means)
            cells.append(f"{mean:.1f}, all within {max(abs(m - mean) for m in means):.1f}")
        label = "port registers of the top, mean" if clock_name == "clk" else "port registers, mean"
        print(f"   * - {clock}\n     - {count:,} {label}\n     - {cells[0]}\n     - {cells[1]}\n     -")


if __name__ == "__main__":
    main()
