#!/usr/bin/env bash
# ----------------------------------------------------------------------
# xcheck.sh  four-state reset check of RTL or a gate netlist
# ----------------------------------------------------------------------
#
# usage: xcheck.sh [-n] WORK_DIR TOP FILE...
#   -n  the files are gate netlists

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
netlist=0
if [ "${1:-}" = "-n" ]; then
  netlist=1
  shift
fi
work="${1:?usage: xcheck.sh [-n] WORK_DIR TOP FILE...}"
top="${2:?usage: xcheck.sh [-n] WORK_DIR TOP FILE...}"
shift 2
view=$([ "$netlist" -eq 1 ] && echo netlist || echo RTL)

fail() {
  echo "FAIL xcheck $top $view: $*"
  exit 1
}

case "$top" in
  reoc_top)  bench=xcheck_top ;;
  reoc_part) bench=xcheck_part ;;
  *)         fail "no bench for $top" ;;
esac
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ "$#" -gt 0 ] || fail "no source given"
for source in "$@"; do
  [ -s "$source" ] || fail "missing $source"
done

rm -rf "$work"
mkdir -p "$work"
started=$SECONDS

# ----------------------------------------------------------------------
# Models and probes
# ----------------------------------------------------------------------

models=("$root"/tests/models/*.v)
if [ "$netlist" -eq 1 ]; then
  "$root/scripts/scan/cell_models.sh" "$work/models" "$@" || fail "no cell models"
  models+=("$work/models/cells.v")
fi

# Netlists keep the RTL instance names as escaped identifiers
if [ "$netlist" -eq 1 ]; then
  part='dut.\gen_carrier[%d].u_part '
else
  part='dut.gen_carrier[%d].u_part'
fi
for carrier in 0 1 2 3 4 5 6 7; do
  path=$(printf "$part" "$carrier")
  echo "assign part_desc_ready[$carrier] = $path.desc_ready;"
  echo "assign part_mask_valid[$carrier] = $path.mask_valid;"
  echo "assign part_stat_event[3*$carrier +: 3] = $path.stat_event;"
  echo "assign part_compile_valid[$carrier] = $path.stat_compile_valid;"
  echo "assign part_symbol_valid[$carrier] = $path.stat_symbol_valid;"
done > "$work/xcheck_probes.vh"

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

iverilog -g2012 -s "$bench" -I "$work" -o "$work/xcheck.vvp" \
  "$root/scripts/xcheck/$bench.sv" "$@" "${models[@]}" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "Icarus compile failed"; }

status=0
timeout 300 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "time-out after 300 s"
grep -E '^(xcheck|FAIL|PASS)' "$work/xcheck.log" || true

if grep -q '^FAIL' "$work/xcheck.log"; then
  fail "see $work/xcheck.log"
fi
grep -q "^PASS xcheck $top" "$work/xcheck.log" || fail "no result line in $work/xcheck.log"
echo "PASS xcheck $top $view in $((SECONDS - started)) s"
