#!/usr/bin/env bash
# Register file unit bench
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="$root/build/unit_regfile"
mkdir -p "$build"

# Fall back to a local package copy until rtl/prm_pkg.sv exists
package="$root/rtl/prm_pkg.sv"
if [ ! -f "$package" ]; then
  package="$build/prm_pkg.sv"
  echo "run_regfile: rtl/prm_pkg.sv missing, using $package"
fi

# Build, passing extra options such as -DPRM_ENTRIES=192 through
echo "run_regfile: building"
if ! verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -CFLAGS -O0 "$@" \
  --top-module prm_regfile_tb -Mdir "$build/obj" -o prm_regfile_tb \
  "$package" \
  "$root/rtl/prm_reset_sync.sv" \
  "$root/rtl/prm_counters.sv" \
  "$root/rtl/prm_regfile.sv" \
  "$root/tests/unit/prm_regfile_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

# Run and judge
echo "run_regfile: running"
"$build/obj/prm_regfile_tb" +verilator+quiet > "$build/run.log" 2>&1
status=$?
grep -v -e '^- ' -e '^BENCH ' "$build/run.log"
if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$build/run.log" && ! grep -q "BENCH FAIL" "$build/run.log"; then
  echo "BENCH PASS"
  exit 0
fi
echo "BENCH FAIL"
exit 1
