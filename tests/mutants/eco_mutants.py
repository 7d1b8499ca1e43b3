#!/usr/bin/env python3
# Mutants of the post pause logic against the patched bench

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


def log(text):
    print(f"eco_mutants: {text}", flush=True)


# Run one bench run in a tree with the four-state simulator
def run_bench(tree, work, runs, simulator, timeout):
    sources = ["rtl/prm_pkg.sv"] + sorted(str(p.relative_to(tree)) for p in (tree / "rtl").glob("*.sv")
                                          if p.name != "prm_pkg.sv")
    sources += ["sim/fakeram7_64x256.sv", "sim/fakeram_256x128.sv"]
    if (tree / "sim/ICGx1_ASAP7_75t_R.sv").exists():
        sources.append("sim/ICGx1_ASAP7_75t_R.sv")
    else:
        sources.append("/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    sources.append("tb/tagus_prm_tb.sv")
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    files.write_text("--timescale 1ns/1ps\n+define+PRM_BENCH_CHECKS\n" +
                     "\n".join(s if s.startswith("/") else str((tree / s).resolve()) for s in sources) + "\n")
    failed = []
    for run in runs:
        command = simulator.replace("{files}", str(files.resolve())).replace("{top}", "tagus_prm_tb").split()
        command += run.split() + ["+period_ns=1.2"]
        name = run.lstrip("+").replace(" +", ",").replace("=", "_")
        try:
            result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
            output = result.stdout + result.stderr
            lines = [line for line in output.splitlines() if line.strip()]
            passed = result.returncode == 0 and "BENCH PASS" in lines[-3:] and "BENCH FAIL" not in output
        except subprocess.TimeoutExpired:
            output, passed = "time-out\n", False
        (work / f"{name}.log").write_text(output)
        if not passed:
            failed.append(run)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="patched source tree (make eco-tree)")
    parser.add_argument("--mutants", required=True, help="JSON list of mutants")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--run", action="append", required=True, help="bench plusargs, one run each")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    tree, work = Path(args.tree), Path(args.work)
    mutants = json.loads(Path(args.mutants).read_text())
    if not mutants:
        log("FAIL no mutants listed")
        return 1
    shutil.rmtree(work, ignore_errors=True)

    # Every run must pass with no mutant
    start = time.time()
    failed = run_bench(tree, work / "clean", args.run, args.simulator, args.timeout)
    if failed:
        log(f"FAIL the clean tree fails {', '.join(failed)}")
        return 1
    log(f"clean tree passes {len(args.run)} runs in {time.time() - start:.1f} s")

    survivors = []
    for index, mutant in enumerate(mutants, 1):
        copy = work / f"mutant_{index}" / "tree"
        shutil.copytree(tree / "rtl", copy / "rtl")
        for folder in ("sim", "tb"):
            (copy / folder).symlink_to((tree / folder).resolve())
        path = copy / mutant["file"]
        text = path.read_text()
        if text.count(mutant["from"]) != 1:
            log(f"FAIL mutant {index} ({mutant['name']}): its text occurs {text.count(mutant['from'])} times in {mutant['file']}")
            return 1
        path.write_text(text.replace(mutant["from"], mutant["to"]))
        start = time.time()
        failed = run_bench(copy, work / f"mutant_{index}", args.run, args.simulator, args.timeout)
        verdict = f"caught by {', '.join(failed)}" if failed else "SURVIVED"
        log(f"mutant {index} {mutant['name']}: {verdict} ({time.time() - start:.1f} s)")
        if not failed:
            survivors.append(mutant["name"])
    log(f"{len(mutants) - len(survivors)} of {len(mutants)} mutants caught")
    if survivors:
        log(f"FAIL survivors: {', '.join(survivors)}")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
