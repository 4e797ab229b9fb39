#!/usr/bin/env bash
# ============================================================================
# bad_inputs.sh: own simulation checks run on inputs that must fail
# ============================================================================
#
# Usage: tests/cases/bad_inputs.sh [NETLIST [CHAIN_REPORT]]
# Each case passes when its check fails. The netlist and chain report are
# those that check_scan.sh takes. CHECK_DIR sets the output folder (default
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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
