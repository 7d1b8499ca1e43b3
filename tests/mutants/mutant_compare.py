#!/usr/bin/env python3
# Side-by-side simulation of mutants with the real top

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TOP = "tagus_prm"
BENCH = "tagus_prm_tb"
COMPARE_TOP = "mutant_compare_tb"


def log(text):
    print(f"mutant_compare: {text}", flush=True)


def fail(text):
    log(f"ERROR: {text}")
    log("FAIL")
    sys.exit(1)


def module_files():
    files = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        for name in re.findall(r"^module\s+(\w+)", path.read_text(), re.M):
            files[name] = path
    return files


def instance_module(text, instance):
    match = re.search(rf"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?{re.escape(instance)}\s*\(", text, re.M)
    return match.group(1) if match else None


def rename_instance(text, module, instance, new_module):
    pattern = rf"^(\s*){module}(\s+(?:#\s*\([^;]*?\)\s*)?{re.escape(instance)}\s*\()"
    result, count = re.subn(pattern, rf"\g<1>{new_module}\g<2>", text, count=1, flags=re.M)
    if count != 1:
        fail(f"no instance {instance} of {module}")
    return result


# Copy the modules on the mutant's path under new names, the last one mutated
def write_mutant(mutant, prefix, files, out):
    path = [part for part in mutant["path"].split(".") if part]
    chain = [TOP]
    for instance in path:
        parent = files[chain[-1]].read_text()
        child = instance_module(parent, instance)
        if child is None or child not in files:
            fail(f"mutant {mutant['number']}: no instance {instance} in {chain[-1]}")
        chain.append(child)
    target = ROOT / mutant["file"]
    if files[chain[-1]].resolve() != target.resolve():
        fail(f"mutant {mutant['number']}: {mutant['path'] or TOP} is a {chain[-1]}, not in {mutant['file']}")

    written = []
    for level, module in enumerate(chain):
        text = files[module].read_text()
        text, count = re.subn(rf"^module\s+{module}\b", f"module {prefix}{module}", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no module {module} in {files[module]}")
        if level + 1 < len(chain):
            text = rename_instance(text, chain[level + 1], path[level], prefix + chain[level + 1])
        else:
            uses = text.count(mutant["old"])
            if uses != 1:
                fail(f"mutant {mutant['number']}: the text to change appears {uses} times in {mutant['file']}")
            text = text.replace(mutant["old"], mutant["new"])
        file = out / f"{prefix}{module}.sv"
        file.write_text(text)
        written.append(file)
    return written


def top_ports():
    text = (ROOT / "rtl" / f"{TOP}.sv").read_text()
    header = text[text.index(f"module {TOP}"):text.index(");")]
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)
    if not ports:
        fail(f"no ports found in rtl/{TOP}.sv")
    return [(direction, width or "", name) for direction, width, name in ports]


