#!/bin/bash
# Builds each copy of the cell manager in a list and runs its directed case, which must end as listed
# Usage: run_copies.sh COPY_LIST BUILD_DIR CELL_MANAGER TESTBENCH OTHER_SOURCES...
set -u
list=$1
build=$2
rtl=$3
testbench=$4
shift 4
sources="$*"

right=0
wrong=0
for copy in $(awk -F'\t' '!/^#/ && NF { print $1 }' "$list" | uniq); do
  dir=$build/$copy
  row=$(awk -F'\t' -v c="$copy" '$1 == c { print; exit }' "$list")
  case_name=$(cut -f2 <<< "$row")
  plusargs=$(cut -f3 <<< "$row")
  expect=$(cut -f4 <<< "$row")
  message=$(cut -f5 <<< "$row")
  [ "$plusargs" = - ] && plusargs=
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$rtl" "$dir/cell_manager.sv"

  verdict=
  while IFS=$'\t' read -r name unused_case unused_plusargs unused_expect unused_message expression; do
    [ "$name" = "$copy" ] || continue
    [ "$expression" = - ] && continue
    sed -e "$expression" "$dir/cell_manager.sv" > "$dir/new.sv"
    if cmp -s "$dir/cell_manager.sv" "$dir/new.sv"; then
      verdict="not made, an expression changes nothing"
    fi
    mv "$dir/new.sv" "$dir/cell_manager.sv"
  done < <(grep -v '^#' "$list")

  if [ -z "$verdict" ]; then
    if ! verilator --binary --timing -j 1 -O2 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O0 \
         --top-module cell_manager_tb -Mdir "$dir/obj" -o tb $sources "$dir/cell_manager.sv" \
         "$testbench" > "$dir/build.log" 2>&1; then
      verdict="not built"
    elif timeout 120 "$dir/obj/tb" +case="$case_name" $plusargs > "$dir/run.log" 2>&1; then
      [ "$expect" = pass ] || verdict="missed, $case_name passed"
      grep -q "^PASS" "$dir/run.log" || verdict="no PASS line"
    elif [ "$expect" = pass ]; then
      verdict="$case_name failed: $(grep -m1 ERROR "$dir/run.log")"
    elif ! grep -q "^ERROR.*$message" "$dir/run.log"; then
      verdict="missed, $case_name failed without \"$message\""
    fi
  fi

  if [ -z "$verdict" ]; then
    right=$((right + 1))
    if [ "$expect" = pass ]; then
      echo "copy $copy: $case_name $plusargs passed as expected"
    else
      echo "copy $copy: caught by $case_name $plusargs, first error: $(grep -m1 "^ERROR" "$dir/run.log")"
    fi
  else
    wrong=$((wrong + 1))
    echo "copy $copy: $verdict"
  fi
done
echo "cell manager copies: $right as expected, $wrong not"
[ $wrong -eq 0 ] && [ $right -gt 0 ]
