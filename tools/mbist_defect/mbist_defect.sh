#!/bin/bash
# MBIST with defective macros, at the ports of mcfe_top.
#
#   mbist_defect.sh OUT              the project's RTL: every run must pass
#   mbist_defect.sh --bad CASE OUT   the RTL with CASE applied (a script that
#                                    edits a copy of rtl/): the runs whose
#                                    macro is listed in CASE's first line
#                                    ("# fails: 1 2 ...") must fail, the
#                                    others pass
#
# The bench (tb/) is built with Verilator as sign-off builds it, but with
# macro models written from the project's by defect_model.py, which hold one
# stuck-at cell in the instance that +defect names. Each run of tools/mbist_defect/runs.txt
# runs the bench's mbist_defect case, which expects the march to report the
# fail and set that macro's flag alone. Exit 0 only when every run ends as
# expected; a build or run that cannot finish fails.
set -u
root="$(cd "$(dirname "$0")/../.." && pwd)"
tools="$root/tools/mbist_defect"
bad_case=""
if [ "${1:-}" = "--bad" ]; then
  bad_case="$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"
  shift 2
fi
if [ $# -ne 1 ]; then
  echo "usage: mbist_defect.sh [--bad CASE] OUT"
  exit 2
fi
out="$1"
rm -rf "$out"
mkdir -p "$out"
out="$(cd "$out" && pwd)"

# SOURCES
src="$root"
expect_fail=""
if [ -n "$bad_case" ]; then
  src="$out/src"
  mkdir -p "$src"
  cp -r "$root/rtl" "$root/model" "$root/tb" "$src/"
  expect_fail="$(sed -n '1s/^# fails: *//p' "$bad_case")"
  if [ -z "$expect_fail" ]; then
    echo "mbist-defect: $bad_case names no failing macros on its first line"
    exit 1
  fi
  if ! python3 "$bad_case" "$src/rtl"; then
    echo "mbist-defect: $bad_case did not apply"
    exit 1
  fi
fi

# BUILD
mkdir -p "$out/models"
for macro in fakeregfile_128x64 fakeregfile_64x64; do
  if ! python3 "$tools/defect_model.py" "$src/rtl/models/$macro.sv" "$out/models/$macro.sv"; then
    echo "mbist-defect: FAIL: no defect model of $macro"
    exit 1
  fi
done
echo "mbist-defect: building the bench from $src"
(cd "$src" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
  --top-module mcfe_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -Imodel -Itb -Irtl/common -Irtl/port -Irtl/top \
  "$tools/icg.sv" "$out/models/fakeregfile_128x64.sv" "$out/models/fakeregfile_64x64.sv" rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv \
  model/mcfe_model_pkg.sv tb/mcfe_axi_master.sv tb/mcfe_dram_model.sv tb/mcfe_ring_driver.sv \
  tb/mcfe_tb.sv) > "$out/verilate.log" 2>&1 \
  && python3 "$tools/slow_classes.py" "$out/obj/Vbench_classes.mk" 4000000 \
  && make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/make.log" 2>&1
if [ ! -x "$out/obj/bench" ]; then
  echo "mbist-defect: FAIL: the bench did not build ($out/verilate.log, $out/make.log)"
  tail -n 20 "$out/verilate.log" "$out/make.log"
  exit 1
fi

# RUNS
passed=0
failed=0
runs=0
while read -r port macro path word bit value rest; do
  case "$port" in ''|'#'*) continue ;; esac
  if [ -n "${rest:-}" ] || [ -z "$value" ]; then
    echo "mbist-defect: FAIL: unparsed line in runs.txt: $port $macro $path $word $bit $value $rest"
    exit 1
  fi
  runs=$((runs + 1))
  log="$out/run_port${port}_macro${macro}.log"
  (cd "$src" && timeout 300 "$out/obj/bench" +verilator+seed+1 +test=mbist_defect +defect="$path" \
    +defect_word="$word" +defect_bit="$bit" +defect_value="$value" +defect_port="$port" \
    +defect_macro="$macro" +period_ns=1.25) > "$log" 2>&1
  if [ "$(grep -c '^defect: ' "$log")" -ne 1 ]; then
    result="ERROR (the defect is not in exactly one macro)"
  elif grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    result="pass"
  elif grep -q 'BENCH FAIL' "$log"; then
    result="fail: $(grep -m1 'BENCH FAIL' "$log" | sed 's/^BENCH FAIL *//')"
  else
    result="ERROR (no verdict: $(tail -n 1 "$log"))"
  fi
  wanted="pass"
  for listed in $expect_fail; do
    [ "$listed" = "$macro" ] && wanted="fail"
  done
  if [ "${result%%:*}" = "$wanted" ]; then
    passed=$((passed + 1))
    echo "mbist-defect: ok   port $port macro $macro ($path word $word bit $bit stuck at $value): $result"
  else
    failed=$((failed + 1))
    echo "mbist-defect: MISS port $port macro $macro ($path word $word bit $bit stuck at $value): $result, expected $wanted"
  fi
done < "$tools/runs.txt"
if [ "$runs" -eq 0 ]; then
  echo "mbist-defect: FAIL: no runs in runs.txt"
  exit 1
fi
echo "mbist-defect: $passed of $runs runs as expected"
if [ "$failed" -eq 0 ]; then
  if [ -n "$bad_case" ]; then
    echo "mbist-defect: PASS: the runs on macros $expect_fail fail on $(basename "$bad_case"), as they must"
  else
    echo "mbist-defect: PASS"
  fi
  exit 0
fi
echo "mbist-defect: FAIL"
exit 1
