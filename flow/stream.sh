#!/usr/bin/env bash
# usage: stream.sh LEVEL DEF GDS [LEF...] -- [GDS...]
set -euo pipefail

level=$1
def=$2
gds=$3
shift 3
platform=$FLOW_HOME/platforms/asap7

lefs=(
  "$platform/lef/asap7_tech_1x_201209.lef"
  "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
  "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
  "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
  "$platform/lef/fakeregfile_64x64.lef"
  "$platform/lef/fakeregfile_128x64.lef"
)
streams=(
  "$platform/gds/asap7sc7p5t_28_L_220121a.gds"
  "$platform/gds/asap7sc7p5t_28_R_220121a.gds"
  "$platform/gds/asap7sc7p5t_28_SL_220121a.gds"
)
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  lefs+=("$1")
  shift
done
[ $# -gt 0 ] && shift
streams+=("$@")

# TECHNOLOGY
# KLayout reads the LEF paths of its technology file relative to the DEF's
# folder, so the file is written there with absolute paths. A wrong path
# loses the vias with only a warning.
work=$(dirname "$def")
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$work"

# MERGE
# The register files have no layout in the kit. Their cells stay empty,
# which the merge allows by name.
GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$def" \
  -rd in_files="${streams[*]}" \
  -rd seal_file= \
  -rd out_file="$gds" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
