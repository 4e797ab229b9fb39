#!/usr/bin/env bash
# ============================================================================
# check_views.sh: hand-off views read back at each corner
# ============================================================================
#
# Usage: scripts/check_views.sh
# CHECK_VIEWS names the views folder (default build/epc_engine/views),
# CHECK_DEF the final DEF (default beside it), CHECK_OUT the output folder
# (default build/checks/views) and VIEW_CMD the timer's command line. The
# kit's files come from make's exported variables.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

export CHECK_VIEWS=${CHECK_VIEWS:-build/epc_engine/views}
export CHECK_DEF=${CHECK_DEF:-$(dirname "$CHECK_VIEWS")/6_final.def}
export CHECK_OUT=${CHECK_OUT:-build/checks/views}
timer=${VIEW_CMD:-openroad -no_init -exit}

rm -rf "$CHECK_OUT"
mkdir -p "$CHECK_OUT"

for name in TECH_LEF CELL_LEFS MACRO_LEFS LIB_SLOW LIB_TYPICAL LIB_FAST LIB_MACROS; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL: $name is not set; run the check through make check-views"
    echo "VIEWS FAIL"
    exit 1
  fi
done

failed=0

# A netlist step takes under two minutes, so one that runs for ten is
# ended as failed.
step_limit=${CHECK_STEP_LIMIT:-600}

# A step passes only on exit 0 with its own CHECK PASS line.
run_step() {
  local name=$1
  shift
  local log=$CHECK_OUT/$name.log
  local start=$SECONDS
  timeout "$step_limit" env "$@" $timer scripts/check_views.tcl > "$log" 2>&1
  local status=$?
  grep -E "^(ok|info|FAIL|WORST)" "$log" | sed "s/^/$name: /"
  if [ $status -ne 0 ] || ! tail -n 1 "$log" | grep -q "^CHECK PASS"; then
    echo "$name: failed (exit $status, $log)"
    failed=$((failed + 1))
  fi
  echo "$name: $((SECONDS - start)) s"
}

run_step lef CHECK_STEP=lef
for corner in ss tt ff; do
  run_step "model_$corner" CHECK_STEP=model CHECK_CORNER=$corner
done
for corner in ss ff; do
  run_step "netlist_$corner" CHECK_STEP=netlist CHECK_CORNER=$corner
done
run_step compare CHECK_STEP=compare

if [ $failed -ne 0 ]; then
  echo "VIEWS FAIL ($failed of 7 steps)"
  exit 1
fi
echo "VIEWS PASS"
