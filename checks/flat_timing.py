#!/usr/bin/env python3
# Flat timing sessions across the hierarchy

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "checks" / "flat_timing.tcl"


def log(text):
    print(f"flat_timing: {text}", flush=True)


def fail(text):
    log(f"ERROR: {text}")
    log("FAIL")
    sys.exit(1)


def run_session(args, environment, log_path):
    command = f"{args.router} {SCRIPT}"
    start = time.time()
    with open(log_path, "w") as out:
        try:
            status = subprocess.run(command, shell=True, cwd=ROOT, env=environment, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, time.time() - start
    return status, time.time() - start


def read_summary(path):
    summary = {}
    if not path.is_file():
        return summary
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        summary.setdefault(key, []).append(value)
    return summary


def main():
    parser = argparse.ArgumentParser(description="Time the top flat across the partition, one session a corner and mode")
    parser.add_argument("--router", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--work", required=True, help="build folder for logs and reports")
    parser.add_argument("--top", default="tagus_prm")
    parser.add_argument("--part", default="prm_part", help="module of the hardened partition")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", help="top parasitics, {corner} replaced")
    parser.add_argument("--part-spef", help="partition parasitics, {corner} replaced")
    parser.add_argument("--estimate", nargs=2, metavar=("TOP_ODB", "PART_ODB"),
                        help="estimate both levels' parasitics from their placement in place of SPEF")
    parser.add_argument("--view-lib", help="partition timing view for the top's estimate, {corner} replaced")
    parser.add_argument("--macro-lib", nargs="+", default=[], help="macro Liberty, read at every corner")
    parser.add_argument("--sdc", required=True, help="constraints, {mode} replaced")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--clocks", default="propagated", choices=["propagated", "ideal"])
    parser.add_argument("--limit", action="append", default=[],
                        help="NAME=VALUE in ps: SETUP_SLACK_PS, HOLD_SLACK_PS, INSERTION_PS ('clk 595 ctl_clk 714'), "
                             "SKEW_PS, PORT_SPREAD_PS")
    parser.add_argument("--limits", help="file of NAME=VALUE lines, as for --limit")
    parser.add_argument("--used-spare", action="append", default=[],
                        help="spare flops that a fix uses, which must be clocked, comma separated or repeated")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--timeout", type=int, default=3600, help="limit of each session in seconds")
    args = parser.parse_args()

    # Check inputs first
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.platform or not Path(args.platform).is_dir():
        fail(f"no platform folder '{args.platform}'")
    if not args.estimate and not (args.top_spef and args.part_spef):
        fail("give --top-spef and --part-spef, or --estimate")
    inputs = [args.top_netlist, args.part_netlist] + args.macro_lib
    inputs += [args.sdc.format(mode=mode) for mode in args.modes]
    for corner in args.corners:
        if args.estimate:
            inputs += args.estimate
            if args.view_lib:
                inputs.append(args.view_lib.format(corner=corner))
        else:
            inputs += [args.top_spef.format(corner=corner), args.part_spef.format(corner=corner)]
    missing = sorted({path for path in inputs if not Path(path).is_file()})
    if missing:
        fail(f"missing {', '.join(missing)}")

    # Find partition copies
    text = Path(args.top_netlist).read_text(errors="replace")
    instances = [name.lstrip("\\").strip() for name in
                 re.findall(rf"^\s*{re.escape(args.part)}\s+(\\\S+|\S+)\s*\(", text, re.M)]
    if not instances:
        fail(f"no {args.part} instance in {args.top_netlist}")
    log(f"{args.top} holds {len(instances)} copies of {args.part}: {', '.join(instances)}")

    base = dict(os.environ)
    base.update({
        "PLATFORM_DIR": str(Path(args.platform).resolve()),
        "FLAT_MACRO_LIBS": " ".join(str(Path(lib).resolve()) for lib in args.macro_lib),
        "FLAT_USED_SPARES": " ".join(name for item in args.used_spare for name in re.split(r"[,\s]+", item) if name),
    })
    limits = list(args.limit)
    if args.limits:
        if not Path(args.limits).is_file():
            fail(f"missing {args.limits}")
        limits += [line.strip() for line in Path(args.limits).read_text().splitlines()
                   if line.strip() and not line.startswith("#")]
    for item in limits:
        name, _, value = item.partition("=")
        if not value:
            fail(f"limit '{item}' is not NAME=VALUE")
        base[f"FLAT_{name}"] = value
        log(f"limit {name} set to {value}")

    results = []
    for corner in args.corners:
        # Estimate placed parasitics
        if args.estimate:
            spefs = {}
            for level, odb, views in ((args.top, args.estimate[0], args.view_lib), (args.part, args.estimate[1], None)):
                spef = work / f"{level}.{corner}.estimated.spef"
                environment = dict(base, FLAT_STEP="estimate", FLAT_CORNER=corner, FLAT_ODB=str(Path(odb).resolve()),
                                   FLAT_SPEF_OUT=str(spef),
                                   FLAT_VIEW_LIBS=str(Path(views.format(corner=corner)).resolve()) if views else "")
                status, seconds = run_session(args, environment, work / f"estimate.{level}.{corner}.log")
                if status != 0 or not spef.is_file():
                    fail(f"estimate of {level} at {corner} failed; see {work / f'estimate.{level}.{corner}.log'}")
                log(f"estimated {level} parasitics at {corner} in {seconds:.0f} s")
                spefs[level] = spef
            top_spef, part_spef = spefs[args.top], spefs[args.part]
        else:
            top_spef, part_spef = args.top_spef.format(corner=corner), args.part_spef.format(corner=corner)

        # Time each mode alone
        for mode in args.modes:
            name = f"{mode}.{corner}"
            summary_path = work / f"{name}.summary.rpt"
            summary_path.unlink(missing_ok=True)
            environment = dict(base, FLAT_STEP="time", FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_TOP=args.top,
                               FLAT_SDC=str(Path(args.sdc.format(mode=mode)).resolve()),
                               FLAT_TOP_NETLIST=str(Path(args.top_netlist).resolve()),
                               FLAT_PART_NETLIST=str(Path(args.part_netlist).resolve()),
                               FLAT_TOP_SPEF=str(Path(top_spef).resolve()),
                               FLAT_PART_SPEF=str(Path(part_spef).resolve()),
                               FLAT_PART_INSTANCES=" ".join(instances), FLAT_CLOCKS=args.clocks,
                               FLAT_REPORT_DIR=str(work))
            log(f"session {name}: {args.clocks} clocks, parasitics {Path(top_spef).name} and {Path(part_spef).name}")
            status, seconds = run_session(args, environment, work / f"{name}.log")
            summary = read_summary(summary_path)
            verdict = summary.get("verdict", ["NONE"])[-1]
            for line in (work / f"{name}.log").read_text(errors="replace").splitlines():
                if line.startswith("flat_timing:"):
                    print(f"  {line[len('flat_timing: '):]}")
            if status is None:
                verdict = "TIMEOUT"
            elif verdict == "NONE" or (status != 0 and verdict != "FAIL"):
                verdict = f"ERROR (status {status})"
            log(f"session {name}: {verdict} in {seconds:.0f} s; reports in {work}/{name}.*")
            results.append((name, verdict))

    # Give the verdict
    log("sessions: " + ", ".join(f"{name} {verdict}" for name, verdict in results))
    if any(verdict not in ("PASS", "PARTIAL") for _, verdict in results):
        log("FAIL")
        return 1
    if any(verdict == "PARTIAL" for _, verdict in results):
        log("PARTIAL: setup and hold only, because ideal clocks leave the tree unmeasured")
        return 0
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
