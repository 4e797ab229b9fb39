#!/usr/bin/env bash
# ============================================================================
# bad_views.sh: hand-off view check run on views that must fail
# ============================================================================
#
# Usage: tests/cases/bad_views.sh [BUILD]
# BUILD is the build folder whose views and final DEF are read (default
# build/epc_engine). Each case links the good views into a folder of its
# own, spoils one file there and passes when make check-views fails with the
# expected line. CHECK_DIR sets the output folder (default build/checks).

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${1:-build/epc_engine}
out=${CHECK_DIR:-build/checks}/bad_views
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# $1: case name, $2: line that the failure must print
expect_fail() {
  local name=$1
  local expected=$2
  local log=$out/$name.log
  if make --no-print-directory check-views BUILD="$build" VIEWS_DIR="$out/$name/views" \
       CHECK_VIEWS_OUT="$out/$name/check" > "$log" 2>&1; then
    echo "$name: the check passed on a bad input"
    failed=$((failed + 1))
  elif grep -q -- "$expected" "$log"; then
    echo "$name: failed as it must"
    grep -- "$expected" "$log" | head -n 2
    passed=$((passed + 1))
  else
    echo "$name: failed without the line \"$expected\" ($log)"
    failed=$((failed + 1))
  fi
}

# The good views, linked file by file
link_views() {
  local folder=$out/$1/views
  mkdir -p "$folder"
  for file in "$build"/views/*; do
    ln -s "$(realpath "$file")" "$folder/"
  done
}

if [ ! -f "$build/views/epc_engine.lef" ]; then
  echo "no views in $build/views"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# The fast model handed over as the slow one
# ----------------------------------------------------------------------------
link_views fast_as_slow
rm "$out/fast_as_slow/views/epc_engine_ss.lib"
cp "$build/views/epc_engine_ff.lib" "$out/fast_as_slow/views/epc_engine_ss.lib"
expect_fail fast_as_slow "optimistic"

# ----------------------------------------------------------------------------
# pt_out[100] moved 0.192 um east in the abstract
# ----------------------------------------------------------------------------
link_views moved_pin
rm "$out/moved_pin/views/epc_engine.lef"
python3 - "$build/views/epc_engine.lef" "$out/moved_pin/views/epc_engine.lef" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pin = re.search(r"  PIN pt_out\[100\]\n.*?  END pt_out\[100\]\n", text, re.S)
rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(0))
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = pin.group(0).replace(rect.group(0), "RECT  %.3f %g %.3f %g" % (x0 + 0.192, y0, x1 + 0.192, y1))
open(sys.argv[2], "w").write(text[:pin.start()] + moved + text[pin.end():])
EOF
expect_fail moved_pin "pt_out\[100\] is"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
