#!/usr/bin/env python3
# Base layers and power grid of a metal-only ECO, from the DEF

import argparse
import re
import sys
from pathlib import Path

SECTIONS = ("DIEAREA", "ROW", "TRACKS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def log(text):
    print(f"check_eco_def: {text}", flush=True)


# Split a DEF into its sections, and the nets into one text each
def read_def(path):
    text = Path(path).read_text()
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
        found[name] = match.group(1) if match else None
    found["DIEAREA"] = "\n".join(re.findall(r"^DIEAREA .*$", text, re.M)) or None
    found["ROW"] = "\n".join(re.findall(r"^ROW .*$", text, re.M)) or None
    found["TRACKS"] = "\n".join(re.findall(r"^TRACKS .*$", text, re.M)) or None
    if found["COMPONENTS"] is None or found["NETS"] is None or found["DIEAREA"] is None:
        raise ValueError(f"{path}: no COMPONENTS, NETS or DIEAREA section")
    nets = {}
    for chunk in re.split(r"\n(?=\s*- )", "\n" + found["NETS"]):
        chunk = chunk.strip()
        if chunk.startswith("- "):
            nets[chunk.split()[1]] = chunk
    return found, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the released layout")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--nets", required=True, help="file with the names of the nets that the ECO may change")
    parser.add_argument("--max-other", type=int, default=0,
                        help="nets outside that list whose wiring may differ (router moves)")
    args = parser.parse_args()

    try:
        start, start_nets = read_def(args.start)
        final, final_nets = read_def(args.final)
        allowed = set(Path(args.nets).read_text().split())
    except (OSError, ValueError) as error:
        log(f"FAIL {error}")
        return 1
    if not allowed:
        log(f"FAIL {args.nets} names no net")
        return 1

    failed = False
    for name in SECTIONS[:-1]:
        if start[name] != final[name]:
            log(f"FAIL {name} differs")
            failed = True
        else:
            log(f"{name}: same")

    removed = sorted(set(start_nets) - set(final_nets))
    added = sorted(set(final_nets) - set(start_nets))
    changed = sorted(net for net in start_nets if net in final_nets and start_nets[net] != final_nets[net])
    if removed:
        log(f"FAIL {len(removed)} nets removed: {' '.join(removed[:10])}")
        failed = True
    unlisted = [net for net in added if net not in allowed]
    if unlisted:
        log(f"FAIL {len(unlisted)} new nets that the ECO does not list: {' '.join(unlisted[:10])}")
        failed = True
    others = [net for net in changed if net not in allowed]
    log(f"NETS: {len(added)} new, {len(changed)} changed, {len(others)} of them outside the ECO's list"
        + (f": {' '.join(others[:20])}" if others else ""))
    if len(others) > args.max_other:
        log(f"FAIL {len(others)} nets outside the list changed, more than {args.max_other}")
        failed = True
    log("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
