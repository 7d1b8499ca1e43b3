#!/usr/bin/env bash
# Build the top-level bench with its bound checks and run every test
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench}
threads=4

# BENCH_SIMULATOR runs the bench in another simulator: a command with {files}
# (an argument file) and {top}, such as SIM_RTL_CMD in tools/tools.mk
simulator=${BENCH_SIMULATOR:-}
period_ns=1.2

runs=(
  "+test=workload"
  "+test=miss_rate"
  "+test=latency"
  "+test=wildcards"
  "+test=capacity"
  "+test=backpressure"
  "+test=flush"
  "+test=core_reset"
  "+test=ctl_reset"
  "+test=registers"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=pause"
)

# runs repeated on the build with 192 entries a block
small_runs=(
  "+test=capacity"
  "+test=wildcards"
  "+test=random +seed=3"
)

# Collect the sources in the order the simulator needs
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
sources+=(tb/tagus_prm_tb.sv)

build_bench() {
  local dir=$1
  shift
  echo "building $dir"
  mkdir -p "$dir"
  if [ -n "$simulator" ]; then
    { echo "--timescale 1ns/1ps"; echo "+define+PRM_BENCH_CHECKS"; printf '%s\n' "$@"; printf "$root/%s\n" "${sources[@]}" | sed "s|^$root//|/|"; } \
      > "$dir/files.f"
    return
  fi
  if ! verilator --binary --timing -j "$threads" --top-module tagus_prm_tb --timescale 1ns/1ps \
       -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-INITIALDLY \
       --Mdir "$dir" -o tagus_prm_tb +define+PRM_BENCH_CHECKS "$@" "${sources[@]}" > "$dir/build.log" 2>&1; then
    tail -30 "$dir/build.log"
    echo "build of $dir failed"
    exit 1
  fi
}

run_bench() {
  local dir=$1
  local label=$2
  shift 2
  local failed=0
  local entry name log start stop verdict last command status
  for entry in "$@"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$dir/${name//[=,]/_}.log"
    start=$(date +%s.%N)
    if [ -n "$simulator" ]; then
      command=${simulator//\{files\}/$(cd "$dir" && pwd)/files.f}
      command=${command//\{top\}/tagus_prm_tb}
      # shellcheck disable=SC2086
      (cd "$dir" && $command $entry "+period_ns=$period_ns") > "$log" 2>&1
    else
      # shellcheck disable=SC2086
      "$dir/tagus_prm_tb" $entry "+period_ns=$period_ns" > "$log" 2>&1
    fi
    status=$?
    stop=$(date +%s.%N)
    verdict=FAIL
    # Judge the lines before Verilator's own closing report
    last=$(awk '/^- (.*: Verilog \$finish|S i m u l a t i o n)/ { exit } NF { line = $0 } END { print line }' "$log")
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
      verdict=PASS
    else
      failed=1
    fi
    printf '%-4s %-8s %-26s %6.1f s  %s\n' "$verdict" "$label" "$name" "$(echo "$stop - $start" | bc)" \
      "$(grep '^FIGURE' "$log" | grep -v -e clear_cycles -e window_ | tr '\n' ' ')"
  done
  return $failed
}

# Skip the builds with --no-build
if [ "${1:-}" != "--no-build" ]; then
  build_bench "$build/default"
  build_bench "$build/entries192" +define+PRM_ENTRIES=192
fi

status=0
total_start=$(date +%s.%N)
run_bench "$build/default" default "${runs[@]}" || status=1
total_stop=$(date +%s.%N)
printf 'all default runs together: %.1f s\n' "$(echo "$total_stop - $total_start" | bc)"
run_bench "$build/entries192" entries192 "${small_runs[@]}" || status=1
exit $status
