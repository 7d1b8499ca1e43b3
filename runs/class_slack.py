#!/usr/bin/env python3
"""Worst setup and hold slack per path class, from sign-off's timing tables.

Reads the endpoint table (sta.tsv) that the sign-off command leaves in
build/signoff/LEVEL/timing/MODE/CORNER and prints, for each path class of
the plan's section "Release 1.6: 1 GHz grade", the worst setup slack at SS
and the worst hold slack at FF, with the endpoint and startpoint of each.
The table holds one path an endpoint, its worst, so a class whose paths are
nowhere the worst at their endpoint is printed as such.
Run records take their per-class tables from its output.

    runs/class_slack.py build/signoff [--mode func] [--folder LEVEL=SUBFOLDER]

--folder reads a level from another subfolder (release 1.5's top was the
ECO configuration, tagus_prm_eco).

A level's table that is missing, or a slack line that it cannot read, stops
it with an error.
"""
import argparse
import csv
import re
import sys
from pathlib import Path

# (class, test on startpoint and endpoint), first match wins
CLASSES = {
    "prm_part": [
        ("find-first into the cand_ registers", lambda s, e: e.startswith("cand_")),
        ("claim ports into the candidate", lambda s, e: s.startswith("claim_")),
        ("rst_n into the synchronous resets", lambda s, e: s == "rst_n"),
        ("command ports into the planes", lambda s, e: s.startswith("cmd_")),
        ("plane SRAM read", lambda s, e: "u_macro/" in s),
        ("into the plane SRAMs (update loop, address)", lambda s, e: "u_macro/" in e),
        ("clock gate enables", lambda s, e: re.search(r"/ENA$", e) is not None),
        ("output ports", lambda s, e: "/" not in e),
        ("register to register", lambda s, e: True),
    ],
    "tagus_prm": [
        ("res_ready into the result stage and ingress", lambda s, e: s == "res_ready"),
        ("post_ ports into the allocator and ingress", lambda s, e: s.startswith("post_")),
        ("hdr_ ports into ingress and counters", lambda s, e: s.startswith("hdr_")),
        ("axi_ ports into the register file", lambda s, e: s.startswith("axi_")),
        ("ctl_clk to clk", lambda s, e: s.startswith(("u_regfile.", "u_ctl_reset_sync."))
         and not e.startswith(("u_regfile.", "u_ctl_reset_sync.")) and "/" in e),
        ("clk to ctl_clk", lambda s, e: e.startswith(("u_regfile.", "u_ctl_reset_sync."))
         and not s.startswith(("u_regfile.", "u_ctl_reset_sync.", "axi_", "ctl_rst_n"))),
        ("descriptor SRAM read", lambda s, e: s.startswith("u_desc_store.") and "u_macro/" in s),
        ("into the descriptor SRAMs", lambda s, e: e.startswith("u_desc_store.") and "u_macro/" in e),
        ("from the partitions", lambda s, e: s.startswith("u_part")),
        ("into the partitions", lambda s, e: e.startswith("u_part")),
        ("clock gate enables", lambda s, e: re.search(r"/ENA$", e) is not None),
        ("output ports", lambda s, e: "/" not in e),
        ("register to register", lambda s, e: True),
    ],
}


def read_slacks(path, kind):
    if not path.is_file():
        sys.exit(f"class_slack: {path} is missing")
    rows = []
    with open(path, newline="") as f:
        for number, row in enumerate(csv.reader(f, delimiter="\t"), 1):
            if not row or row[0] != "slack":
                continue
            if len(row) != 7 or row[1] not in ("max", "min"):
                sys.exit(f"class_slack: {path}:{number}: unread slack line")
            if row[1] != kind:
                continue
            try:
                value = float(row[4])
            except ValueError:
                sys.exit(f"class_slack: {path}:{number}: unread slack value {row[4]!r}")
            rows.append((value, row[5], row[6]))
    if not rows:
        sys.exit(f"class_slack: {path} holds no {kind} slack")
    return rows


def worst_by_class(level, rows):
    worst = {}
    for value, end, start in rows:
        for name, test in CLASSES[level]:
            if test(start, end):
                if name not in worst or value < worst[name][0]:
                    worst[name] = (value, end, start)
                break
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("signoff", type=Path, help="sign-off output folder (one subfolder a level)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--folder", action="append", default=[], metavar="LEVEL=SUBFOLDER")
    args = parser.parse_args()
    folders = {level: level for level in CLASSES}
    for item in args.folder:
        level, _, sub = item.partition("=")
        if level not in CLASSES or not sub:
            sys.exit(f"class_slack: unread --folder {item!r}")
        folders[level] = sub
    for level in CLASSES:
        base = args.signoff / folders[level] / "timing" / args.mode
        setup = worst_by_class(level, read_slacks(base / "SS" / "sta.tsv", "max"))
        hold = worst_by_class(level, read_slacks(base / "FF" / "sta.tsv", "min"))
        print(f"{level} ({args.mode}): class, setup SS ps, hold FF ps, worst setup endpoint <- startpoint")
        for name, _ in CLASSES[level]:
            if name not in setup:
                print(f"  {name}: the worst path of no endpoint")
                continue
            s, e, st = setup[name]
            h = hold.get(name)
            hold_text = f"{h[0] * 1000:+.1f}" if h else "none"
            print(f"  {name}: {s * 1000:+.1f}, {hold_text}, {e} <- {st}")


if __name__ == "__main__":
    main()
