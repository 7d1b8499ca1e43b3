#!/usr/bin/env python3
# Mask change check on its kept GDS pairs

import argparse
import subprocess
import sys
from pathlib import Path

FIX_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]

# Case, new GDS, allowed layers, last line, lines the report must hold
CASES = [
    ("same", "base", FIX_LAYERS, "PASS", ["Changed layers: (none)"]),
    ("redrawn", "redrawn", FIX_LAYERS, "PASS", ["Changed layers: (none)"]),
    ("metal", "metal", FIX_LAYERS, "PASS", ["Changed layers: M2 (20/0), V1 (21/0)"]),
    ("moved", "moved", FIX_LAYERS, "FAIL",
     ["GATE (7/0)", "Active (11/0)", "BOUNDARY (100/0)", "changed, not allowed"]),
    ("moved_in_block", "moved_in_block", FIX_LAYERS, "FAIL", ["GATE (7/0)", "Active (11/0)"]),
    ("upper_metal", "upper_metal", FIX_LAYERS, "FAIL", ["layers changed that may not change: M8 (80/0)"]),
    ("label", "label", FIX_LAYERS, "FAIL", ["layers changed that may not change: M3.LABEL (30/2)"]),
    ("label_allowed", "label", FIX_LAYERS + ["M3.LABEL"], "PASS", ["Changed layers: M3.LABEL (30/2)"]),
    ("unnamed", "unnamed", FIX_LAYERS, "FAIL", ["layer 240/0 has no name"]),
    ("no_top", "no_top", FIX_LAYERS, "FAIL", ["no_top.gds: no cell mask_case"]),
    ("truncated", "truncated", FIX_LAYERS, "FAIL", ["truncated.gds: can't be read"]),
    ("missing", "missing", FIX_LAYERS, "FAIL", ["missing.gds: no such file"]),
    ("unknown_name", "base", FIX_LAYERS + ["VIA1"], "FAIL", ["allowed layer VIA1 matches no layer name"]),
]


# Cases that also run the check's worker processes
PARALLEL_CASES = {"moved", "metal"}


def parse_args():
    parser = argparse.ArgumentParser(description="Hold checks/check_masks.py to the pairs of make_cases.py.")
    parser.add_argument("--cases", required=True, help="folder that make_cases.py wrote")
    parser.add_argument("--check", default="checks/check_masks.py")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--layer-props", required=True)
    return parser.parse_args()


def main():
    args = parse_args()
    cases = Path(args.cases)
    passed = failed = 0
    for name, new, allowed, expected, wanted in CASES:
        old_gds = cases / "base.gds"
        new_gds = cases / f"{new}.gds"
        report = cases / "reports" / f"{name}.rpt"

        # Refuse a lost input, which would fail the check for the wrong reason
        if not old_gds.is_file() or (new != "missing" and not new_gds.is_file()):
            print(f"masks: {name}: input missing in {cases}, run make_cases.py first")
            failed += 1
            continue

        report.unlink(missing_ok=True)
        command = [sys.executable, args.check, str(old_gds), str(new_gds), "--top", "mask_case",
                   "--tech", args.tech, "--layer-props", args.layer_props,
                   "--jobs", "2" if name in PARALLEL_CASES else "1",
                   "--report", str(report), "--allow", *allowed]
        run = subprocess.run(command, capture_output=True, text=True)
        lines = report.read_text().splitlines() if report.is_file() else []
        last = lines[-1] if lines else "(no report)"
        missing = [text for text in wanted if not any(text in line for line in lines)]
        exit_right = (run.returncode == 0) == (expected == "PASS")
        if last == expected and exit_right and not missing:
            passed += 1
            print(f"masks: {name}: {last} as expected, the report holds {', '.join(wanted)}")
        else:
            failed += 1
            if last == expected and exit_right:
                print(f"masks: {name}: {last}, but not for the expected reason")
            else:
                print(f"masks: {name}: expected {expected}, got {last} with exit code {run.returncode}")
            for text in missing:
                print(f"masks: {name}: report lacks {text!r}")
            print(run.stdout[-2000:] + run.stderr[-2000:])

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
