#!/usr/bin/env bash
# ============================================================================
# resets_on_3_2.sh: the reset tests of release 3.3 against the RTL of 3.2
# ============================================================================
#
# Usage: make resets-on-3.2. The bench of 3.3 (patched copy in
# build/epc_engine_resets/src) runs each of its three reset tests against
# 3.2's RTL (3.1's sources), which must fail each on its own fault; and the
# four-state simulator runs the core reset test on a copy of 3.3's RTL whose
# loader ready is spoiled so that it survives the reset, which the loader's
# assertion on the reset's rise must catch. The script passes when every
# case fails in the expected way. SIM_CPUS picks the cores.

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${CHECK_DIR:-build/checks}/resets_on_3_2
rm -rf "$out"
mkdir -p "$out"

for file in build/epc_engine_resets/src/tb/epc_tb.sv build/epc_engine_low_power/src/rtl/epc_regs.sv; do
  [ -f "$file" ] || { echo "FAIL: $file is missing; run make resets-sources low-power-sources"; exit 1; }
done

# 3.2's RTL with 3.3's bench
python3 - "$out/design_3_2.json" <<'EOF2'
import json, sys
design = json.load(open("low_power/design.json"))
design["bench"] = json.load(open("resets/design.json"))["bench"]
json.dump(design, open(sys.argv[1], "w"), indent=2)
EOF2

# 3.3's RTL with the loader's ready kept through the reset
spoiled=$out/spoiled
mkdir -p "$spoiled"
cp -r build/epc_engine_resets/src/rtl build/epc_engine_resets/src/tb "$spoiled/"
sed -i "s/^      ready_q <= 1'b0;$/      ready_q <= 1'b1;/" "$spoiled/rtl/epc_tile_loader.sv"
if cmp -s "$spoiled/rtl/epc_tile_loader.sv" build/epc_engine_resets/src/rtl/epc_tile_loader.sv; then
  echo "FAIL: the loader's ready reset was not found to spoil"; exit 1
fi
python3 - "$out/design_spoiled.json" "$spoiled" <<'EOF2'
import json, sys
design = json.load(open("resets/design.json"))
for key in ("files",):
    design[key] = [f.replace("build/epc_engine_resets/src", sys.argv[2]) for f in design[key]]
design["bench"]["files"] = [f.replace("build/epc_engine_resets/src", sys.argv[2]) for f in design["bench"]["files"]]
json.dump(design, open(sys.argv[1], "w"), indent=2)
EOF2

passed=0
failed=0
# $1 design description, $2 simulator, $3 run, $4 pattern the failure must show
expect_fail() {
  local design=$1 simulator=$2 run=$3 pattern=$4
  local name
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  DESIGN_JSON=$design BENCH_SIM=$simulator BENCH_BUILD=$out/build_$(basename "$design" .json)_$simulator \
    BENCH_CPUS=${SIM_CPUS:-0-3} scripts/run_bench.sh "$run" > "$out/$name.$simulator.log" 2>&1
  local status=$?
  local logs=("$out/$name.$simulator.log" "$out/build_$(basename "$design" .json)_$simulator/logs/$name.log")
  if [ $status -eq 0 ]; then
    echo "$name ($simulator, $(basename "$design" .json)): passed, and must fail"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" "${logs[@]}" 2>/dev/null; then
    echo "$name ($simulator, $(basename "$design" .json)): fails as expected: $(grep -h -m1 -E "$pattern" "${logs[@]}" 2>/dev/null | head -1 | cut -c1-150)"
    passed=$((passed + 1))
  else
    echo "$name ($simulator, $(basename "$design" .json)): failed, but not as expected (see $out/$name.$simulator.log)"
    failed=$((failed + 1))
  fi
}

expect_fail "$out/design_3_2.json" verilator "+test=core_reset_pulse +seed=23" "with the core in reset"
expect_fail "$out/design_3_2.json" verilator "+test=status_in_core_reset +seed=24" "after rst_core_n fell, expected"
expect_fail "$out/design_3_2.json" verilator "+test=long_cfg_reset +seed=25" "records had left"
expect_fail "$out/design_spoiled.json" four-state "+test=core_reset +seed=18" "reset_rise_ready_low"

echo "$passed of $((passed + failed)) cases fail as they must"
[ $failed -eq 0 ] && echo "RESETS ON 3.2 PASS" || { echo "RESETS ON 3.2 FAIL"; exit 1; }
