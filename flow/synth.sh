#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 2 ]; then
  echo "usage: synth.sh LEVEL OUTPUT_DIR [MAKE_VARIABLE=VALUE...]" >&2
  exit 2
fi

level=$1
out=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
work=$out/orfs

# ORFS SYNTHESIS
# DFFHQx4 has no scan twin, so it is barred here. The platform assigns
# DONT_USE_CELLS itself, which only make's command line overrides.
rm -rf "$work"
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
  make -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" \
    PROJECT_ROOT="$root" \
    WORK_HOME="$work" \
    NUM_CORES=8 \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
    "$@" \
    do-yosys-canonicalize do-yosys

# NETLIST AND CELL COUNT
results=$work/results/asap7/$level/base
reports=$work/reports/asap7/$level/base
cp "$results/1_2_yosys.v" "$out/$level.v"
cp "$reports/synth_stat.txt" "$out/synth_stat.txt"
awk '
  /=== design hierarchy ===/ { whole = 1 }
  whole && $3 == "cells" { cells = $1; area = $2 }
  whole && $3 ~ /_ASAP7_75t_/ {
    if ($3 ~ /_SL$/) slvt += $1
    if ($3 ~ /^(DFF|SDF)/) flops += $1
  }
  END { printf "cells %d area_um2 %.0f flops %d slvt_pct %.1f\n", cells, area, flops, 100 * slvt / cells }
' "$out/synth_stat.txt" | tee "$out/synth_cells.txt"
