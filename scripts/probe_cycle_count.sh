#!/usr/bin/env bash
# ============================================================================
# probe_cycle_count.sh: workload cycles against the bench's clock periods
# ============================================================================
#
# Usage: scripts/probe_cycle_count.sh [SOURCES]
# SOURCES holds rtl/ and tb/ of a release (default 3.0's copy,
# build/epc_engine_grade1500/src). The bench is copied to build/probe_cycles
# with probe lines added, and its workload is run at several clk_core and
# clk_cfg periods. Each run prints its cycle figure, the core cycle at which
# the edge list is drawn and the list's checksum. The first per-cycle
# difference between the 666 ps and 714 ps runs is printed at the end.
# PROBE_CPUS picks the cores (default 5-6), PROBE_WORK the work folder.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

sources=${1:-build/epc_engine_grade1500/src}
cpus=${PROBE_CPUS:-5-6}
work=${PROBE_WORK:-build/probe_cycles}
if [ ! -d "$sources/rtl" ] || [ ! -f "$sources/tb/epc_tb.sv" ]; then
  echo "no rtl/ or tb/epc_tb.sv in $sources" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Probe copy of the bench
# ----------------------------------------------------------------------------
rm -rf "$work/rtl" "$work/tb" "$work/obj" "$work/logs"
mkdir -p "$work/logs"
cp -r "$sources/rtl" "$sources/tb" "$work/"

