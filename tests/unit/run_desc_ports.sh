#!/usr/bin/env bash
# Descriptor store port checks, bound into the top's smoke bench
#
# tests/unit/prm_desc_store_ports.sv is bound into every prm_desc_store and
# judges the real scheduler and block select through the store's ports while
# tests/unit/tagus_prm_smoke_tb.sv drives the top. With "bad", each planted
# driver fault in tests/cases must be refused by the check that it breaks.
#
# The bench runs in the four-state simulator, SIM_RTL_CMD in tools/tools.mk,
# unless DESC_PORTS_SIMULATOR holds another command with {files} and {top}, or
# the word verilator for a Verilator build.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_desc_ports
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mode=${1:-good}
top=tagus_prm_smoke_tb

case "$mode" in
  good | bad) ;;
  *)
    echo "usage: $0 [good|bad]"
    exit 2
    ;;
esac

simulator=${DESC_PORTS_SIMULATOR:-}
if [ -z "$simulator" ]; then
  simulator=$(cd "$root" && make -s -f tools/tools.mk --eval 'simulator-command: ; @echo $(SIM_RTL_CMD)' simulator-command)
fi
echo "simulator: $simulator"

# Use the kit's clock gate model unless a local one exists, as run_top.sh does
gate=$root/sim/ICGx1_ASAP7_75t_R.sv
if [ ! -f "$gate" ]; then
  gate=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fi
if [ ! -f "$gate" ]; then
  echo "clock gate model not found: $gate"
  exit 1
fi

