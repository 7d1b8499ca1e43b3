#!/usr/bin/env python3
# Hand-off kit timing against sign-off

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "checks" / "handoff_timing.tcl"
CORNERS = {"slow": "SS", "fast": "FF"}
FORBIDDEN = re.compile(r"^\s*source\b|/opt/signoff|at_mean_arrival|mean_clock_arrival", re.M)


def log(text):
    print(f"handoff_timing: {text}", flush=True)


def fail(text):
    log(f"ERROR: {text}")
    log("FAIL")
    sys.exit(1)


def pairs(items, option):
    found = {}
    for item in items:
        key, _, value = item.partition("=")
        if not value:
            fail(f"{option} '{item}' is not KEY=VALUE")
        found.setdefault(key, []).append(value)
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Environment without the sign-off installation
def clean_environment():
    environment = {key: value for key, value in os.environ.items() if "/opt/signoff" not in value}
    environment["PATH"] = os.pathsep.join(part for part in os.environ.get("PATH", "").split(os.pathsep)
                                          if part and "/opt/signoff" not in part)
    return environment


def run_session(args, job, environment):
    level, mode, corner, inputs = job
    name = f"{level}.{mode}.{corner}"
    work = Path(args.work) / name
    work.mkdir(parents=True, exist_ok=True)
    session = dict(environment, HANDOFF_PLATFORM=str(Path(args.platform).resolve()), HANDOFF_CORNER=corner,
                   HANDOFF_TOP=level, HANDOFF_MACRO_LIBS=" ".join(inputs["macro_libs"]),
                   HANDOFF_NETLIST=inputs["netlist"], HANDOFF_SDC=inputs["sdc"], HANDOFF_SPEF=inputs["spef"],
                   HANDOFF_WORK=str(work))
    command = args.sta.split() + ["-no_init", "-no_splash", "-exit", str(SCRIPT)]
    start = time.time()
    log_path = work / "sta.log"
    with open(log_path, "w") as out:
        try:
            status = subprocess.run(command, cwd=ROOT, env=session, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    results = {}
    errors = []
    for line in log_path.read_text(errors="replace").splitlines():
        match = re.match(r"handoff_timing: result (setup|hold) (-?[\d.]+) (.*)$", line)
        if match:
            results[match.group(1)] = (float(match.group(2)), match.group(3))
        elif line.startswith("handoff_timing: ERROR"):
            errors.append(line[len("handoff_timing: "):])
    if status != 0 or len(results) != 2:
        errors.append(f"session {name} ended with status {status}; see {log_path}")
    log(f"session {name} in {time.time() - start:.0f} s" + (f": {errors[0]}" if errors else ""))
    return name, results, errors


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off kit in sta and compare with the sign-off figures")
    parser.add_argument("--kit", required=True, help="hand-off folder, with one subfolder a level")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=PATH of sign-off's report.json")
    parser.add_argument("--levels", nargs="+", default=["prm_part", "tagus_prm"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--macro-lib", action="append", default=[],
                        help="LEVEL=PATH of a macro's Liberty, {corner} replaced by slow or fast")
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL.MODE=PATH in place of the kit's SDC")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta", help="OpenSTA command")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each session in seconds")
    args = parser.parse_args()

    # Check the timer and the platform
    environment = clean_environment()
    timer = shutil.which(args.sta.split()[0], path=environment["PATH"])
    if not timer:
        fail(f"no {args.sta.split()[0]} on the PATH without /opt/signoff")
    if "/opt/signoff" in str(Path(timer).resolve()):
        fail(f"{timer} belongs to the sign-off installation")
    if not args.platform or not Path(args.platform).is_dir():
        fail(f"no platform folder '{args.platform}'")
    log(f"timer {timer}, tolerance {args.tolerance_ps} ps")

    reports = pairs(args.report, "--report")
    macro_libs = pairs(args.macro_lib, "--macro-lib")
    sdc_override = {key: values[-1] for key, values in pairs(args.sdc, "--sdc").items()}
    kit = Path(args.kit)

    # Read the sign-off figures and check that they are of this layout
    expected = {}
    jobs = []
    for level in args.levels:
        if level not in reports:
            fail(f"no --report for {level}")
        report_path = Path(reports[level][-1])
        try:
            report = json.loads(report_path.read_text())
            figures = report["figures"]
            inputs = report["inputs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read {report_path}: {error}")
        gds = kit / level / f"{level}.gds"
        if not gds.is_file():
            fail(f"missing {gds}")
        # A variant of the level, such as an ECO, builds in a folder named after it
        pattern = re.compile(rf"(^|/){re.escape(level)}(_\w+)?/layout/final\.gds$")
        signed_gds = [value for key, value in inputs.items() if pattern.search(key)]
        if len(signed_gds) != 1:
            fail(f"{report_path} names no single {level} GDS among its inputs")
        if sha256(gds) != signed_gds[0]:
            fail(f"{gds} is not the GDS that {report_path} signed off")
        log(f"{level}: kit GDS is the one in {report_path}")

        for mode in args.modes:
            for corner, code in CORNERS.items():
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{code}_ns"
                    if not isinstance(figures.get(key), (int, float)):
                        fail(f"{report_path} has no figure {key}")
                    expected[(level, mode, check, code)] = figures[key] * 1000.0

            # Check the inputs of the mode
            sdc = Path(sdc_override.get(f"{level}.{mode}", kit / level / f"{level}.{mode}.sdc"))
            files = {"netlist": kit / level / f"{level}.signal.v", "spef": kit / level / f"{level}.spef", "sdc": sdc}
            for path in files.values():
                if not path.is_file():
                    fail(f"missing {path}")
            text = sdc.read_text(errors="replace")
            if not text.startswith("# Generated from "):
                fail(f"{sdc} does not begin with its origin")
            forbidden = FORBIDDEN.search(text)
            if forbidden:
                fail(f"{sdc} is not plain SDC: '{forbidden.group(0).strip()}'")
            for corner in CORNERS:
                libs = [lib.format(corner=corner) for lib in macro_libs.get(level, [])]
                for lib in libs:
                    if not Path(lib).is_file():
                        fail(f"missing {lib}")
                session = {key: str(path.resolve()) for key, path in files.items()}
                session["macro_libs"] = [str(Path(lib).resolve()) for lib in libs]
                jobs.append((level, mode, corner, session))

    # Time every level, mode and corner in a session of its own
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda job: run_session(args, job, environment), jobs))
    measured = {}
    errors = []
    for name, results, session_errors in outcomes:
        level, mode, corner = name.split(".")
        errors += session_errors
        for check, (value, ends) in results.items():
            measured[(level, mode, check, CORNERS[corner])] = (value, ends)

    # Compare with sign-off
    rows = []
    mismatches = 0
    for key in sorted(expected, key=lambda item: (args.levels.index(item[0]), args.modes.index(item[1]),
                                                  item[2] != "setup", item[3] != "SS")):
        level, mode, check, code = key
        signed = expected[key]
        if key not in measured:
            rows.append((level, mode, check, code, "-", f"{signed:.1f}", "-", "ERROR", ""))
            continue
        value, ends = measured[key]
        difference = value - signed
        verdict = "ok" if abs(difference) <= args.tolerance_ps else "MISMATCH"
        mismatches += verdict != "ok"
        rows.append((level, mode, check, code, f"{value:.1f}", f"{signed:.1f}", f"{difference:+.2f}", verdict, ends))
    header = ("level", "mode", "check", "corner", "kit_ps", "signoff_ps", "diff_ps", "verdict", "worst path in the kit")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header) - 1)]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])
    for error in errors:
        log(f"ERROR: {error}")

    failed = mismatches + sum(row[7] == "ERROR" for row in rows) + len(errors)
    if failed:
        log(f"FAIL: {mismatches} figures off by more than {args.tolerance_ps} ps, {len(errors)} errors")
        return 1
    log(f"PASS: {len(rows)} figures within {args.tolerance_ps} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
