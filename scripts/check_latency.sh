#!/usr/bin/env bash
# ============================================================================
# check_latency.sh: profile latency from last grant to record
# ============================================================================
#
# Usage: scripts/check_latency.sh [--limit CYCLES]
# The limit defaults to the specification's 26 cycles. DESIGN_JSON names
# another design description, CHECK_DIR the output folder (default
# build/checks) and SIM_CPUS the cores to pin the simulator to.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

limit=26
while [ $# -gt 0 ]; do
  case "$1" in
    --limit) limit=${2:-}; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
if ! [[ "$limit" =~ ^[0-9]+$ ]]; then
  echo "LATENCY FAIL: the limit must be a number of cycles"
  exit 1
fi

out=${CHECK_DIR:-build/checks}/latency
mkdir -p "$out"
log=$out/sim.log
rm -f "$log"

pin=()
if [ -n "${SIM_CPUS:-}" ]; then
  pin=(taskset -c "$SIM_CPUS")
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
mapfile -t rtl_files < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))')
models=(tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/AO22x1_ASAP7_75t_L.sv)

"${pin[@]}" make -s -f tools/sim.mk sim-rtl SIM_TOP=epc_latency_tb \
  SIM_SOURCES="${rtl_files[*]} ${models[*]} tb/epc_latency_tb.sv" SIM_PLUSARGS="+limit=$limit" SIM_LOG="$log"
status=$?

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
grep -E '^site |ERROR|Error' "$log" | head -40
figure=$(sed -n 's/^FIGURE latency_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
if [ -z "$figure" ]; then
  echo "LATENCY FAIL: no latency measured (run exit $status, log $log)"
  exit 1
fi
echo "FIGURE latency_cycles $figure"

if [ "$status" -ne 0 ] || ! grep -q '^LATENCY PASS' "$log" || [ "$figure" -gt "$limit" ]; then
  echo "LATENCY FAIL: worst $figure cycles against a limit of $limit (run exit $status)"
  exit 1
fi
echo "LATENCY PASS: worst $figure cycles against a limit of $limit"
