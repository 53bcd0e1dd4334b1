#!/usr/bin/env bash
set -uo pipefail

tools=$(cd "$(dirname "$0")" && pwd)
root=${PROJECT_ROOT:?}
out=${FLAT_OUT:?}
modes=${FLAT_MODES:-func shift mbist}
corners=${FLAT_CORNERS:-SS FF}
jobs=${FLAT_JOBS:-1}
threads=${FLAT_THREADS:-4}
time_limit=${FLAT_TIMEOUT:-3600}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rpt "$out"/summary.txt

# MENDED SEQUENTIAL LIBRARIES
# The clock gates' falling arc loses its condition, for the reason given where
# the session reads the libraries.
mend_failed=0
for corner in $corners; do
  mkdir -p "$out/liberty/$corner"
  for vt in LVT RVT SLVT; do
    name=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    source=$FLOW_HOME/platforms/asap7/lib/NLDM/$name
    [ -f "$source" ] || source=$source.gz
    if ! python3 - "$source" "$out/liberty/$corner/$name" <<'EOF'
import gzip, re, sys
source, target = sys.argv[1:]
opener = gzip.open if source.endswith(".gz") else open
with opener(source, "rt") as file:
    text = file.read()
text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
if not count:
    sys.exit(f"{source}: no clock gate arc with the open condition")
with open(target, "w") as file:
    file.write(text)
EOF
    then
      mend_failed=1
    fi
  done
done
if [ $mend_failed -ne 0 ]; then
  echo "flat timing: FAIL"
  exit 1
fi

# SESSIONS
run_session() {
  local mode=$1 corner=$2
  local spef_port=${FLAT_PORT_SPEF//CORNER/$corner}
  local spef_top=${FLAT_TOP_SPEF:-}
  spef_top=${spef_top//CORNER/$corner}
  cd "$root" && env SIGNOFF_MODE="$mode" FLAT_CORNER="$corner" \
    FLAT_PORT_SPEF="$spef_port" FLAT_TOP_SPEF="$spef_top" \
    FLAT_LIBERTY_DIR="$out/liberty/$corner" FLAT_REPORT="$out/${mode}_$corner.rpt" \
    timeout --foreground "$time_limit" sta -no_init -no_splash -threads "$threads" -exit "$tools/flat_timing.tcl" \
    < /dev/null > "$out/${mode}_$corner.log" 2>&1
  echo $? > "$out/${mode}_$corner.status"
}

running=0
for mode in $modes; do
  for corner in $corners; do
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    echo "flat timing: $FLAT_DESIGN $mode $corner, log $out/${mode}_$corner.log"
    run_session "$mode" "$corner" &
    running=$((running + 1))
  done
done
wait

# SUMMARY
verdict=PASS
summary=$out/summary.txt
{
  printf '%-10s %-6s %-6s %10s %12s %10s %15s %15s %14s %12s  %s\n' design mode corner \
    "setup ps" "TNS ps" "hold ps" "boundary setup" "boundary hold" unconstrained unannotated result
  for mode in $modes; do
    for corner in $corners; do
      log=$out/${mode}_$corner.log
      status=$(cat "$out/${mode}_$corner.status" 2>/dev/null || echo missing)
      line=$(grep -m1 '^SUMMARY ' "$log" 2>/dev/null)
      if [ -n "$line" ] && [ "$status" = 0 ]; then
        read -r _ design _ _ setup total hold boundary_setup boundary_hold unconstrained unannotated result <<< "$line"
      else
        design=$FLAT_DESIGN; setup=-; total=-; hold=-; boundary_setup=-; boundary_hold=-; unconstrained=-; unannotated=-
        reason=$(grep -m1 '^Error' "$log" 2>/dev/null)
        reason=${reason#Error: }
        [ "$status" = 124 ] && reason="timed out after $time_limit s"
        result="ERROR(${reason:-exit status $status, no summary})"
      fi
      [ "$result" = PASS ] || verdict=FAIL
      printf '%-10s %-6s %-6s %10s %12s %10s %15s %15s %14s %12s  %s\n' "$design" "$mode" "$corner" \
        "$setup" "$total" "$hold" "$boundary_setup" "$boundary_hold" "$unconstrained" "$unannotated" "$result"
    done
  done
} > "$summary"
rm -f "$out"/*.status
echo "flat timing: $verdict" >> "$summary"
cat "$summary"
[ $verdict = PASS ]