# Only $display lines and two run options are added. No added line draws a
# random number, so the bench's random stream is that of the locked bench.
python3 - "$work/tb/epc_tb.sv" <<'EOF' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
edits = [
    ("    cfg_period = 4.0;\n",
     "    if (!$value$plusargs(\"cfg_period_ns=%f\", cfg_period)) begin\n"
     "      cfg_period = 4.0;\n"
     "    end\n"),
    ("    cfg_phase = real'($urandom_range(3999, 0)) / 1000.0;\n",
     "    cfg_phase = real'($urandom_range(3999, 0)) / 1000.0 * cfg_period / 4.0;\n"),
    ("    tile = layout_tile(6, 4, shapes);\n    start_up();\n    clip_edges(shapes, list, 16, 20);\n",
     "    tile = layout_tile(6, 4, shapes);\n"
     "    if ($test$plusargs(\"list_early\")) begin\n"
     "      clip_edges(shapes, list, 16, 20);\n"
     "    end\n"
     "    start_up();\n"
     "    if (!$test$plusargs(\"list_early\")) begin\n"
     "      clip_edges(shapes, list, 16, 20);\n"
     "    end\n"
     "    $display(\"PROBE list drawn at core cycle %0d, %0.3f ns, %0d descriptors\", core_cycle, $realtime, list.size());\n"
     "    foreach (list[d]) begin\n"
     "      $display(\"PROBE descriptor %0d %h\", d, list[d]);\n"
     "    end\n"),
    ("\nendmodule\n",
     "\n"
     "  always @(posedge clk_core) begin\n"
     "    if (first_descriptor_cycle.num() > 0 && expected_record.size() > 0) begin\n"
     "      $display(\"PROBE cycle %0d edge %b%b record %b%b stalls %0d\", core_cycle - first_descriptor_cycle[0],\n"
     "               edge_tvalid, edge_tready, res_tvalid, res_tready, dut.stalls);\n"
     "    end\n"
     "  end\n"
     "\n"
     "  always @(posedge rst_cfg_n) begin\n"
     "    $display(\"PROBE rst_cfg_n released at %0.3f ns, core cycle %0d\", $realtime, core_cycle);\n"
     "  end\n"
     "\n"
     "  always @(posedge clk_cfg) begin\n"
     "    if (cfg_req && cfg_ack) begin\n"
     "      $display(\"PROBE cfg %0s %h at core cycle %0d\", cfg_we ? \"write\" : \"read\", cfg_addr, core_cycle);\n"
     "    end\n"
     "  end\n"
     "\nendmodule\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"probe edit: anchor found {text.count(old)} times: {old.splitlines()[0]!r}")
    text = text.replace(old, new)
open(path, "w").write(text)
EOF

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mapfile -t rtl_files < <(python3 -c 'import json
for f in json.load(open("grade1500/design.json"))["files"]:
    print(f.split("/src/", 1)[1])')
models=(tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/AO22x1_ASAP7_75t_L.sv)
bench=(tb/epc_model_pkg.sv tb/epc_stim_pkg.sv tb/epc_tb.sv)
if ! (cd "$work" && taskset -c "$cpus" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --timescale 1ns/1ps -j 2 --top-module epc_tb \
      -Mdir obj -o epc_tb "${models[@]}" "${rtl_files[@]}" "${bench[@]}") > "$work/logs/build.log" 2>&1; then
  grep -E "%Error" "$work/logs/build.log" | head -10
  echo "BUILD FAIL (see $work/logs/build.log)" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Workload runs
# ----------------------------------------------------------------------------
# name, clk_core period, clk_cfg period, extra options
runs=(
  "core666    0.666 4.0"
  "core714    0.714 4.0"
  "core700    0.700 4.0"
  "core680    0.680 4.0"
  "scaled666  0.666 3.731092"
  "early666   0.666 4.0 +list_early"
  "early714   0.714 4.0 +list_early"
)
failed=0
printf '%-10s %8s %8s %10s %10s %10s %10s %8s\n' run core_ns cfg_ns release_ns list_cycle list_sum cfg_writes cycles
for entry in "${runs[@]}"; do
  read -r name core cfg extra <<< "$entry"
  log=$work/logs/$name.log
  taskset -c "$cpus" "$work/obj/epc_tb" +test=workload +seed=1 +lanes=8 +period_ns="$core" \
    +cfg_period_ns="$cfg" ${extra:-} > "$log" 2>&1
  status=$?
  cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\)$/\1/p' "$log")
  drawn=$(sed -n 's/^PROBE list drawn at core cycle \([0-9]*\),.*/\1/p' "$log")
  checksum=$(grep '^PROBE descriptor ' "$log" | md5sum | cut -c1-8)
  release=$(sed -n 's/^PROBE rst_cfg_n released at \([0-9.]*\) ns.*/\1/p' "$log" | head -1)
  writes=$(grep -c '^PROBE cfg write ' "$log")
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || [ -z "$cycles" ] || [ -z "$drawn" ] || [ -z "$release" ]; then
    echo "$name: run failed or figure not found (see $log)" >&2
    failed=$(( failed + 1 ))
    continue
  fi
  printf '%-10s %8s %8s %10s %10s %10s %10s %8s\n' "$name" "$core" "$cfg" "$release" "$drawn" "$checksum" "$writes" "$cycles"
done
[ "$failed" -eq 0 ] || exit 1

# ----------------------------------------------------------------------------
# First differences between 666 ps and 714 ps
# ----------------------------------------------------------------------------
python3 - "$work/logs" <<'EOF' || exit 1
import sys

def lines(name, prefix):
    return [l.rstrip() for l in open(f"{sys.argv[1]}/{name}.log") if l.startswith(prefix)]

for fast, slow in (("core666", "core714"), ("early666", "early714")):
    for prefix in ("PROBE descriptor ", "PROBE cycle "):
        a, b = lines(fast, prefix), lines(slow, prefix)
        if not a or not b:
            sys.exit(f"no '{prefix.strip()}' lines in {fast} or {slow}")
        first = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), None)
        label = f"{fast} against {slow}, {prefix.split()[1]} lines"
        if first is None and len(a) == len(b):
            print(f"{label}: all {len(a)} equal")
        elif first is None:
            print(f"{label}: {len(a)} and {len(b)}, equal as far as both go")
        else:
            print(f"{label}: first difference at line {first}")
            print(f"  {a[first]}")
            print(f"  {b[first]}")
EOF
