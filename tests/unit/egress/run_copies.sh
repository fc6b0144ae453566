#!/bin/bash
# Builds each broken copy of a list from an RTL tree and requires its case to fail with its message
# Usage: run_copies.sh RTL_DIR COPY_LIST "CASE_LIST..." BUILD_DIR
# COPY_JOBS copies (4 by default) are built and run side by side.
set -u
rtl=$1
list=$2
cases=$3
build=$4
jobs=${COPY_JOBS:-4}

run_copy() {
  local copy=$1
  local dir=$build/egress_rates/copies/$copy
  local tag=copy_$copy
  local case_name message verdict
  case_name=$(awk -F'\t' -v c="$copy" '$1 == c { print $3; exit }' "$list")
  message=$(awk -F'\t' -v c="$copy" '$1 == c { print $4; exit }' "$list")
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$rtl" "$dir/rtl"
  # shellcheck disable=SC2086
  grep -hE "^$case_name[[:space:]]" $cases > "$dir/case.txt"

  verdict=caught
  while IFS=$'\t' read -r name file unused_case unused_message expression; do
    [ "$name" = "$copy" ] || continue
    target=$dir/rtl/${file#rtl/}
    sed -e "$expression" "$target" > "$target.new"
    if cmp -s "$target" "$target.new"; then
      verdict="not made, an expression changes nothing in $file"
    fi
    mv "$target.new" "$target"
  done < <(grep -v '^#' "$list")

  if [ "$verdict" = caught ]; then
    if ${MAKE:-make} --no-print-directory egress-rates BUILD="$build" EGRESS_RATES_RTL="$dir/rtl" \
         EGRESS_RATES_TAG="$tag" EGRESS_RATES_CASES="$dir/case.txt" > "$dir/make.log" 2>&1; then
      verdict="missed, $case_name passed"
    elif ! grep -qE "ERROR.*$message" "$build/egress_rates/$tag/cases/$case_name.log" 2>/dev/null; then
      verdict="missed, $case_name failed without \"$message\""
    fi
  fi
  if [ "$verdict" = caught ]; then
    echo "broken copy $copy: caught by $case_name ($message)" > "$dir/verdict.txt"
  else
    echo "broken copy $copy: $verdict" > "$dir/verdict.txt"
  fi
}

copies=$(awk -F'\t' '!/^#/ && NF { print $1 }' "$list" | uniq)
for copy in $copies; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_copy "$copy" &
done
wait

caught=0
missed=0
for copy in $copies; do
  verdict_file=$build/egress_rates/copies/$copy/verdict.txt
  if [ -f "$verdict_file" ]; then
    line=$(cat "$verdict_file")
  else
    line="broken copy $copy: no verdict, the run stopped"
  fi
  case $line in
    *": caught by "*) caught=$((caught + 1)) ;;
    *) missed=$((missed + 1)) ;;
  esac
  echo "$line"
done
echo "egress rates broken copies: $caught caught, $missed missed"
[ $missed -eq 0 ] && [ $caught -gt 0 ]
