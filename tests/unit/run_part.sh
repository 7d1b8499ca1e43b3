#!/usr/bin/env bash
# Partition unit benches
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_part
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mode=${1:-good}
seed=${SEED:-1}

# A run with the argument "bad" builds the faulty group, and every bench must then fail.
group=$root/rtl/prm_find_group.sv
if [ "$mode" = bad ]; then
  group=$root/tests/cases/prm_find_group_swapped.sv
fi

rtl=(
  "$root/rtl/prm_pkg.sv"
  "$root/rtl/prm_decoder.sv"
  "$root/rtl/prm_clock_gate.sv"
  "$root/rtl/prm_plane_ram.sv"
  "$root/rtl/prm_plane.sv"
  "$root/rtl/prm_flags.sv"
  "$group"
  "$root/rtl/prm_find_first.sv"
  "$root/rtl/prm_part.sv"
  "$root/sim/fakeram7_64x256.sv"
  "$kit_cells"
)

mkdir -p "$build"

# lint the partition at both block sizes
if [ "$mode" = good ]; then
  for entries in 256 192; do
    echo "lint prm_part, ENTRIES=$entries"
    verilator --lint-only -Wall --timescale-override 1ps/1ps +define+PRM_ENTRIES=$entries \
      --top-module prm_part "$root/tests/unit/lint.vlt" "${rtl[@]}"
  done
fi

# build and run one bench
run_bench() {
  local top=$1
  local entries=$2
  local folder=$build/$mode/${top}_$entries
  local log=$folder/run.log

  echo "build $top, ENTRIES=$entries"
  rm -rf "$folder"
  mkdir -p "$folder"
  verilator --binary --timing -j 4 --timescale-override 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique +define+PRM_ENTRIES=$entries \
    --top-module "$top" --Mdir "$folder" -o "$top" \
    "$root/tests/unit/lint.vlt" "${rtl[@]}" "$root/tests/unit/$top.sv" > "$folder/build.log" 2>&1 \
    || { tail -20 "$folder/build.log"; return 1; }

  echo "run $top, ENTRIES=$entries, seed $seed"
  "$folder/$top" +verilator+rand+reset+2 +verilator+seed+$seed | tee "$log"
  grep -q "^BENCH PASS" "$log"
}

failures=0
for entries in 256 192; do
  for top in prm_find_first_tb prm_part_tb; do
    run_bench "$top" "$entries" || failures=$((failures + 1))
  done
done

if [ "$mode" = bad ]; then
  if [ "$failures" -eq 4 ]; then
    echo "faulty find-first group: all 4 bench runs failed, as they must"
    exit 0
  fi
  echo "faulty find-first group: only $failures of 4 bench runs failed"
  exit 1
fi

if [ "$failures" -ne 0 ]; then
  echo "$failures bench runs failed"
  exit 1
fi
echo "all bench runs passed"
