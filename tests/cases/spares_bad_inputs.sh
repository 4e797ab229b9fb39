#!/usr/bin/env bash
# ============================================================================
# spares_bad_inputs.sh: spare check run on layouts that must fail
# ============================================================================
#
# Usage: tests/cases/spares_bad_inputs.sh [BUILD] [CHAINS]
# BUILD holds the final DEF and netlist and spares/ the spare list and the
# cluster table (default build/epc_engine_spares). CHAINS is the scan chain
# report (default BUILD/reports/scan_chains.txt). The good inputs must pass.
# Each case writes a spoiled copy of the DEF and netlist into a scratch
# folder and passes when the check fails with the expected reason. CHECK_DIR
# sets the folder of the reports (default build/checks).

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${1:-build/epc_engine_spares}
chains=${2:-$build/reports/scan_chains.txt}
out=${CHECK_DIR:-build/checks}/spares_bad_inputs
scratch=$(mktemp -d "${TMPDIR:-/tmp}/spares_bad_inputs.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

lefs=()
for flavour in L SL R; do
  lefs+=("${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
done

# $1: case name, $2: DEF, $3: netlist, $4: spare list. The cases judge the
# connection part of the check, the gate of the proofs; the reach of 3.2's
# spares fails on the good inputs too (listed open).
run_check() {
  python3 scripts/check_spares.py --def "$2" --netlist "$3" --cells "$4" \
    --clusters "$build/spares/clusters.csv" --mix spares/mix.csv --lef "${lefs[@]}" \
    --left-out "$build/spares/left_out.csv" --chains "$chains" --out "$out/$1.rpt" --connections-only \
    > "$out/$1.log" 2>&1
}

# $1: case name, $2: DEF, $3: netlist, $4: spare list, then the reasons
# that the last line must hold
check_case() {
  local name=$1 def=$2 netlist=$3 cells=$4
  shift 4
  if run_check "$name" "$def" "$netlist" "$cells"; then
    echo "$name: the check passed on a bad input"
    failed=$((failed + 1))
    return
  fi
  local verdict
  verdict=$(tail -n 1 "$out/$name.log")
  for reason in "$@"; do
    if [[ "$verdict" != "SPARES FAIL:"*"$reason"* ]]; then
      echo "$name: failed without the reason \"$reason\" ($out/$name.log)"
      echo "  $verdict"
      failed=$((failed + 1))
      return
    fi
  done
  echo "$name: failed as it must"
  echo "  ${verdict:0:200}"
  passed=$((passed + 1))
}

for file in "$build/6_final.def" "$build/6_final.v" "$build/spares/spare_cells.csv" \
            "$build/spares/clusters.csv" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "missing input $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Good inputs
# ----------------------------------------------------------------------------
if run_check good "$build/6_final.def" "$build/6_final.v" "$build/spares/spare_cells.csv"; then
  echo "good: $(tail -n 1 "$out/good.log")"
  passed=$((passed + 1))
else
  echo "good: $(tail -n 1 "$out/good.log" | cut -c 1-200) ($out/good.log)"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# One spare output joined to a logic net, in the DEF and the netlist
# ----------------------------------------------------------------------------
mkdir -p "$scratch/joined"
python3 - "$build" "$scratch/joined" <<'EOF'
import csv, re, sys
build, folder = sys.argv[1], sys.argv[2]
rows = list(csv.DictReader(open(f"{build}/spares/spare_cells.csv")))
spare = next(row["instance"] for row in rows if row["cell"].startswith(("INV", "BUF")))
text = open(f"{build}/6_final.def").read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
statements = text[start:end].split(";")

# drop the spare's own open net, if any
kept = [part for part in statements if not re.search(rf"\(\s*{spare}\s+Y\s*\)", part)]
removed = len(statements) - len(kept)
logic = next(index for index, part in enumerate(kept[1:], 1)
             if "spare_" not in part and "PIN" not in part.split("+")[0] and part.split("+")[0].count("(") >= 2
             and re.match(r"\s*-\s+[A-Za-z_]\w*\s", part))
net = kept[logic].split()[1]
kept[logic] = re.sub(r"^(\s*-\s+\S+)", rf"\1 ( {spare} Y )", kept[logic], count=1)
nets = ";".join(kept)
count = int(re.match(r"\s*NETS (\d+)", nets).group(1))
nets = re.sub(r"NETS \d+", f"NETS {count - removed}", nets, count=1)
open(f"{folder}/6_final.def", "w").write(text[:start] + nets + text[end:])

verilog = open(f"{build}/6_final.v").read()
found = re.search(rf"^[ \t]*\S+[ \t]+\\?{spare}\s*\((.*?)\)\s*;", verilog, re.M | re.S)
pins = re.sub(r"\.Y\s*\([^)]*\)\s*,?", "", found.group(1)).rstrip().rstrip(",")
pins = f"{pins},\n    .Y({net})" if pins.strip() else f".Y({net})"
verilog = verilog[:found.start(1)] + pins + verilog[found.end(1):]
open(f"{folder}/6_final.v", "w").write(verilog)
print(f"joined: {spare} Y on {net}")
EOF
check_case joined "$scratch/joined/6_final.def" "$scratch/joined/6_final.v" "$build/spares/spare_cells.csv" \
  "output not open (DEF)" "output not open (netlist)"

# The proofs of 3.2 on the joined netlist: they must stop at their gate,
# since on copies without the spares the joined output would go unseen.
if [ -n "${SPARES_PROOF_GATE:-}" ]; then
  if make --no-print-directory SPARES=1 equivalence SPARES_CHECK_DEF="$scratch/joined/6_final.def" \
       SPARES_CHECK_NET="$scratch/joined/6_final.v" SPARES_PROOF_NET="$scratch/joined/6_final.v" \
       > "$out/proof_gate.log" 2>&1; then
    echo "proof gate: the proofs passed on a joined spare output"
    failed=$((failed + 1))
  elif grep -q "SPARES FAIL:.*output not open" "$out/proof_gate.log" && ! grep -q "Verdict" "$out/proof_gate.log"; then
    echo "proof gate: the proofs stopped at the spare check, as they must"
    passed=$((passed + 1))
  else
    echo "proof gate: the proofs failed for another reason ($out/proof_gate.log)"
    failed=$((failed + 1))
  fi
fi
rm -rf "$scratch/joined"

# ----------------------------------------------------------------------------
# One cluster deleted from the DEF and the netlist
# ----------------------------------------------------------------------------
mkdir -p "$scratch/missing"
cluster=$(python3 - "$build" "$scratch/missing" <<'EOF'
import csv, re, sys
build, folder = sys.argv[1], sys.argv[2]
clusters = [row["cluster"] for row in csv.DictReader(open(f"{build}/spares/clusters.csv"))]
cluster = clusters[len(clusters) // 2]
prefix = f"spare_{cluster}_"
text = open(f"{build}/6_final.def").read()

def drop(text, section, keep):
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}")
    parts = text[start:end].split(";")
    kept = [parts[0]] + [part for part in parts[1:] if keep(part)]
    body = ";".join(kept)
    count = int(re.match(rf"\s*{section} (\d+)", body).group(1)) - (len(parts) - len(kept))
    body = re.sub(rf"{section} \d+", f"{section} {count}", body, count=1)
    return text[:start] + body + text[end:]

text = drop(text, "COMPONENTS", lambda part: not re.match(rf"\s*-\s+{prefix}", part))
text = drop(text, "NETS", lambda part: not re.match(rf"\s*-\s+{prefix}", part)
            and not (re.findall(r"\(\s*(\S+)\s+\S+\s*\)", part.split("+")[0])
                     and all(name.startswith(prefix)
                             for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", part.split("+")[0]))))
open(f"{folder}/6_final.def", "w").write(text)

verilog = open(f"{build}/6_final.v").read()
verilog = re.sub(rf"^[ \t]*\S+[ \t]+\\?{prefix}\S*\s*\(.*?\)\s*;\n", "", verilog, flags=re.M | re.S)
verilog = re.sub(rf"^[ \t]*wire[ \t]+\\?{prefix}\S*\s*;\n", "", verilog, flags=re.M)
open(f"{folder}/6_final.v", "w").write(verilog)
print(cluster)
EOF
)
echo "missing: cluster $cluster deleted"
check_case missing "$scratch/missing/6_final.def" "$scratch/missing/6_final.v" "$build/spares/spare_cells.csv" \
  "missing cluster $cluster"
rm -rf "$scratch/missing"

# ----------------------------------------------------------------------------
# Spare list missing
# ----------------------------------------------------------------------------
check_case no_list "$build/6_final.def" "$build/6_final.v" "$scratch/spare_cells.csv" "cannot read"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
