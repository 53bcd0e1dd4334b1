#!/usr/bin/env bash
# usage: readback.sh HANDOFF_DIR WORK_DIR LEVEL...
set -uo pipefail

handoff=$1
work=$2
shift 2
levels=("$@")
tools=$(cd "$(dirname "$0")" && pwd)
threads=${READBACK_THREADS:-4}
limit=${READBACK_TIMEOUT:-1800}
failures=0
mkdir -p "$work"

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# count LOG: print the log's PASS, FAIL, INFO and NOTE lines, add its failures
count() {
  grep -E '^(PASS|FAIL|INFO|NOTE): |^    ' "$1"
  failures=$((failures + $(grep -c '^FAIL: ' "$1")))
}

# MANIFEST
python3 "$tools/manifest.py" check "$handoff/manifest.txt" "${levels[@]}" > "$work/manifest.log" 2>&1
status=$?
count "$work/manifest.log"
if [ $status -ne 0 ] && ! grep -q '^FAIL: ' "$work/manifest.log"; then
  fail "manifest check ended with status $status (see $work/manifest.log)"
fi

for level in "${levels[@]}"; do
  folder=$handoff/$level
  blocks=
  [ "$level" = mcfe_top ] && blocks=$handoff/mcfe_port
  echo "== $level"

  # OPENROAD
  # One session a step; a session that stops before its last line fails.
  for session in views link func shift mbist; do
    log=$work/${level}_$session.log
    echo "-- $session"
    HANDOFF_LEVEL=$level HANDOFF_FOLDER=$folder HANDOFF_BLOCKS=$blocks READBACK_SESSION=$session \
      timeout "$limit" openroad -exit -no_init -no_splash -threads "$threads" "$tools/readback.tcl" > "$log" 2>&1
    status=$?
    count "$log"
    if ! grep -q "^DONE $session " "$log"; then
      fail "$level $session session ended early with status $status (see $log)"
    fi
  done

  # KLAYOUT
  log=$work/${level}_gds.log
  echo "-- gds"
  if [ -z "${PYTHON_EXE:-}" ]; then
    fail "$level.gds: PYTHON_EXE is not set, so KLayout cannot read the GDS"
    continue
  fi
  timeout "$limit" "$PYTHON_EXE" "$tools/gds_outline.py" "$folder/$level.gds" "$folder/$level.lef" "$level" > "$log" 2>&1
  status=$?
  count "$log"
  if [ $status -ne 0 ] && ! grep -q '^FAIL: ' "$log"; then
    fail "$level.gds: check ended with status $status (see $log)"
  fi
done

if [ $failures -eq 0 ]; then
  echo "handoff check: PASS"
else
  echo "handoff check: FAIL ($failures)"
  exit 1
fi
