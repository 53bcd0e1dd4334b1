#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

if [ $# -eq 0 ]; then
    set -- "$here/messages.m" "$here/pipeline.m"
fi

mkdir -p "$build"
status=0

for model in "$@"; do
    name=$(basename "$model" .m)
    log=$build/$name.log

    # Packed states cost more time than the memory they save at this size.
    # rumur divides the capacity by the pointer and state sizes, so 64 GB
    # gives a first table of 64M slots (512 MB) that neither model outgrows.
    if ! rumur --threads "$threads" --pack-state off --set-capacity 64000000000 \
            --output "$build/$name.c" "$model"; then
        echo "$name: rumur failed"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "$name: compile failed"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$build/$name" > "$log" 2>&1
    result=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

    if [ $result -eq 124 ]; then
        echo "$name: FAIL, stopped after $limit s (see $log)"
        status=1
    elif [ $result -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "$name: FAIL after $seconds s: $(grep -A 2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')"
        echo "$name: trace in $log"
        status=1
    else
        echo "$name: pass, $states ($seconds s wall)"
    fi
done

exit $status
