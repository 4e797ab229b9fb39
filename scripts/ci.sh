#!/usr/bin/env bash
# ============================================================================
# ci.sh: integration checks of every landing
# ============================================================================
#
# CI runs the steps marked 'step'. The steps marked 'deep' take CI beyond its
# 30 minutes and run only in 'make signoff', which calls this script with
# CI_SET=signoff after the whole sign-off of every release (README, section
# on tests).
set -u -o pipefail
cd "$(dirname "$0")/.."

set_name=${CI_SET:-ci}
case $set_name in
  ci|signoff) ;;
  *) echo "unknown CI_SET: $set_name"; exit 1 ;;
esac
mkdir -p build/ci
passed=0
failed=0
failures=()

# Each step runs to the end, and its log is kept under build/ci.
run_step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s)"
    tail -25 "build/ci/$name.log"
  fi
}

step() {
  if [ "$set_name" = ci ]; then run_step "$@"; fi
}

deep() {
  if [ "$set_name" = signoff ]; then run_step "$@"; fi
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
step function   signoff run signoff/epc_engine.toml --only lock,design,bench,coverage,mutants \
                  --out build/signoff/ci_function -j 4
step xstate     scripts/check_xstate.sh
step latency    scripts/check_latency.sh

# ----------------------------------------------------------------------------
# Flow at full size
# ----------------------------------------------------------------------------
step route      make route
step floorplan  make check-floorplan
step routed     make check-route
step early      signoff run signoff/epc_engine.toml --early build/epc_engine/3_place.def \
                  --out build/signoff/ci_early -j 4
step equivalence make equivalence
deep views      make views check-views

# ----------------------------------------------------------------------------
# Release 1.1, the change on the routed database of 1.0
# ----------------------------------------------------------------------------
step eco-sources  make eco-sources
step eco-function signoff run signoff/epc_engine_eco.toml --only lock,design,bench \
                    --out build/signoff/ci_eco_function -j 4
step eco-on-1.0   make eco-bench-on-1.0
deep eco-route    make ECO=1 route
deep eco-routed   make ECO=1 check-route

# ----------------------------------------------------------------------------
# Release 2.0, the eight-lane engine in its own outline
# ----------------------------------------------------------------------------
step lanes8-sources  make lanes8-sources
step lanes8-function signoff run signoff/epc_engine_lanes8.toml --only lock,design,bench \
                       --out build/signoff/ci_lanes8_function -j 4
deep lanes8-route    make LANES8=1 route
deep lanes8-floorplan make LANES8=1 check-floorplan
deep lanes8-routed   make LANES8=1 check-route
deep lanes8-early    signoff run signoff/epc_engine_lanes8.toml --early build/epc_engine_lanes8/3_place.def \
                       --out build/signoff/ci_lanes8_early -j 4

# ----------------------------------------------------------------------------
# Release 3.0, the eight-lane engine at 1.5 GHz
# ----------------------------------------------------------------------------
step grade1500-sources   make grade1500-sources
step grade1500-function  signoff run signoff/epc_engine_grade1500.toml --only lock,design,bench \
                           --out build/signoff/ci_grade1500_function -j 4
step grade1500-against   make grade1500-against-2.0
step grade1500-route     make GRADE1500=1 route
step grade1500-floorplan make GRADE1500=1 check-floorplan
step grade1500-routed    make GRADE1500=1 check-route
deep grade1500-early     signoff run signoff/epc_engine_grade1500.toml --early build/epc_engine_grade1500/3_place.def \
                           --out build/signoff/ci_grade1500_early -j 4

# ----------------------------------------------------------------------------
# Release 3.1, the 1.5 GHz engine with its power recovered
# ----------------------------------------------------------------------------
step low-power-sources   make low-power-sources
step low-power-function  signoff run signoff/epc_engine_low_power.toml --only lock,design,bench \
                           --out build/signoff/ci_low_power_function -j 4
step low-power-assertions make LOW_POWER=1 check-assertions
step low-power-against   make low-power-against-3.0
step low-power-route     make LOW_POWER=1 route
step low-power-floorplan make LOW_POWER=1 check-floorplan
step low-power-routed    make LOW_POWER=1 check-route
step low-power-early     signoff run signoff/epc_engine_low_power.toml --early build/epc_engine_low_power/3_place.def \
                           --out build/signoff/ci_low_power_early -j 4

# ----------------------------------------------------------------------------
# Release 3.2, spare cells on 3.1's routed layout
# ----------------------------------------------------------------------------
step spares-function     signoff run signoff/epc_engine_spares.toml --only lock,design \
                           --out build/signoff/ci_spares_function -j 4
step spares-stage        make SPARES=1 final
step spares-connections  make SPARES=1 check-spare-connections
step spares-bad-inputs   env SPARES_PROOF_GATE=1 tests/cases/spares_bad_inputs.sh
step spares-equivalence  make SPARES=1 equivalence

# ----------------------------------------------------------------------------
# Release 3.3, the reset and status mends on 3.2's spare cells
# ----------------------------------------------------------------------------
step resets-sources      make resets-sources
step resets-function     signoff run signoff/epc_engine_resets.toml --only lock,design,bench \
                           --out build/signoff/ci_resets_function -j 4
step resets-assertions   make RESETS=1 check-reset-assertions
step resets-on-3.2       make resets-on-3.2
step resets-stage        make RESETS=1 final
step resets-equivalence  make RESETS=1 equivalence

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo
[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
