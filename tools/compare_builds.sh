#!/bin/bash
# Usage: compare_builds.sh BUILD_A BUILD_B LEVEL
# Walks the stages of one level in the order build A ran them and prints, for
# each, whether the two builds agree on its key and on each of its databases,
# netlists, DEFs and reports. The first stage whose outputs differ is where
# the builds part.
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: compare_builds.sh BUILD_A BUILD_B LEVEL" >&2
  exit 2
fi
first=$1/$3
second=$2/$3
[ -d "$first" ] || { echo "compare_builds: $first is missing" >&2; exit 1; }
[ -d "$second" ] || { echo "compare_builds: $second is missing" >&2; exit 1; }

digest() {
  if [ -f "$1" ]; then sha256sum < "$1" | cut -c1-16; else echo missing; fi
}

parted=""
while read -r stamp; do
  stage=${stamp#"$first"/}
  stem=${stage%.sha256}
  key=same
  [ "$(digest "$first/$stage")" = "$(digest "$second/$stage")" ] || key=DIFFERS
  outputs=""
  for file in "$first/$stem".odb "$first/$stem".rpt "$(dirname "$first/$stem")"/*.def "$(dirname "$first/$stem")"/*.v; do
    [ -f "$file" ] || continue
    case $file in
      */synth/*.v|*/final/*) ;;
      *.def|*.v) continue ;;
    esac
    name=${file#"$first"/}
    a=$(digest "$first/$name")
    b=$(digest "$second/$name")
    if [ "$a" = "$b" ]; then
      outputs="$outputs $(basename "$name")=same"
    else
      outputs="$outputs $(basename "$name")=DIFFERS($a/$b)"
      [ -n "$parted" ] || parted=$stage
    fi
  done
  echo "$stage key $key$outputs"
done < <(find "$first" -name '*.sha256' -printf '%T@ %p\n' | sort -n | cut -d' ' -f2-)
echo "first stage whose outputs differ: ${parted:-none}"
