#!/usr/bin/env bash
# ============================================================================
# bad_inputs.sh: own simulation checks run on inputs that must fail
# ============================================================================
#
# Usage: make bad-inputs, or tests/cases/bad_inputs.sh [NETLIST [CHAIN_REPORT]]
# with the kit settings that the Makefile exports. Each case passes when its
# check fails. The netlist and chain report are those that check_scan.sh
# takes, and PLACED_DEF names the placed layout (default 3_place.def). CHECK_DIR sets the output folder (default
# build/checks) and SIM_CPUS the cores to pin the simulator to.

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

export CHECK_DIR=${CHECK_DIR:-build/checks}/bad_inputs
rm -rf "$CHECK_DIR"
mkdir -p "$CHECK_DIR"

netlist=${1:-build/epc_engine/5_route.v}
report=${2:-build/epc_engine/reports/scan_chains.txt}
passed=0
failed=0

expect_fail() {
  local name=$1
  shift
  if "$@" > "$CHECK_DIR/$name.log" 2>&1; then
    echo "$name: the check passed on a bad input"
    failed=$((failed + 1))
  else
    echo "$name: failed as it must ($(grep -E 'FAIL' "$CHECK_DIR/$name.log" | tail -n 1))"
    passed=$((passed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Four-state check: the tile loader's half states without their reset
# ----------------------------------------------------------------------------
mkdir -p "$CHECK_DIR/rtl"
cp rtl/*.sv "$CHECK_DIR/rtl/"
patch -s -d "$CHECK_DIR" -p1 < tests/cases/xstate_half_states_unreset.patch
python3 - "$CHECK_DIR" <<'EOF'
import json, sys
folder = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [name.replace("rtl/", folder + "/rtl/", 1) for name in design["files"]]
json.dump(design, open(folder + "/design.json", "w"), indent=2)
EOF
expect_fail xstate env DESIGN_JSON="$CHECK_DIR/design.json" scripts/check_xstate.sh

# ----------------------------------------------------------------------------
# Latency check: a limit below the measured latency
# ----------------------------------------------------------------------------
expect_fail latency scripts/check_latency.sh --limit 20

# ----------------------------------------------------------------------------
# Scan shift: the scan input of the 200th scan flop left open
# ----------------------------------------------------------------------------
if [ -f "$netlist" ]; then
  python3 - "$netlist" "$CHECK_DIR/open_link.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
flops = list(re.finditer(r" SDFHx\d_ASAP7_75t_\w+ [^;]*;", text))
flop = flops[199]
opened = re.sub(r"\.SI\([^)]*\)", ".SI()", flop.group(0))
open(sys.argv[2], "w").write(text[:flop.start()] + opened + text[flop.end():])
EOF
  expect_fail scan scripts/check_scan.sh "$CHECK_DIR/open_link.v" "$report"
else
  echo "scan: no netlist $netlist"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Bench: SRAM clock gates open whenever the core is out of reset
# ----------------------------------------------------------------------------
mkdir -p "$CHECK_DIR/gate/rtl"
cp rtl/*.sv "$CHECK_DIR/gate/rtl/"
patch -s -d "$CHECK_DIR/gate" -p1 < tests/cases/sram_gate_reset_inverted.patch
python3 - "$CHECK_DIR/gate" <<'EOF'
import json, sys
folder = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [name.replace("rtl/", folder + "/rtl/", 1) for name in design["files"]]
json.dump(design, open(folder + "/design.json", "w"), indent=2)
EOF
expect_fail sram_gate env DESIGN_JSON="$CHECK_DIR/gate/design.json" BENCH_BUILD="$CHECK_DIR/gate/tb" \
  BENCH_SIM=four-state scripts/run_bench.sh "+test=fit_cases +seed=14"

# ----------------------------------------------------------------------------
# Floorplan check: a synchronizer's first stage driving the next scan flop
# ----------------------------------------------------------------------------
# The flop that follows the second stage on its chain takes its scan input
# from the first stage instead.
placed=${PLACED_DEF:-build/epc_engine/3_place.def}
if [ -f "$placed" ] && [ -n "${TECH_LEF:-}" ]; then
  cat > "$CHECK_DIR/rewire.tcl" <<'EOF_TCL'
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_cfg_bridge.u_req_sync.stage1_q$*} [$inst getName]]} { set first $inst }
  if {[string match {u_cfg_bridge.u_req_sync.stage2_q$*} [$inst getName]]} { set second $inst }
}
set next ""
foreach iterm [[[$second findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
}
if {$next eq ""} { error "no scan flop follows [$second getName]" }
set scan_in [$next findITerm SI]
$scan_in disconnect
$scan_in connect [[$first findITerm QN] getNet]
puts "[$next getName] now takes its scan input from [$first getName]"
write_def $::env(BAD_DEF)
EOF_TCL
  PLACED_DEF=$placed BAD_DEF=$CHECK_DIR/first_stage.def openroad -no_init -exit "$CHECK_DIR/rewire.tcl" \
    > "$CHECK_DIR/rewire.log" 2>&1
  if [ -f "$CHECK_DIR/first_stage.def" ]; then
    # The check reads the bump map and slice sites beside the layout.
    mkdir -p "$CHECK_DIR/reports"
    cp "$(dirname "$placed")/bump_sources.toml" "$CHECK_DIR/"
    cp "$(dirname "$placed")/reports/slice_sites.txt" "$CHECK_DIR/reports/"
    expect_fail synchronizer env CHECK_DEF="$CHECK_DIR/first_stage.def" \
      CHECK_NETLIST=build/epc_engine/1_synth.v openroad -no_init -exit scripts/check_floorplan.tcl
    if ! grep -q "FAIL: synchronizer first stage" "$CHECK_DIR/synchronizer.log"; then
      echo "synchronizer: the check failed, but not on the first stage"
      passed=$((passed - 1))
      failed=$((failed + 1))
    fi
  else
    echo "synchronizer: the bad layout was not written ($CHECK_DIR/rewire.log)"
    failed=$((failed + 1))
  fi
else
  echo "synchronizer: no layout $placed, or no kit settings (run by make bad-inputs)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
