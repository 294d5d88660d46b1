#!/bin/sh
set -u

binary=$1
cases=$2
logs=$3
mkdir -p "$logs"

failed=0
for folder in "$cases"/*/; do
  name=$(basename "$folder")
  "$binary" $(cat "$folder/args") > "$logs/$name.log" 2>&1
  result=$(grep -E "GATHER (PASS|FAIL)" "$logs/$name.log" || echo "GATHER NO RESULT")
  rate=$(grep "^RATE" "$logs/$name.log" | sed 's/^RATE [^ ]* //')
  echo "$name: $result $rate"
  case $result in
    *PASS*) ;;
    *) failed=1 ;;
  esac
done
exit $failed
