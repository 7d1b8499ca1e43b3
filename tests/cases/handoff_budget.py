#!/usr/bin/env python3
# Hand-off SDC with one output budget raised

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a hand-off SDC with one port's -max output delay raised")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--port", default="cand_valid")
    parser.add_argument("--raise-ps", type=float, default=200.0)
    args = parser.parse_args()

    text = Path(args.sdc).read_text()
    pattern = re.compile(r"^(set_output_delay )(-?[\d.]+)( .*-max .*\[get_ports \{" + re.escape(args.port) + r"\}\])$", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"handoff_budget: {len(found)} -max output delays on {args.port} in {args.sdc}, not one")
    old = float(found[0][1])
    new = old + args.raise_ps
    text = pattern.sub(lambda match: f"{match.group(1)}{new:.4f}{match.group(3)}", text)
    Path(args.output).write_text(text)
    print(f"handoff_budget: {args.port} output budget {old:.1f} ps raised to {new:.1f} ps in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
