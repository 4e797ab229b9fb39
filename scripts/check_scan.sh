#!/usr/bin/env bash
# ============================================================================
# check_scan.sh: shift simulation through every scan chain
# ============================================================================
#
# Usage: scripts/check_scan.sh [NETLIST [CHAIN_REPORT]]
# The netlist defaults to the routed one, else the placed one, and the
# report to the flow's scan_chains.txt. CHECK_DIR sets the output folder
# (default build/checks) and SIM_CPUS the cores to pin the simulator to.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

results=build/epc_engine
netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=$results/5_route.v
  [ -f "$netlist" ] || netlist=$results/3_place.v
fi
report=${2:-$results/reports/scan_chains.txt}
chains=32
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for file in "$netlist" "$report"; do
  [ -f "$file" ] || fail "$file does not exist"
done
[ -d "$cell_models" ] || fail "no cell models in $cell_models"

out=${CHECK_DIR:-build/checks}/scan
rm -rf "$out"
mkdir -p "$out/models"
log=$out/sim.log

pin=()
if [ -n "${SIM_CPUS:-}" ]; then
  pin=(taskset -c "$SIM_CPUS")
fi

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Lengths come from the stitching report. The expected output follows from
# them alone, one inversion for every flop, so a link that the netlist
# breaks, crosses or inverts shows as a mismatch.
plusargs=()
total=0
declare -A seen
while read -r word index clock flops rest; do
  [ "$word" = chain ] || continue
  [[ "$index" =~ ^[0-9]+$ && "$flops" =~ ^[0-9]+$ ]] || fail "unreadable line in $report: $word $index $clock $flops"
  [ -z "${seen[$index]:-}" ] || fail "chain $index listed twice in $report"
  seen[$index]=1
  plusargs+=("+chain_length_$index=$flops")
  total=$((total + flops))
done < "$report"
[ ${#plusargs[@]} -eq $chains ] || fail "$report lists ${#plusargs[@]} chains, not $chains"

scan_flops=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist")
# Release 3.2's spare flops stand on no chain: the spare list names them.
if [ -n "${SPARE_LIST:-}" ]; then
  [ -r "$SPARE_LIST" ] || fail "cannot read the spare list $SPARE_LIST"
  spare_flops=$(grep -cE '^spare_[^,]*,SDFH' "$SPARE_LIST" || true)
  [ "$spare_flops" -gt 0 ] || fail "the spare list $SPARE_LIST names no spare flop"
  in_netlist=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ +spare_' "$netlist" || true)
  [ "$in_netlist" -eq "$spare_flops" ] || fail "$netlist has $in_netlist spare flops, the spare list $spare_flops"
  scan_flops=$((scan_flops - spare_flops))
  echo "spares: $spare_flops spare flops of the spare list $SPARE_LIST left out of the chains"
fi
[ "$scan_flops" -eq "$total" ] || fail "$netlist has $scan_flops scan flops, the chains hold $total"
echo "chains: $chains, $total scan flops in $netlist"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's models name only the RVT cells. The other flavours share their
# function, so renamed copies are made here for each flavour in use.
mapfile -t flavours < <(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" | sed 's/.*_ASAP7_75t_//; s/ *$//' | sort -u)
for flavour in "${flavours[@]}"; do
  for model in "$cell_models"/asap7sc7p5t_*_RVT_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$out/models/$(basename "$model" .v)_$flavour.v"
  done
done

# Fill, decap and tap cells have no model and no pins.
grep -ohE '^module [A-Za-z0-9_]+' "$out"/models/*.v | sed 's/^module //' | sort -u > "$out/modelled.txt"
grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" | tr -d ' ' | sort -u > "$out/used.txt"
: > "$out/models/physical_cells.v"
for cell in $(comm -23 "$out/used.txt" "$out/modelled.txt"); do
  if grep -qE "^ *$cell [^ ]+ *\(\.|^ *$cell [^ ]+ *\($" "$netlist"; then
    fail "cell $cell has pins but no model"
  fi
  echo "module $cell; endmodule" >> "$out/models/physical_cells.v"
done

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
start=$(date +%s%N)
"${pin[@]}" make -s -f tools/sim.mk sim-netlist SIM_TOP=epc_scan_tb \
  SIM_SOURCES="$out/models/*.v tb/models/fakeram_256x64.sv $netlist tb/epc_scan_tb.sv" \
  SIM_PLUSARGS="${plusargs[*]}" SIM_LOG="$log"
status=$?
elapsed=$(( ($(date +%s%N) - start) / 1000000 ))

grep -E 'ERROR|Error|SCAN' "$log" | head -24
printf 'run: exit %d, %d.%02d s, log %s\n' "$status" $((elapsed / 1000)) $((elapsed % 1000 / 10)) "$log"

if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$log" || grep -q 'SCAN FAIL' "$log"; then
  echo "SCAN FAIL: $netlist"
  exit 1
fi
echo "SCAN PASS: $netlist"
