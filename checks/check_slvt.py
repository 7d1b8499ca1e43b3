#!/usr/bin/env python3
# SLVT instance check

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# ASAP7 cell names end in the Vt flavour: _R, _L, _SL or _SRAM
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.MULTILINE)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def masters_in_verilog(text):
    return [master for master, _ in VERILOG_INSTANCE.findall(text) if master not in VERILOG_KEYWORDS]


def masters_in_def(text):
    masters = []
    inside = False
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                masters.append(match.group(2))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="netlists (.v) or layouts (.def)")
    args = parser.parse_args()

    failed = False
    for name in args.files:
        path = Path(name)
        text = path.read_text()
        masters = masters_in_def(text) if path.suffix == ".def" else masters_in_verilog(text)
        flavours = Counter()
        for master in masters:
            match = VT_SUFFIX.search(master)
            flavours[match.group(1) if match else "other"] += 1
        summary = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
        print(f"check_slvt: {path}: {len(masters)} instances ({summary})")
        if not masters:
            print(f"check_slvt: {path}: no instances found")
            failed = True
        if flavours["SL"]:
            slvt = sorted({master for master in masters if master.endswith("_SL")})
            print(f"check_slvt: {path}: {flavours['SL']} SLVT instances, such as {', '.join(slvt[:5])}")
            failed = True

    print("check_slvt: FAIL" if failed else "check_slvt: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
