#!/bin/bash
# Runs every case of a case list through the rates testbench, then the summary
# Usage: run_rates.sh BINARY CASE_LIST LOG_DIR [CASE]
set -u
binary=$1
cases=$2
logs=$3
only=${4:-}

mkdir -p "$logs"
passed=0
failed=0
names=$(awk -v only="$only" '!/^#/ && NF && (only == "" || $1 == only) { print $1 }' "$cases")
if [ -z "$names" ]; then
  echo "egress rates: no case ${only:-at all} in $cases"
  exit 1
fi
for name in $names; do
  log=$logs/$name.log
  timeout 600 "$binary" +case="$name" +cases="$cases" > "$log" 2>&1
  status=$?
  line=$(grep "^egress rates $name: " "$log" | tail -n 1)
  if [ -z "$line" ]; then
    line="egress rates $name: FAIL, no result line (exit status $status)"
  elif [ $status -ne 0 ]; then
    line="$line, exit status $status"
  fi
  case $line in
    "egress rates $name: PASS,"*", exit status"*) failed=$((failed + 1)) ;;
    "egress rates $name: PASS,"*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  echo "$line"
done
echo "egress rates: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
