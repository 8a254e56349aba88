#!/usr/bin/env bash
# ----------------------------------------------------------------------
# cell_models.sh  ASAP7 cell models from the kit's Liberty
# ----------------------------------------------------------------------
#
# usage: cell_models.sh OUT_DIR NETLIST...
#
# Writes OUT_DIR/cells.v. The models are generated at run time from the
# installed kit and are never committed.

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${1:?usage: cell_models.sh OUT_DIR NETLIST...}"
shift

fail() {
  echo "FAIL cell_models: $*"
  exit 1
}

command -v yosys >/dev/null || fail "yosys not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ "$#" -gt 0 ] || fail "no netlist given"
for netlist in "$@"; do
  [ -s "$netlist" ] || fail "missing netlist $netlist"
done

# ----------------------------------------------------------------------
# Logic and flop models
# ----------------------------------------------------------------------

# Function does not depend on the corner, so the TT views serve.
nldm="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=()
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE INVBUF; do
    libs+=("$nldm"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz)
  done
  libs+=("$nldm"/asap7sc7p5t_SEQ_${vt}_TT_nldm_2*.lib)
done
for lib in "${libs[@]}"; do
  [ -s "$lib" ] || fail "missing Liberty file $lib"
done

mkdir -p "$out"
{
  echo "read_liberty -ignore_miss_func ${libs[*]}"
  echo "write_verilog -noattr $out/liberty_cells.v"
} > "$out/cell_models.ys"
TMPDIR="${TMPDIR:-/tmp}" yosys -q -l "$out/cell_models.log" "$out/cell_models.ys" >/dev/null \
  || fail "yosys could not read the Liberty files, see $out/cell_models.log"

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# read_liberty leaves out the integrated clock gates, so every ICG that
# the netlists use gets a copy of the project's own x1 LVT model.
icg_model="$root/tests/models/ICGx1_ASAP7_75t_L.v"
[ -s "$icg_model" ] || fail "missing $icg_model"
cp "$out/liberty_cells.v" "$out/cells.v"
for icg in $(grep -ho '^ *ICG[A-Za-z0-9_]*' "$@" | sort -u); do
  if [ "$icg" != ICGx1_ASAP7_75t_L ]; then
    sed "s/\bICGx1_ASAP7_75t_L\b/$icg/" "$icg_model" >> "$out/cells.v"
  fi
done

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

# Every leaf cell must have a model here or in tests/models.
missing=0
for cell in $(grep -ho '^ *[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]* ' "$@" | sort -u); do
  if ! grep -q "^module $cell\b" "$out/cells.v" "$root"/tests/models/*.v; then
    echo "FAIL cell_models: no model for $cell"
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 1

echo "cell_models: $(grep -c '^module' "$out/cells.v") models in $out/cells.v"
