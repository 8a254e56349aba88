#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh  scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------
#
# usage: scan_shift.sh WORK_DIR TOP NETLIST...

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${1:?usage: scan_shift.sh WORK_DIR TOP NETLIST...}"
top="${2:?usage: scan_shift.sh WORK_DIR TOP NETLIST...}"
shift 2

fail() {
  echo "FAIL scan $top: $*"
  exit 1
}

for tool in python3 yosys verilator; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ "$#" -gt 0 ] || fail "no netlist given"
for netlist in "$@"; do
  [ -s "$netlist" ] || fail "missing netlist $netlist"
done

rm -rf "$work"
mkdir -p "$work"
started=$SECONDS

# ----------------------------------------------------------------------
# Models and chains
# ----------------------------------------------------------------------

"$root/scripts/scan/cell_models.sh" "$work/models" "$@" || fail "no cell models"

python3 "$root/scripts/scan/scan_chains.py" --top "$top" --netlist "$@" \
  --models "$work/models/cells.v" "$root"/tests/models/*.v --out "$work" \
  || fail "chains could not be traced"

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# Shift needs no unknown values, so two-state Verilator serves
verilator --binary --timing -j 4 --top-module scan_shift \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -I"$work" --Mdir "$work/obj" -o scan_shift \
  "$root/scripts/scan/scan_shift.sv" "$@" "$work/models/cells.v" "$root"/tests/models/*.v \
  > "$work/build.log" 2>&1 || fail "Verilator build failed, see $work/build.log"

status=0
timeout 300 "$work/obj/scan_shift" > "$work/scan_shift.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "time-out after 300 s"
grep -E '^(scan|FAIL|PASS)' "$work/scan_shift.log" || true

if grep -q '^FAIL' "$work/scan_shift.log"; then
  fail "see $work/scan_shift.log"
fi
grep -q '^PASS scan' "$work/scan_shift.log" || fail "no result line in $work/scan_shift.log"
echo "PASS scan $top in $((SECONDS - started)) s"
