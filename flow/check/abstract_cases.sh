#!/bin/bash
# Abstract comparison cases

set -u
lef=$1
def=$2
references=${3:-tests/cases/abstract_1.2}
out=${4:-build/checks/cases/abstract}
block=${5:-txs_part}
added=()
for name in ${ABSTRACT_ADDED:-}; do
  added+=(--added "$name")
done
mkdir -p "$out"
failed=0
cases=0

compare() {
  local kind=$1 layout=$2
  if [ "$kind" = lef ]; then
    python3 flow/check/abstract_compare.py lef "$layout" --reference "$references/txs_part_lef.txt" "${added[@]}"
  else
    python3 flow/check/abstract_compare.py def "$layout" --block "$block" --reference "$references/txs_top_def.txt"
  fi
}

# Expect a layout to pass the comparison
expect_pass() {
  local name=$1 kind=$2 layout=$3
  cases=$((cases + 1))
  echo "case: $name"
  if compare "$kind" "$layout"; then
    echo "case: $name passes, as it should"
  else
    echo "case: $name failed"
    failed=$((failed + 1))
  fi
}

# Make a bad copy and expect the comparison to fail on it with the given line
expect_fail() {
  local name=$1 kind=$2 expected=$3
  shift 3
  cases=$((cases + 1))
  echo "case: $name"
  local copy=$out/$name.$kind output status
  if ! python3 tests/cases/abstract_bad.py "$@" --out "$copy"; then
    echo "case: $name has no bad copy"
    failed=$((failed + 1))
    return
  fi
  output=$(compare "$kind" "$copy" 2>&1)
  status=$?
  echo "$output" | grep -E '^abstract: (differs|FAIL)' | head -5
  if [[ $status -ne 0 && "$(tail -1 <<< "$output")" == *FAIL* ]] && grep -qF -- "$expected" <<< "$output"; then
    echo "case: $name rejected, as it should be"
  else
    echo "case: $name gave exit $status without the line '$expected'"
    failed=$((failed + 1))
  fi
}

expect_pass "release LEF" lef "$lef"
expect_pass "release DEF" def "$def"

# Move a pin by one track along its edge: M4 (0.048 um) on the partition's
# east edge, M5 (48 database units) on the top's south edge
expect_fail lef_moved_pin lef "differs: shape cand_busy: reference M4 204.576 106.224 204.66 106.248" \
  lef-pin "$lef" cand_busy 0 0.048
expect_fail def_moved_pin def "differs: place clk: reference 0 FIXED 220284 42 N; now 0 FIXED 220332 42 N" \
  def-pin "$def" clk 48 0

# Move a pin past its neighbour, which the order along the edge must show
expect_fail lef_reordered_pins lef "differs: order E" lef-pin "$lef" cand_credit 0 0.576

# Turn a partition of the top, and garble a pin statement
expect_fail def_turned_block def "differs: block u_part1: reference txs_part FIXED 229824 6000 FN" \
  def-turn "$def" u_part1 N
expect_fail lef_garbled lef "FAIL cannot read" garble "$lef" "DIRECTION OUTPUT ;"

# Compare the LEF without naming its added pins, which must then count
if [ ${#added[@]} -gt 0 ]; then
  cases=$((cases + 1))
  echo "case: lef_added_unnamed"
  output=$(python3 flow/check/abstract_compare.py lef "$lef" --reference "$references/txs_part_lef.txt" 2>&1)
  status=$?
  echo "$output" | grep -E '^abstract: (differs|FAIL)' | head -3
  if [ $status -ne 0 ] && grep -qF "differs: pin ${added[1]}: not in the reference" <<< "$output"; then
    echo "case: lef_added_unnamed rejected, as it should be"
  else
    echo "case: lef_added_unnamed gave exit $status without the added pin's line"
    failed=$((failed + 1))
  fi
fi

echo "abstract cases: $((cases - failed)) of $cases as expected"
[ $failed -eq 0 ]
