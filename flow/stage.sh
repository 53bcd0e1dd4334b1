#!/usr/bin/env bash
# A stage reruns when the sha256 of its inputs, keys or command differs from
# its stamp. Dates are useless here: every checkout gives each file a new one.
set -euo pipefail

stamp=$1
shift
inputs=()
keys=()
outputs=()
list=
while [ $# -gt 0 ]; do
  case $1 in
    -i|-k|-o) list=$1 ;;
    --) shift; break ;;
    *)
      case $list in
        -i) inputs+=("$1") ;;
        -k) keys+=("$1") ;;
        -o) outputs+=("$1") ;;
        *) echo "stage.sh: '$1' before -i, -k or -o" >&2; exit 2 ;;
      esac ;;
  esac
  shift
done
if [ $# -eq 0 ] || [ ${#outputs[@]} -eq 0 ]; then
  echo "usage: stage.sh STAMP -i INPUT... [-k KEY...] -o OUTPUT... -- COMMAND..." >&2
  exit 2
fi

# DIGEST
missing=0
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "stage.sh: input $file of $(basename "$stamp") is missing" >&2
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1
# The checkout's own path is left out, so that two checkouts of one commit
# give each stage the same key.
root=${0%/flow/stage.sh}
digest=$(
  {
    for file in "${inputs[@]}"; do
      printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
    printf 'key %s\n' "${keys[@]}"
    printf 'command %s\n' "$*"
  } | sed "s|$root|ROOT|g" | sha256sum | cut -d' ' -f1
)

# UP TO DATE
current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] || current=no
for file in "${outputs[@]}"; do
  [ -f "$file" ] || current=no
done
if [ $current = yes ]; then
  echo "$(basename "$stamp"): up to date"
  exit 0
fi

# RUN
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
log=${stamp%.sha256}.log
echo "$(basename "$stamp"): running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$(basename "$stamp"): failed, see $log" >&2
  exit 1
fi
for file in "${outputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$(basename "$stamp"): finished without $file" >&2
    exit 1
  fi
done
echo "$digest" > "$stamp"
echo "$(basename "$stamp"): done in $(( $(date +%s) - start )) s"
