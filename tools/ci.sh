#!/bin/bash
# Runs each continuous-integration step, counts the results and fails on any failure.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 30 "$log"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF) ' "$log" | sed 's/^/    /'
}

# FUNCTION
step port_function signoff run signoff/mcfe_port.toml --only lock,design,bench,mutants
step top_function signoff run signoff/mcfe_top.toml --only lock,design,bench,mutants

# FLOW TO GLOBAL PLACEMENT
step port_place make place-port abstract-port
step top_synth make synth-top

# CONSTRAINTS BEFORE ROUTING
step macro_liberty make lib
step port_early signoff run signoff/mcfe_port.toml --early build/mcfe_port/place/mcfe_port.odb
step top_early signoff run signoff/mcfe_top.toml --early build/mcfe_top/synth/mcfe_top.v

# FLOORPLAN AND SCAN PLAN
step floorplan_check make check-floorplan
step floorplan_check_fails make check-floorplan-fails

echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
