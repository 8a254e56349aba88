#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh  scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------
#
# usage: scan_shift.sh WORK_DIR TOP [+PLUSARG...] NETLIST...
#   +PLUSARG  passed to the simulation, such as +shift_period=0.9433

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${1:?usage: scan_shift.sh WORK_DIR TOP [+PLUSARG...] NETLIST...}"
top="${2:?usage: scan_shift.sh WORK_DIR TOP [+PLUSARG...] NETLIST...}"
shift 2

plusargs=()
while [ "$#" -gt 0 ] && [ "${1:0:1}" = "+" ]; do
  plusargs+=("$1")
  shift
done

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
  "$root/scripts/scan/scan_shift.sv" "$root/scripts/scan/scan_protocol.sv" \
  "$@" "$work/models/cells.v" "$root"/tests/models/*.v \
  > "$work/build.log" 2>&1 || fail "Verilator build failed, see $work/build.log"

status=0
timeout 2400 "$work/obj/scan_shift" "${plusargs[@]}" > "$work/scan_shift.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "time-out after 2400 s"
grep -E '^(scan|FAIL|PASS)' "$work/scan_shift.log" || true

if grep -q '^FAIL' "$work/scan_shift.log"; then
  fail "see $work/scan_shift.log"
fi
grep -q '^PASS scan:' "$work/scan_shift.log" || fail "no result line in $work/scan_shift.log"
echo "PASS scan $top in $((SECONDS - started)) s"
