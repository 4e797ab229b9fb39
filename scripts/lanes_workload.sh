#!/usr/bin/env bash
# ============================================================================
# lanes_workload.sh: bench workload at a chosen lane count
# ============================================================================
#
# Usage: scripts/lanes_workload.sh LANES
# The bench cannot override parameters, so the RTL is copied to
# build/lanes/L<LANES>/rtl with the top's LANES default changed, and the
# workload run is built and run from that copy. BENCH_CPUS picks the cores
# (default 0-3), BENCH_JOBS the build jobs and DESIGN_JSON another design
# description.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

lanes=${1:-}
if ! [[ $lanes =~ ^[0-9]+$ ]] || [ "$lanes" -lt 4 ] || [ "$lanes" -gt 10 ]; then
  echo "usage: $0 LANES (4 to 10)" >&2
  exit 2
fi
cpus=${BENCH_CPUS:-0-3}
jobs=${BENCH_JOBS:-4}
work=build/lanes/L$lanes
rm -rf "$work/rtl" "$work/tb"
mkdir -p "$work/rtl" "$work/tb/logs"

# ----------------------------------------------------------------------------
# RTL copy
# ----------------------------------------------------------------------------
export DESIGN_JSON=${DESIGN_JSON:-design.json}
design_key() {
  python3 -c 'import json, os, sys
value = json.load(open(os.environ["DESIGN_JSON"]))
for key in sys.argv[1:]:
    value = value[int(key)] if isinstance(value, list) else value[key]
print("\n".join(value) if isinstance(value, list) else value)' "$@"
}
mapfile -t rtl_files < <(design_key files)
mapfile -t bench_files < <(design_key bench files)
top=$(design_key bench top)
period=$(design_key clocks 0 period_ns)

copies=()
for file in "${rtl_files[@]}"; do
  cp "$file" "$work/rtl/"
  copies+=("$work/rtl/$(basename "$file")")
done

# The top's default is rewritten in place; a count of changed lines other
# than one means the declaration was not found as expected.
sed -i -E "s/^(\s*parameter\s+int\s+LANES\s*=\s*)[0-9]+/\1$lanes/" "$work/rtl/epc_engine.sv"
changed=$(grep -c -E "^\s*parameter\s+int\s+LANES\s*=\s*$lanes\b" "$work/rtl/epc_engine.sv")
if [ "$changed" -ne 1 ]; then
  echo "FAIL: LANES default of epc_engine.sv not set to $lanes"
  exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
models=(tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/AO22x1_ASAP7_75t_L.sv)
echo "building $top with LANES = $lanes"
if ! taskset -c "$cpus" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -j "$jobs" --top-module "$top" -Mdir "$work/tb/obj" -o "$top" \
    "${bench_files[@]}" "${copies[@]}" "${models[@]}" > "$work/tb/logs/build.log" 2>&1; then
  grep -E "%Error" "$work/tb/logs/build.log" | head -20
  echo "FAIL: build (see $work/tb/logs/build.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------
log=$work/tb/logs/workload.log
taskset -c "$cpus" "$work/tb/obj/$top" +test=workload +seed=1 +lanes="$lanes" +period_ns="$period" > "$log" 2>&1
status=$?
grep -E "^workload:|^FIGURE " "$log"
last=$(grep -v '^- \|^$' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || ! grep -q "^FIGURE sustained_pct " "$log" || \
   grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
  grep -E 'ERROR|BENCH FAIL|%Error' "$log" | head -5 | cut -c1-300
  echo "FAIL: workload at LANES = $lanes (see $log)"
  exit 1
fi
echo "PASS: workload at LANES = $lanes"