# every instance of the store carries one checker
stores=$(cat "$root"/rtl/*.sv | grep -c '^ *prm_desc_store ' || true)

# The sources of the top with one RTL file replaced: $1 the file name in rtl/, $2 its replacement
collect_sources() {
  local swap=$1
  local replacement=$2
  local file
  sources=("$root/rtl/prm_pkg.sv")
  for file in "$root"/rtl/*.sv; do
    case "$(basename "$file")" in
      prm_pkg.sv) ;;
      "$swap") sources+=("$replacement") ;;
      *) sources+=("$file") ;;
    esac
  done
  sources+=("$root"/sim/fakeram*.sv "$gate" "$root/tests/unit/prm_desc_store_ports.sv" "$root/tests/unit/$top.sv")
}

sim_status=0

# Build and run the smoke bench with the checker, leaving run.log in the run's folder.
# Returns 0 when the run ended, 2 when it could not be built or run.
simulate() {
  local folder=$1
  shift
  local command status start
  start=$SECONDS
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing -j 4 --timescale 1ps/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module "$top" -Mdir "$folder/obj" -o "$top" "${sources[@]}" > "$folder/build.log" 2>&1 \
      || { tail -20 "$folder/build.log"; echo "build failed"; return 2; }
    echo "built in $((SECONDS - start)) s"
    start=$SECONDS
    status=0
    timeout 600 "$folder/obj/$top" +verilator+error+limit+1000 "$@" > "$folder/run.log" 2>&1 || status=$?
  else
    { echo "--timescale 1ps/1ps"; printf '%s\n' "${sources[@]}"; } > "$folder/files.f"
    command=${simulator//\{files\}/$folder/files.f}
    command=${command//\{top\}/$top}
    status=0
    # shellcheck disable=SC2086
    (cd "$folder" && timeout 600 $command "$@") > "$folder/run.log" 2>&1 || status=$?
  fi
  echo "ran in $((SECONDS - start)) s, exit status $status"
  sim_status=$status
  if ! grep -q "^DESC PORTS " "$folder/run.log"; then
    tail -20 "$folder/run.log"
    echo "the run ended without the checker's report"
    return 2
  fi
  return 0
}

# the checks that failed in a run, one name each
failed_checks() {
  grep -o 'DESC PORTS ERROR [a-z_]*' "$1" | awk '{ print $4 }' | sort -u | tr '\n' ' ' || true
}

mkdir -p "$build"

if [ "$mode" = good ]; then
  folder=$build/good/real
  rm -rf "$folder"
  mkdir -p "$folder"
  collect_sources none none
  echo "run $top with the real scheduler and block select"
  verdict="BENCH FAIL"
  if simulate "$folder" +desc_ports_stop=10; then
    log=$folder/run.log
    grep -e '^smoke:' -e '^BENCH' -e '^FAIL' -e 'DESC PORTS' "$log" || true
    passes=$(grep -c '^DESC PORTS PASS ' "$log" || true)
    counts=$(grep -m1 -o '[0-9]* posts, [0-9]* writes' "$log" || true)
    reads=$(grep -m1 -o '[0-9]* reads (' "$log" | awk '{ print $1 }' || true)
    posts=$(echo "$counts" | awk '{ print $1 }')
    writes=$(echo "$counts" | awk '{ print $3 }')
    if [ "$sim_status" -ne 0 ]; then
      echo "the simulator ended with status $sim_status"
    elif ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
      echo "the smoke bench did not pass"
    elif grep -q "DESC PORTS ERROR" "$log"; then
      echo "checks failed: $(failed_checks "$log")"
    elif [ "$stores" -lt 1 ] || [ "$passes" -ne "$stores" ]; then
      echo "$passes checkers passed for $stores descriptor stores"
    elif [ "${posts:-0}" -eq 0 ] || [ "${writes:-0}" -eq 0 ] || [ "${reads:-0}" -eq 0 ]; then
      echo "the checks never fired: ${posts:-0} posts, ${writes:-0} writes, ${reads:-0} reads"
    else
      echo "desc store ports: $passes checker, $posts posts, $writes writes and $reads reads judged, no failure"
      verdict="BENCH PASS"
    fi
  fi
  echo "$verdict"
  [ "$verdict" = "BENCH PASS" ]
  exit
fi

# A run with the argument "bad" swaps one driver of the store for a faulty
# copy, and the check named last must refuse it.
cases=(
  "post_unheld prm_scheduler.sv prm_scheduler_post_unheld.sv post_held"
  "post_back_to_back prm_scheduler.sv prm_scheduler_post_back_to_back.sv post_spacing"
  "late_read prm_block_select.sv prm_block_select_late_read.sv read_in_write"
)

refused=0
accepted=()
for entry in "${cases[@]}"; do
  read -r name swap source check <<< "$entry"
  folder=$build/bad/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  if [ ! -f "$root/tests/cases/$source" ]; then
    echo "case $name: source not found: tests/cases/$source"
    echo "case $name: not checked"
    accepted+=("$name")
    continue
  fi
  collect_sources "$swap" "$root/tests/cases/$source"
  echo "run $top with $source in place of $swap"
  # stop half a cycle after the first failing edge
  if ! simulate "$folder" +desc_ports_stop=1; then
    echo "case $name: not checked"
    accepted+=("$name")
    continue
  fi
  log=$folder/run.log
  grep -m4 'DESC PORTS ERROR' "$log" || true
  grep -e '^BENCH' -e '^DESC PORTS [^E]' "$log" || true
  fired=$(failed_checks "$log")
  fired=${fired% }
  if [[ " $fired " == *" $check "* ]]; then
    echo "case $name: refused by $fired"
    refused=$((refused + 1))
  elif [ -n "$fired" ]; then
    echo "case $name: NOT REFUSED by $check, only by $fired"
    accepted+=("$name")
  else
    echo "case $name: PASSED, the checker did not see the fault"
    accepted+=("$name")
  fi
done

if [ "${#accepted[@]}" -ne 0 ]; then
  echo "faulty store drivers: ${#accepted[@]} of ${#cases[@]} cases not refused: ${accepted[*]}"
  echo "BENCH FAIL"
  exit 1
fi
echo "faulty store drivers: all $refused cases refused, as they must be"
echo "BENCH PASS"
