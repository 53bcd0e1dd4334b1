passed=0
failed=0
failures=""
mkdir -p "$step_logs"

# A step runs alone: started, then waited for.
step() {
  step_start "$@"
  step_join "$1"
}

finish_steps() {
  echo "$step_prefix: failed steps:${failures:- none}"
  echo "$step_prefix: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# STEPS SIDE BY SIDE
# step_start runs a step in the background; step_join waits for the named
# steps and counts them.
declare -A step_pids
declare -A step_starts

step_start() {
  local name="$1"
  shift
  echo "$step_prefix: $name started"
  "$@" >"$step_logs/$name.log" 2>&1 &
  step_pids[$name]=$!
  step_starts[$name]=$SECONDS
}

step_join() {
  local name log
  for name in "$@"; do
    log="$step_logs/$name.log"
    if wait "${step_pids[$name]}"; then
      passed=$((passed + 1))
      echo "$step_prefix: $name passed in $((SECONDS - step_starts[$name])) s"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      echo "$step_prefix: $name FAILED in $((SECONDS - step_starts[$name])) s, last lines of $log:"
      tail -n 30 "$log"
    fi
    grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF) |: (PASS|FAIL)' "$log" | sed 's/^/    /'
  done
}
