#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: design_figures.sh LEVEL DATABASE OUT_DIR" >&2
  exit 2
fi
level=$1
database=$2
out=$3
tools=$(cd "$(dirname "$0")" && pwd)
root=${PROJECT_ROOT:?}
corners=${FIGURES_CORNERS:-SS FF}
threads=${FIGURES_THREADS:-2}
time_limit=${FIGURES_TIMEOUT:-3600}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.txt "$out"/*.spef

# SESSIONS
# One session for each corner, all at once. The first also counts cells and
# area.
layout=1
for corner in $corners; do
  echo "design figures: $level $corner, log $out/$corner.log"
  env PROJECT_ROOT="$root" LEVEL="$level" INPUT_DB="$database" CORNER="$corner" \
    PORT_VIEWS_DIR="${PORT_VIEWS_DIR:-}" FIGURES_WIRES="${FIGURES_WIRES:-extracted}" \
    FIGURES_CORNERS="$corners" FIGURES_LAYOUT=$layout FIGURES_REPORT="$out/$corner.txt" \
    timeout --foreground "$time_limit" openroad -no_init -no_splash -threads "$threads" -exit "$tools/design_figures.tcl" \
    < /dev/null > "$out/$corner.log" 2>&1 &
  layout=0
done
wait

# SUMMARY
verdict=PASS
summary=$out/summary.txt
{
  echo "design figures of $level from $database"
  for corner in $corners; do
    echo
    report=$out/$corner.txt
    [ -f "$report" ] && grep -v '^RESULT ' "$report"
    result=$(grep -m1 '^RESULT ' "$report" 2>/dev/null)
    if [ -z "$result" ]; then
      error=$(grep -m1 '^Error' "$out/$corner.log" 2>/dev/null)
      echo "$corner: ${error:-no result, see $out/$corner.log}"
      verdict=FAIL
    elif [ "$result" != "RESULT PASS" ]; then
      echo "$corner: ${result#RESULT }"
      verdict=FAIL
    fi
  done
  echo
  echo "design figures: $verdict"
} > "$summary"
cat "$summary"
[ $verdict = PASS ]
