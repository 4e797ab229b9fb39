#!/usr/bin/env bash
# ============================================================================
# lanes_profile.sh: workload cycle counts at a chosen lane count
# ============================================================================
#
# Usage: scripts/lanes_profile.sh LANES
# The RTL is copied to build/lanes_profile/L<LANES>/rtl with the top's LANES
# default changed, the counters of scripts/lanes_profile.sv are bound into
# the top, and the workload run prints them as COUNT lines. PROFILE_PROBE
# names another probe file, BENCH_CPUS the cores (default 0-3), BENCH_JOBS
# the build jobs and DESIGN_JSON the design description (default
# eco/design.json, release 1.1).

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

lanes=${1:-}
if ! [[ $lanes =~ ^[0-9]+$ ]] || [ "$lanes" -lt 4 ] || [ "$lanes" -gt 10 ]; then
  echo "usage: $0 LANES (4 to 10)" >&2
  exit 2
fi
probe=${PROFILE_PROBE:-scripts/lanes_profile.sv}
if [ ! -f "$probe" ]; then
  echo "FAIL: probe $probe not found"
  exit 1
fi
cpus=${BENCH_CPUS:-0-3}
jobs=${BENCH_JOBS:-4}
work=build/lanes_profile/L$lanes
rm -rf "$work"
mkdir -p "$work/rtl" "$work/logs"

# ----------------------------------------------------------------------------
# RTL copy
# ----------------------------------------------------------------------------
export DESIGN_JSON=${DESIGN_JSON:-eco/design.json}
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
if [ ${#rtl_files[@]} -eq 0 ] || [ ${#bench_files[@]} -eq 0 ]; then
  echo "FAIL: no sources listed in $DESIGN_JSON"
  exit 1
fi

copies=()
for file in "${rtl_files[@]}"; do
  cp "$file" "$work/rtl/" || exit 1
  copies+=("$work/rtl/$(basename "$file")")
done

sed -i -E "s/^(\s*parameter\s+int\s+LANES\s*=\s*)[0-9]+/\1$lanes/" "$work/rtl/epc_engine.sv"
changed=$(grep -c -E "^\s*parameter\s+int\s+LANES\s*=\s*$lanes\b" "$work/rtl/epc_engine.sv")
if [ "$changed" -ne 1 ]; then
  echo "FAIL: LANES default of epc_engine.sv not set to $lanes"
  exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# A probe signal that is missing from the design stops the build here.
models=(tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/AO22x1_ASAP7_75t_L.sv)
echo "building $top with LANES = $lanes and $probe"
if ! taskset -c "$cpus" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -j "$jobs" --top-module "$top" -Mdir "$work/obj" -o "$top" \
    "${bench_files[@]}" "${copies[@]}" "${models[@]}" "$probe" > "$work/logs/build.log" 2>&1; then
  grep -E "%Error" "$work/logs/build.log" | head -10
  echo "FAIL: build (see $work/logs/build.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------
log=$work/logs/workload.log
taskset -c "$cpus" "$work/obj/$top" +test=workload +seed=1 +lanes="$lanes" +period_ns="$period" > "$log" 2>&1
status=$?
grep -E "^workload:|^FIGURE " "$log"
last=$(grep -v -E '^- |^$|^COUNT ' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || ! grep -q "^FIGURE cycles " "$log" || \
   ! grep -q "^FIGURE sustained_pct " "$log" || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
  grep -E 'ERROR|BENCH FAIL|%Error' "$log" | head -5 | cut -c1-300
  echo "FAIL: workload at LANES = $lanes (see $log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
# The probe window must match the bench's cycle figure, and the lane states
# must cover every lane in every cycle, else the counts are not trusted.
grep -E "^COUNT " "$log"
count() {
  awk -v name="$1" '$1 == "COUNT" && $2 == name { print $3 }' "$log"
}
figure_cycles=$(awk '$1 == "FIGURE" && $2 == "cycles" { print $3 }' "$log")
cycles=$(count cycles)
if [ -z "$cycles" ] || [ "$cycles" != "$figure_cycles" ]; then
  echo "FAIL: probe window of '${cycles}' cycles against FIGURE cycles $figure_cycles"
  exit 1
fi
lane_cycles=0
for name in lane_granted lane_conflict lane_null lane_output_full lane_empty; do
  value=$(count $name)
  if [ -z "$value" ]; then
    echo "FAIL: COUNT $name missing"
    exit 1
  fi
  lane_cycles=$((lane_cycles + value))
done
if [ "$lane_cycles" -ne $((lanes * cycles)) ]; then
  echo "FAIL: lane states cover $lane_cycles lane cycles, not $((lanes * cycles))"
  exit 1
fi
echo "PASS: profile at LANES = $lanes"