# Instantiate each mutant beside the bench's dut and compare at both clk edges
def write_compare(mutants, prefixes, out):
    ports = top_ports()
    lines = [f"// Mutants beside the real top", "", "`timescale 1ns/1ps", "", f"module {COMPARE_TOP};", "",
             f"  {BENCH} bench ();", ""]
    for mutant, prefix in zip(mutants, prefixes):
        for direction, width, name in ports:
            if direction == "output":
                lines.append(f"  logic {width + ' ' if width else ''}{prefix}{name};")
        lines.append("")
        lines.append(f"  {prefix}{TOP} mutant{mutant['number']} (")
        connections = []
        for direction, width, name in ports:
            source = f"bench.{name}" if direction == "input" else f"{prefix}{name}"
            connections.append(f"    .{name}({source})")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    lines.append("  int samples = 0;")
    for mutant, prefix in zip(mutants, prefixes):
        number = mutant["number"]
        lines.append(f"  int output_differences_{number} = 0;")
        lines.append(f"  int inner_differences_{number} = 0;")
    lines.append("")
    lines.append("  always @(posedge bench.clk or negedge bench.clk) begin")
    lines.append("    samples++;")
    for mutant, prefix in zip(mutants, prefixes):
        number = mutant["number"]
        for direction, width, name in ports:
            if direction != "output":
                continue
            lines.append(f"    if (bench.{name} !== {prefix}{name}) begin")
            lines.append(f"      output_differences_{number}++;")
            lines.append(f"      if (output_differences_{number} <= 5) begin")
            lines.append(f"        $display(\"COMPARE mutant {number}: {name} differs at %0.3f ns: %h, real %h\",")
            lines.append(f"                 $realtime, {prefix}{name}, bench.{name});")
            lines.append("      end")
            lines.append("    end")
        watch = " || ".join(f"bench.dut.{signal} !== mutant{number}.{signal}" for signal in mutant["watch"])
        lines.append(f"    if ({watch}) begin")
        lines.append(f"      inner_differences_{number}++;")
        lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    for mutant in mutants:
        number = mutant["number"]
        lines.append(f"    $display(\"COMPARE mutant {number}: %0d samples, %0d with an output different, "
                     f"%0d with its {mutant['watch_name']} different\", samples, output_differences_{number}, "
                     f"inner_differences_{number});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    file = out / f"{COMPARE_TOP}.sv"
    file.write_text("\n".join(lines) + "\n")
    return file


def bench_runs():
    design = json.loads((ROOT / "designs" / f"{TOP}.json").read_text())
    runs = design.get("bench", {}).get("plusargs", [])
    if not runs:
        fail(f"designs/{TOP}.json lists no bench runs")
    return runs


# The report's survivors must be the mutants compared here
def check_report(report_path, mutants):
    report = json.loads(Path(report_path).read_text())
    notes = report.get("checks", {}).get("mutants", {}).get("notes")
    if notes is None:
        fail(f"{report_path} has no mutants section")
    survivors = {}
    for note in notes:
        match = re.match(r"survivor (\d+) \(\w+\): (.*)", note)
        if match:
            survivors[int(match.group(1))] = match.group(2)
    compared = {mutant["number"]: mutant["report"] for mutant in mutants}
    if survivors != compared:
        fail(f"the report's survivors {sorted(survivors)} are not the compared mutants {sorted(compared)}: "
             + "; ".join(f"{number}: {text}" for number, text in sorted(survivors.items())))
    log(f"the report's survivors are the compared mutants: {', '.join(str(n) for n in sorted(survivors))}")


def main():
    parser = argparse.ArgumentParser(description="Simulate mutants of the top beside the real design")
    parser.add_argument("--mutants", required=True, help="JSON list of mutations")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--report", help="sign-off report whose survivors must be the mutants")
    parser.add_argument("--runs", nargs="*", help="bench plusargs, one run each; default the design's runs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    mutants = json.loads(Path(args.mutants).read_text())
    if not mutants:
        fail(f"{args.mutants} lists no mutant")
    for mutant in mutants:
        missing = [key for key in ("number", "report", "path", "file", "old", "new", "watch", "watch_name")
                   if key not in mutant]
        if missing:
            fail(f"mutant without {', '.join(missing)} in {args.mutants}")
    if args.report:
        check_report(args.report, mutants)

    # Write the mutated copies and the comparison top
    out = Path(args.out).resolve()
    source_dir = out / "src"
    source_dir.mkdir(parents=True, exist_ok=True)
    files = module_files()
    prefixes = [f"mutant{mutant['number']}_" for mutant in mutants]
    generated = []
    for mutant, prefix in zip(mutants, prefixes):
        generated += write_mutant(mutant, prefix, files, source_dir)
        log(f"mutant {mutant['number']}: {mutant['report']}")
    generated.append(write_compare(mutants, prefixes, source_dir))

    # Build with the bench's sources, as tb/run.sh does
    sources = [ROOT / "rtl" / "prm_pkg.sv"] + [path for path in sorted((ROOT / "rtl").glob("*.sv"))
                                                if path.name != "prm_pkg.sv"]
    sources += [ROOT / "sim" / "fakeram7_64x256.sv", ROOT / "sim" / "fakeram_256x128.sv"]
    gate = ROOT / "sim" / "ICGx1_ASAP7_75t_R.sv"
    if not gate.is_file():
        gate = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    sources += [gate, ROOT / "tb" / f"{BENCH}.sv"] + generated
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", COMPARE_TOP,
             "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
             "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "-Wno-INITIALDLY", "+define+PRM_BENCH_CHECKS", "--Mdir", str(out / "obj"),
             "-o", COMPARE_TOP] + [str(path) for path in sources]
    log(f"building in {out / 'obj'}")
    start = time.time()
    with open(out / "build.log", "w") as build_log:
        status = subprocess.run(build, cwd=ROOT, stdout=build_log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print("\n".join((out / "build.log").read_text(errors="replace").splitlines()[-20:]))
        fail(f"build failed; see {out / 'build.log'}")
    log(f"built in {time.time() - start:.0f} s")

    # Run every bench run and read the comparison
    runs = args.runs or bench_runs()
    log_dir = out / "logs"
    log_dir.mkdir(exist_ok=True)
    failures = 0
    summary = []
    for run in runs:
        name = re.sub(r"[=+ ,]+", "_", run).strip("_")
        run_log = log_dir / f"{name}.log"
        start = time.time()
        command = [str(out / "obj" / COMPARE_TOP)] + shlex.split(run) + ["+period_ns=1.2"]
        try:
            with open(run_log, "w") as stream:
                status = subprocess.run(command, cwd=out, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = -1
        text = run_log.read_text(errors="replace")
        bench_pass = "BENCH PASS" in text and "BENCH FAIL" not in text
        verdicts = []
        for mutant in mutants:
            match = re.search(rf"COMPARE mutant {mutant['number']}: (\d+) samples, (\d+) with an output different, "
                              rf"(\d+) with", text)
            verdicts.append(match)
        problems = []
        if status != 0:
            problems.append(f"status {status}")
        if not bench_pass:
            problems.append("the bench did not pass")
        for mutant, match in zip(mutants, verdicts):
            if match is None:
                problems.append(f"no comparison line for mutant {mutant['number']}")
            elif int(match.group(2)) > 0:
                problems.append(f"mutant {mutant['number']} differs at an output in {match.group(2)} samples")
        figures = "  ".join(f"mutant {mutant['number']}: {match.group(2)} output, {match.group(3)} inner"
                            for mutant, match in zip(mutants, verdicts) if match)
        verdict = "FAIL" if problems else "PASS"
        line = f"{verdict:4} {run:22} {time.time() - start:6.1f} s  {figures}"
        print(line, flush=True)
        summary.append(line)
        for problem in problems:
            print(f"     {problem}")
            summary.append(f"     {problem}")
        for found in re.findall(r"^COMPARE mutant \d+: \w+ differs at .*$", text, re.M)[:5]:
            print(f"     {found}")
        if problems:
            failures += 1
    (out / "summary.txt").write_text("\n".join(summary) + "\n")

    if failures:
        log(f"{failures} of {len(runs)} runs differ or failed")
        log("FAIL")
        return 1
    log(f"no output differed in {len(runs)} runs")
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
