#!/usr/bin/env bash
# SRAM clock benches
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_sram_clock
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mode=${1:-good}
seed=${SEED:-1}

case "$mode" in
  good | bad) ;;
  *)
    echo "usage: $0 [good|bad]"
    exit 2
    ;;
esac

if [ ! -f "$kit_cells" ]; then
  echo "kit cell models not found: $kit_cells"
  exit 1
fi

plane_rtl=(
  "$root/rtl/prm_pkg.sv"
  "$root/rtl/prm_decoder.sv"
  "$root/rtl/prm_clock_gate.sv"
  "$root/rtl/prm_plane_ram.sv"
  "$root/sim/fakeram7_64x256.sv"
  "$kit_cells"
)

desc_rtl=(
  "$root/rtl/prm_pkg.sv"
  "$root/rtl/prm_clock_gate.sv"
  "$root/rtl/prm_desc_ram.sv"
  "$root/sim/fakeram_256x128.sv"
  "$kit_cells"
)

mkdir -p "$build"

# lint the two units
if [ "$mode" = good ]; then
  echo "lint prm_plane"
  verilator --lint-only -Wall --timescale-override 1ps/1ps --top-module prm_plane \
    "$root/tests/unit/lint.vlt" "${plane_rtl[@]}" "$root/rtl/prm_plane.sv"
  echo "lint prm_desc_store"
  verilator --lint-only -Wall --timescale-override 1ps/1ps --top-module prm_desc_store \
    "$root/tests/unit/lint.vlt" "${desc_rtl[@]}" "$root/rtl/prm_desc_store.sv"
fi

# Build one bench around a unit source and run it. Returns 0 on a pass, 1 on a bench
# failure and 2 when the bench could not be built or ended without a verdict.
run_bench() {
  local name=$1
  local top=$2
  local unit=$3
  shift 3
  local folder=$build/$mode/$name
  local log=$folder/run.log
  local status=0

  if [ ! -f "$unit" ]; then
    echo "$name: source not found: $unit"
    return 2
  fi

  echo "build $top with $(basename "$unit")"
  rm -rf "$folder"
  mkdir -p "$folder"
  local start=$SECONDS
  verilator --binary --timing -j 4 --timescale-override 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module "$top" --Mdir "$folder" -o "$top" \
    "$root/tests/unit/lint.vlt" "$@" "$unit" "$root/tests/unit/$top.sv" > "$folder/build.log" 2>&1 \
    || { tail -20 "$folder/build.log"; echo "$name: build failed"; return 2; }
  echo "built in $((SECONDS - start)) s"

  echo "run $top, seed $seed"
  start=$SECONDS
  "$folder/$top" +verilator+rand+reset+2 +verilator+seed+$seed +verilator+error+limit+1000 \
    > "$log" 2>&1 || status=$?
  cat "$log"
  echo "ran in $((SECONDS - start)) s, exit status $status"

  if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    return 0
  fi
  if [ "$status" -ne 0 ] && grep -q "^BENCH FAIL" "$log"; then
    return 1
  fi
  echo "$name: the bench ended without a verdict"
  return 2
}

if [ "$mode" = good ]; then
  failures=0
  run_bench plane prm_plane_clock_tb "$root/rtl/prm_plane.sv" "${plane_rtl[@]}" || failures=$((failures + 1))
  run_bench desc_store prm_desc_clock_tb "$root/rtl/prm_desc_store.sv" "${desc_rtl[@]}" || failures=$((failures + 1))
  if [ "$failures" -ne 0 ]; then
    echo "$failures of 2 bench runs failed"
    exit 1
  fi
  echo "both bench runs passed"
  exit 0
fi

# A run with the argument "bad" builds each faulty unit, and its bench must refuse it.
cases=(
  "plane_clock_on prm_plane_clock_tb prm_plane_clock_on.sv plane"
  "plane_clock_off prm_plane_clock_tb prm_plane_clock_off.sv plane"
  "desc_store_clock_on prm_desc_clock_tb prm_desc_store_clock_on.sv desc"
)

refused=0
accepted=()
for entry in "${cases[@]}"; do
  read -r name top source unit <<< "$entry"
  if [ "$unit" = plane ]; then
    sources=("${plane_rtl[@]}")
  else
    sources=("${desc_rtl[@]}")
  fi
  status=0
  run_bench "$name" "$top" "$root/tests/cases/$source" "${sources[@]}" || status=$?
  case "$status" in
    1)
      echo "case $name: refused"
      refused=$((refused + 1))
      ;;
    0)
      echo "case $name: PASSED, the bench did not see the fault"
      accepted+=("$name")
      ;;
    *)
      echo "case $name: not checked"
      accepted+=("$name")
      ;;
  esac
done

if [ "${#accepted[@]}" -ne 0 ]; then
  echo "faulty SRAM clock gates: ${#accepted[@]} of ${#cases[@]} cases not refused: ${accepted[*]}"
  exit 1
fi
echo "faulty SRAM clock gates: all $refused cases refused, as they must be"
