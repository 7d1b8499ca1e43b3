#!/usr/bin/env bash
# Run the reset and pause gap bench in both simulators
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/gaps-tb}
threads=4
top=tagus_prm_gaps_tb

# --bad runs every test with a wrong expectation, and each must fail
mode=good
if [ "${1:-}" = "--bad" ]; then
  mode=bad
elif [ -n "${1:-}" ]; then
  echo "usage: $0 [--bad]"
  exit 2
fi

# Take the four-state simulator command from tools/tools.mk unless BENCH_SIMULATOR names one
simulator=${BENCH_SIMULATOR:-}
if [ -z "$simulator" ]; then
  sim_tool=$(sed -n 's/^SIM_TOOL *:= *//p' tools/tools.mk)
  simulator=$(sed -n 's/^SIM_RTL_CMD *= *//p' tools/tools.mk)
  simulator=${simulator//\$(SIM_TOOL)/$sim_tool}
  if [ -z "$sim_tool" ] || [ -z "$simulator" ]; then
    echo "FAIL no SIM_TOOL or SIM_RTL_CMD in tools/tools.mk"
    exit 1
  fi
fi

# BENCH_VERILATOR=0 skips the two-state runs
verilator_on=${BENCH_VERILATOR:-1}

four_state_runs=(
  "+test=power_up_ready"
  "+test=pause_flush_end"
  "+test=ctl_reset_first"
  "+test=ctl_reset_first +pause"
)

# Power-up state is random in two states, so the power-up test runs with several seeds
two_state_runs=(
  "+test=power_up_ready +verilator+seed+1"
  "+test=power_up_ready +verilator+seed+2"
  "+test=power_up_ready +verilator+seed+3"
  "+test=power_up_ready +verilator+seed+4"
  "+test=pause_flush_end +verilator+seed+1"
  "+test=ctl_reset_first +verilator+seed+1"
  "+test=ctl_reset_first +pause +verilator+seed+1"
)

# Collect the sources in the order the simulators need
sources=(rtl/prm_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/prm_pkg.sv ] || sources+=("$file")
done
sources+=(sim/fakeram7_64x256.sv sim/fakeram_256x128.sv)
if [ -f sim/ICGx1_ASAP7_75t_R.sv ]; then
  sources+=(sim/ICGx1_ASAP7_75t_R.sv)
else
  sources+=(/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v)
fi
sources+=(tb/tagus_prm_gaps_tb.sv)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing source $file"
    exit 1
  fi
done

# Write the four-state argument file
mkdir -p "$build/four-state"
{ echo "--timescale 1ns/1ps"; for file in "${sources[@]}"; do
    case $file in /*) echo "$file" ;; *) echo "$root/$file" ;; esac
  done; } > "$build/four-state/files.f"

# Build the two-state model
if [ "$verilator_on" != 0 ]; then
  echo "building $build/two-state"
  mkdir -p "$build/two-state"
  if ! verilator --binary --timing -j "$threads" --top-module "$top" --timescale 1ns/1ps --x-initial unique \
       -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-INITIALDLY \
       --Mdir "$build/two-state" -o "$top" "${sources[@]}" > "$build/two-state/build.log" 2>&1; then
    tail -30 "$build/two-state/build.log"
    echo "FAIL build of $build/two-state"
    exit 1
  fi
fi

# Run one entry and print its verdict; in bad mode a run must end with the bench's FAIL line
run_one() {
  local dir=$1
  local label=$2
  local entry=$3
  local name log status start stop verdict test
  [ "$mode" = bad ] && entry="$entry +bad"
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g; s/verilator+seed+/seed/')
  log="$dir/${name//[=,]/_}.log"
  test=$(echo "$entry" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p')
  start=$(date +%s.%N)
  if [ "$label" = four-state ]; then
    local command=${simulator//\{files\}/$(cd "$dir" && pwd)/files.f}
    command=${command//\{top\}/$top}
    # shellcheck disable=SC2086
    (cd "$dir" && $command $entry) > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    "$dir/$top" +verilator+rand+reset+2 $entry > "$log" 2>&1
  fi
  status=$?
  stop=$(date +%s.%N)
  if [ "$status" -eq 0 ] && grep -q "^PASS $test" "$log" && ! grep -q -e "^FAIL" -e "^ERROR" -e "%Error" "$log"; then
    verdict=PASS
  elif [ "$status" -ne 0 ] && grep -q "^FAIL $test" "$log"; then
    verdict=FAIL
  else
    verdict=BROKEN
  fi
  printf '%-6s %-10s %-44s %5.1f s  %s\n' "$verdict" "$label" "$name" "$(echo "$stop - $start" | bc)" "$log"
  if [ "$mode" = bad ]; then
    [ "$verdict" = FAIL ]
  else
    [ "$verdict" = PASS ]
  fi
}

failed=0
echo "running $mode cases"
for entry in "${four_state_runs[@]}"; do
  run_one "$build/four-state" four-state "$entry" || failed=1
done
if [ "$verilator_on" != 0 ]; then
  for entry in "${two_state_runs[@]}"; do
    run_one "$build/two-state" two-state "$entry" || failed=1
  done
fi

if [ "$failed" -ne 0 ]; then
  if [ "$mode" = bad ]; then
    echo "FAIL a bad case passed or did not run"
  else
    echo "FAIL gap bench"
  fi
  exit 1
fi
if [ "$mode" = bad ]; then
  echo "PASS every bad case failed"
else
  echo "PASS gap bench"
fi
