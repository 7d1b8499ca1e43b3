#!/usr/bin/env python3
# Hold buffer area

import argparse
import os
import re
import sys
from pathlib import Path

LIMIT_PCT = 10.0
SKIPPED_CLASSES = ("CORE WELLTAP", "CORE SPACER", "BLOCK", "ENDCAP")
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS" and name not in classes:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, classes


def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    return [match.groups() for match in re.finditer(r"-\s+(\S+)\s+(\S+)", section)]


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR", "build/platform/asap7")
    return [f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef", f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
            f"{platform}/lef/fakeram7_64x256.lef"]


def main():
    parser = argparse.ArgumentParser(description="Hold buffers must stay under a share of the cell area.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="cell LEFs; default the platform's RVT, LVT and macro LEFs")
    parser.add_argument("--prefix", default="hold,port_delay",
                        help="names of the cells added for hold, before their number, comma separated")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of cell area")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef or default_lefs())
    prefixes = "|".join(re.escape(prefix) for prefix in args.prefix.split(","))
    hold_name = re.compile(rf"^(?:{prefixes})_?\d+$")
    cells = hold = 0.0
    count = 0
    for name, master in read_components(args.def_file):
        if master not in sizes:
            sys.exit(f"check_hold_area: {master} of {name} is in no LEF")
        if classes.get(master, "").startswith(SKIPPED_CLASSES) or SKIPPED_MASTERS.match(master):
            continue
        cells += sizes[master]
        if hold_name.match(name.replace("\\", "")):
            hold += sizes[master]
            count += 1
    share = 100.0 * hold / cells if cells else 0.0
    print(f"check_hold_area: {count} hold and port delay cells, {hold:.1f} of {cells:.1f} um2 of cells ({share:.2f}%, limit {args.limit:g}%)")
    if share >= args.limit:
        print("check_hold_area: FAIL")
        return 1
    print("check_hold_area: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
