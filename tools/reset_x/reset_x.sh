#!/bin/bash
set -uo pipefail

if [ $# -lt 5 ]; then
  echo "usage: reset_x.sh DESIGN WORK_DIR TIME_OUT_S CELL_MODELS NETLIST [BLOCK_NETLIST ...] [-- PLUSARGS]"
  exit 2
fi
design=$1
work=$2
time_out=$3
cells=$4
shift 4
netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  netlists+=("$1")
  shift
done
[ "${1:-}" = "--" ] && shift
plusargs=("$@")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "reset x: FAIL ($1)"
  exit 1
}

seconds_since() {
  awk -v start="$1" -v now="$(date +%s%N)" 'BEGIN { printf "%.1f", (now - start) / 1e9 }'
}

mkdir -p "$work"

# NETLIST AND BENCH INCLUDE
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "missing netlist $netlist"
done
netlist_options=()
for netlist in "${netlists[@]}"; do
  netlist_options+=(--netlist "$netlist")
done
python3 "$here/prepare.py" --design "$design" "${netlist_options[@]}" --cells "$cells" --out "$work" \
  || fail "netlist not prepared"

# COMPILE
start=$(date +%s%N)
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb -I "$work" \
  "$here/reset_x_tb.v" "$cells" "$root/rtl/models/fakeregfile_64x64.sv" "$root/rtl/models/fakeregfile_128x64.sv" \
  "$work/netlist.v" >"$work/compile.log" 2>&1
status=$?
compile_s=$(seconds_since "$start")
head -n 40 "$work/compile.log"
[ $status -eq 0 ] || fail "compile error, see $work/compile.log"
echo "reset x: compiled in $compile_s s"

# SIMULATE
start=$(date +%s%N)
timeout "$time_out" vvp -n "$work/reset_x.vvp" "${plusargs[@]}" >"$work/run.log" 2>&1
status=$?
run_s=$(seconds_since "$start")
cat "$work/run.log"
echo "reset x: simulated in $run_s s"
[ $status -eq 124 ] && fail "time-out after $time_out s"
[ $status -eq 0 ] || fail "simulator exit status $status"

# VERDICT
result=$(sed -n 's/^reset x: checked [0-9]* control outputs, \([0-9]*\) failed$/\1/p' "$work/run.log")
[ -n "$result" ] || fail "no result in $work/run.log"
[ "$result" -eq 0 ] || fail "$result outputs"
echo "reset x: PASS"
