#!/usr/bin/env python3
# Four-state reset simulation of the top

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xprop" / "xprop_tb.sv"


def log(text):
    print(f"xprop: {text}", flush=True)


def fail(text):
    log(f"ERROR: {text}")
    log("FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Simulate the top RTL from X through its resets")
    parser.add_argument("--design", default=str(ROOT / "designs" / "tagus_prm.json"))
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--simulator", required=True,
                        help="four-state command with {files} (an argument file) and {top}, run in the work folder")
    parser.add_argument("--cell-model", nargs="*", default=[], help="models of cells that the RTL instantiates")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=OTHER to simulate another copy of one source file")
    parser.add_argument("--bench", default=str(BENCH), help="four-state bench (default tests/xprop/xprop_tb.sv)")
    parser.add_argument("--define", action="append", default=[], help="macro for the bench, such as XPROP_POST_PAUSE")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    # Collect design files and models
    design_path = Path(args.design)
    if not design_path.is_file():
        fail(f"missing {design_path}")
    design = json.loads(design_path.read_text())
    sources = [ROOT / name for name in design.get("files", [])]
    if not sources:
        fail(f"{design_path} lists no files")
    for item in args.replace:
        original, other = item.split("=", 1)
        target = (ROOT / original).resolve()
        matches = [index for index, path in enumerate(sources) if path.resolve() == target]
        if not matches:
            fail(f"{original} is not among the design's files")
        sources[matches[0]] = Path(other).resolve()
        log(f"{original} replaced by {other}")
    models = []
    for macro in design.get("macros", []):
        model = ROOT / "sim" / f"{macro}.sv"
        if model.is_file():
            models.append(model)
    files = sources + models + [Path(path).resolve() for path in args.cell_model] + [Path(args.bench).resolve()]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    defines = [f"+define+{name}" for name in args.define]
    (work / "files.f").write_text("\n".join(defines + [str(path) for path in files]) + "\n")
    log(f"{len(sources)} RTL files, {len(models)} macro models, {len(args.cell_model)} cell model files")
    for name in args.define:
        log(f"bench macro {name} defined")

    # Run the bench
    command = args.simulator.format(files=work / "files.f", top="xprop_tb")
    start = time.time()
    with open(work / "sim.log", "w") as out:
        try:
            status = subprocess.run(command, shell=True, cwd=work, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {args.timeout} s; see {work / 'sim.log'}")
    text = (work / "sim.log").read_text(errors="replace")
    log(f"simulation ended with status {status} after {time.time() - start:.1f} s")

    # Show progress and unknowns
    for line in text.splitlines():
        if line.startswith("xprop_tb:") or "xprop_tb:" in line:
            print(f"  {line.strip()}")
    errors = [line for line in text.splitlines() if re.search(r"\berror\b|ERROR|assertion", line, re.I)]
    verdict = [line.strip() for line in text.splitlines() if line.strip() in ("XPROP PASS", "XPROP FAIL")]
    if not verdict:
        print("\n".join(text.splitlines()[-20:]))
        fail(f"the bench gave no verdict; see {work / 'sim.log'}")
    if verdict[-1] != "XPROP PASS" or status != 0 or errors:
        for line in errors[:10]:
            print(f"  {line.strip()}")
        log(f"FAIL ({verdict[-1]}, status {status}, {len(errors)} error lines)")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
