#!/usr/bin/env python3
# Scan chain with one cut link

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan flop's SI left open")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", help="instance to cut; default the middle scan flop of the file")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = list(re.finditer(r"^ (SDF\w+) (\\\S+ |\S+) \(", text, re.M))
    if not flops:
        sys.exit(f"scan_cut_si: no scan flop in {args.netlist}")
    if args.flop:
        chosen = [match for match in flops if match.group(2).strip().lstrip("\\") == args.flop]
        if not chosen:
            sys.exit(f"scan_cut_si: no scan flop {args.flop}")
        flop = chosen[0]
    else:
        flop = flops[len(flops) // 2]

    # Hang the flop's SI on a new undriven net
    end = text.index(";", flop.end())
    body = text[flop.start(): end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(scan_cut_open)", body)
    if count != 1:
        sys.exit(f"scan_cut_si: {flop.group(2)} has no SI connection")
    text = text[: flop.start()] + cut + text[end:]
    header_end = text.index(";", text.index("module ")) + 1
    text = text[:header_end] + "\n wire scan_cut_open;" + text[header_end:]

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"scan_cut_si: {args.output}: SI of {flop.group(2).strip()} left open")


if __name__ == "__main__":
    main()
