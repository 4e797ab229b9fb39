#!/usr/bin/env bash
# ============================================================================
# check_xstate.sh: four-state check of control outputs after reset
# ============================================================================
#
# Usage: scripts/check_xstate.sh
# DESIGN_JSON names another design description, CHECK_DIR the output folder
# (default build/checks) and SIM_CPUS the cores to pin the simulator to.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${CHECK_DIR:-build/checks}/xstate
mkdir -p "$out"
log=$out/sim.log
rm -f "$log"

pin=()
if [ -n "${SIM_CPUS:-}" ]; then
  pin=(taskset -c "$SIM_CPUS")
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
mapfile -t rtl_files < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))')
if [ ${#rtl_files[@]} -eq 0 ]; then
  echo "XCHECK FAIL: no RTL files in design.json"
  exit 1
fi
models=(tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/AO22x1_ASAP7_75t_L.sv)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
start=$(date +%s%N)
"${pin[@]}" make -s -f tools/sim.mk sim-rtl SIM_TOP=epc_xcheck_tb \
  SIM_SOURCES="${rtl_files[*]} ${models[*]} tb/epc_xcheck_tb.sv" SIM_LOG="$log"
status=$?
elapsed=$(( ($(date +%s%N) - start) / 1000000 ))

grep -E 'ERROR|Error|XCHECK' "$log" | head -12
printf 'run: exit %d, %d.%02d s, log %s\n' "$status" $((elapsed / 1000)) $((elapsed % 1000 / 10)) "$log"

if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log" || grep -q 'XCHECK FAIL' "$log"; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"
