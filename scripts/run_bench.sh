#!/usr/bin/env bash
# ============================================================================
# run_bench.sh: build the testbench and run every bench run
# ============================================================================
#
# Usage: scripts/run_bench.sh [PLUSARGS ...]
# With no argument the runs are the bench plusargs of design.json. Each
# argument is one run, for example "+test=registers +seed=16".
# BENCH_CPUS picks the cores (default 0-3), BENCH_JOBS the build jobs,
# BENCH_BUILD the build folder (default build/tb) and DESIGN_JSON another
# design description. BENCH_SIM=four-state runs the bench in the four-state
# simulator instead of Verilator. BENCH_START sets the start state of the
# design: zeros, ones, or random:N for random values from seed N. The
# default is zeros in Verilator and X in the four-state simulator.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

cpus=${BENCH_CPUS:-0-3}
jobs=${BENCH_JOBS:-4}
build=${BENCH_BUILD:-build/tb}
mkdir -p "$build/logs"

simulator=${BENCH_SIM:-verilator}
start_state=${BENCH_START:-}
start_args=()
four_state_start=
case $simulator:$start_state in
  verilator:|verilator:zeros) start_state=zeros ;;
  verilator:ones)             start_args=(+verilator+rand+reset+1) ;;
  verilator:random:*)         start_args=(+verilator+rand+reset+2 "+verilator+seed+${start_state#random:}") ;;
  four-state:)                start_state=x ;;
  four-state:zeros)           four_state_start=0 ;;
  four-state:ones)            four_state_start=1 ;;
  four-state:random:*)        four_state_start=$start_state ;;
  *)                          echo "unknown simulator or start state: $simulator $start_state"; exit 1 ;;
esac

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------
read_design() {
  python3 - "$1" <<'EOF'
import json, os, sys
design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
bench = design["bench"]
key = sys.argv[1]
if key == "files":
    print("\n".join(design["files"]))
elif key == "bench_files":
    print("\n".join(bench["files"]))
elif key == "top":
    print(bench["top"])
elif key == "period":
    print(design["clocks"][0]["period_ns"])
elif key == "plusargs":
    print("\n".join(bench["plusargs"]))
EOF
}

mapfile -t rtl_files < <(read_design files)
mapfile -t bench_files < <(read_design bench_files)
top=$(read_design top)
period=$(read_design period)
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(read_design plusargs)
fi

# Kit cell and macro models stand in for the ones that sign-off supplies
models=(tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/AO22x1_ASAP7_75t_L.sv)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
if [ "$simulator" = verilator ]; then
  echo "building $top"
  start=$(date +%s)
  if ! taskset -c "$cpus" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --timescale 1ns/1ps -j "$jobs" --top-module "$top" \
      -Mdir "$build/obj" -o "$top" "${models[@]}" "${rtl_files[@]}" "${bench_files[@]}" \
      > "$build/logs/build.log" 2>&1; then
    grep -E "%Error" "$build/logs/build.log" | head -20
    echo "BUILD FAIL (see $build/logs/build.log)"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi
echo "simulator $simulator, start state $start_state"

# One run of the bench, its output into the log
run_one() {
  local plusargs=$1
  local log=$2

  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    taskset -c "$cpus" "$build/obj/$top" "${start_args[@]}" $plusargs +period_ns="$period" > "$log" 2>&1
  else
    taskset -c "$cpus" make -s -f tools/sim.mk sim-rtl SIM_TOP="$top" SIM_THREADS="$jobs" \
      SIM_SOURCES="${models[*]} ${rtl_files[*]} ${bench_files[*]}" SIM_START="$four_state_start" \
      SIM_PLUSARGS="$plusargs +period_ns=$period" SIM_LOG="$log"
  fi
}

# ----------------------------------------------------------------------------
# Runs, in the order given, one at a time as sign-off runs them
# ----------------------------------------------------------------------------
failed=0
total_ms=0
printf '%-40s %8s  %s\n' "run" "seconds" "result"
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
  begin=$(date +%s%N)
  run_one "$plusargs" "$log"
  status=$?
  elapsed=$(( ($(date +%s%N) - begin) / 1000000 ))
  total_ms=$(( total_ms + elapsed ))

  last=$(grep -v '^- \|^$' "$log" | tail -n 1)
  result=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || \
     grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    result=FAIL
    failed=$(( failed + 1 ))
  fi
  printf '%-40s %8.2f  %s\n' "$name" "$(echo "$elapsed / 1000" | bc -l)" "$result"
  grep -E '^FIGURE ' "$log" | sed 's/^/    /'
  if [ "$result" = FAIL ]; then
    grep -i -E 'error|fail' "$log" | head -5 | cut -c1-300 | sed 's/^/    /'
  fi
done

printf 'all runs: %.2f s, %d of %d failed\n' "$(echo "$total_ms / 1000" | bc -l)" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
