#!/usr/bin/env bash
# Top-level smoke bench
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="$root/build/unit_top"
mkdir -p "$build"

# Use the kit's clock gate model unless a local one exists
gate="$root/sim/ICGx1_ASAP7_75t_R.sv"
if [ ! -f "$gate" ]; then
  gate="/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
fi

sources=("$root/rtl/prm_pkg.sv")
for file in "$root"/rtl/*.sv; do
  if [ "$(basename "$file")" != "prm_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=("$root"/sim/fakeram*.sv "$gate" "$root/tests/unit/tagus_prm_smoke_tb.sv")

echo "run_top: building"
verilator --binary --timing -j 4 --timescale 1ps/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tagus_prm_smoke_tb -Mdir "$build/obj" -o tagus_prm_smoke_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
}

echo "run_top: running"
"$build/obj/tagus_prm_smoke_tb" | tee "$build/run.log"
grep -qx "BENCH PASS" "$build/run.log"
