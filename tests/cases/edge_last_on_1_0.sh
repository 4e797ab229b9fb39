#!/usr/bin/env bash
# ============================================================================
# edge_last_on_1_0.sh: bench of release 1.1 against the RTL of 1.0
# ============================================================================
#
# Usage: make eco-bench-on-1.0. The bench of 1.1 (patched copy in
# build/eco/src) runs against the frozen RTL of 1.0, which leaves record bit
# 63 at zero and reads the old ID. Each run passes when the bench fails on
# exactly that: edge_last in every run, the ID in the register run.

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${CHECK_DIR:-build/checks}/edge_last_on_1_0
rm -rf "$out"
mkdir -p "$out"

[ -f build/eco/src/tb/epc_tb.sv ] || { echo "FAIL: no patched bench in build/eco/src; run make eco-sources"; exit 1; }

# RTL of 1.0 with the bench of 1.1
python3 - "$out/design.json" <<'EOF'
import json, sys
design = json.load(open("design.json"))
eco = json.load(open("eco/design.json"))
design["bench"] = eco["bench"]
json.dump(design, open(sys.argv[1], "w"), indent=2)
EOF

passed=0
failed=0
expect() {
  local run=$1 pattern=$2
  local name
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  DESIGN_JSON=$out/design.json BENCH_BUILD=$out/build BENCH_CPUS=${SIM_CPUS:-0-3} \
    scripts/run_bench.sh "$run" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "$name: the bench of 1.1 passed on the RTL of 1.0"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" "$out/build/logs/$name.log" 2>/dev/null || grep -q -E "$pattern" "$out/$name.log"; then
    echo "$name: fails as expected: $(grep -h -m1 -E "$pattern" "$out/build/logs/$name.log" "$out/$name.log" 2>/dev/null | head -1 | cut -c1-160)"
    passed=$((passed + 1))
  else
    echo "$name: failed, but not on edge_last or the ID (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

expect "+test=edge_last +seed=22" "edge_last 0 on site"
expect "+test=workload +seed=1 +lanes=10" "edge_last 0 on site"
expect "+test=registers +seed=16" "register 00 reads 45504301, expected 45504302"

echo "$passed of $((passed + failed)) runs fail on the RTL of 1.0 as they must"
[ $failed -eq 0 ] && echo "EDGE_LAST ON 1.0 PASS" || { echo "EDGE_LAST ON 1.0 FAIL"; exit 1; }
