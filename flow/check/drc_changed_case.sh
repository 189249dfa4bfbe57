#!/bin/bash
# Bad ECO layouts of the DRC window compare

set -u
release=${1:-build/txs_top/final.gds}
out=${2:-build/checks/cases/drc_changed}
failed=0
cases=0

# Check one bad layout: the compare must list exactly its changed windows,
# a draw without them must fail the coverage and a draw with them pass it
run_case() {
  local name=$1 folder=$out/$1
  shift
  echo "case: $name"
  if ! $PYTHON_EXE tests/cases/drc_changed_bad.py "$release" "$folder" "$@"; then
    echo "case: $name has no bad layout"
    cases=$((cases + 1)); failed=$((failed + 1))
    return
  fi
  local expected listed status output
  expected=$(windows "$folder/case.json")

  cases=$((cases + 1))
  echo "case: $name compare, expecting $expected"
  $PYTHON_EXE flow/check/drc_changed.py compare "$release" "$folder/bad.gds" --out "$folder/changed.json" \
    > "$folder/compare.log" 2>&1
  status=$?
  grep -E '^(txs_|changed|miss|  \()' "$folder/compare.log"
  listed=$(windows "$folder/changed.json" 2>/dev/null)
  if [[ $status -eq 0 && -n "$listed" && "$listed" == "$expected" ]]; then
    echo "case: $name compare listed exactly $expected"
  else
    echo "case: $name compare gave exit $status and the windows '$listed'"
    failed=$((failed + 1))
  fi

  cases=$((cases + 1))
  echo "case: $name coverage by a draw without them"
  output=$($PYTHON_EXE flow/check/drc_changed.py cover "$folder/changed.json" "$folder/draw-miss" 2>&1)
  status=$?
  echo "$output" | grep -E '^(miss|drc_changed)'
  if [[ $status -ne 0 && $(grep -c '^miss: changed window .* is in no draw' <<< "$output") -eq $(wc -w <<< "$expected") ]]; then
    echo "case: $name coverage rejected, as it should be"
  else
    echo "case: $name coverage gave exit $status without a miss for each window"
    failed=$((failed + 1))
  fi

  cases=$((cases + 1))
  echo "case: $name coverage by a draw with them"
  output=$($PYTHON_EXE flow/check/drc_changed.py cover "$folder/changed.json" "$folder/draw-hit" 2>&1)
  status=$?
  echo "$output" | grep -E '^(miss|changed windows|drc_changed)'
  if [[ $status -eq 0 ]]; then
    echo "case: $name coverage passed"
  else
    echo "case: $name coverage gave exit $status"
    failed=$((failed + 1))
  fi
}

# Print the changed windows of a JSON file as (c,r) words
windows() {
  $PYTHON_EXE -c 'import json, sys
key = "windows" if "windows" in json.load(open(sys.argv[1])) else "changed"
print(" ".join("(%d,%d)" % tuple(w) for w in json.load(open(sys.argv[1]))[key]))' "$1"
}

# One window of the top's own routing, and one shape of the partition,
# which each of its four placements changes
run_case top --window 22,24
run_case partition --cell txs_part

echo "$((cases - failed)) passed, $failed failed"
exit $((failed > 0))
