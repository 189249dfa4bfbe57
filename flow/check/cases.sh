#!/bin/bash
# Bad floorplan cases

set -u
top_def=$1
top_floorplan=$2
shift 2
lefs=("$@")
failed=0

# Run one case, which must fail on the named check and on no other
expect_reject() {
  local name=$1 check=$2
  shift 2
  echo "case: $name"
  local output status
  output=$(python3 flow/check/floorplan_check.py "$@" --lef "${lefs[@]}")
  status=$?
  local misses
  misses=$(grep '^FAIL' <<< "$output" | cut -c7-20 | sed 's/ *$//' | sort -u | tr '\n' ' ')
  grep '^FAIL' <<< "$output"
  if [[ $status -ne 0 && "$misses" == "$check " ]]; then
    echo "case: $name rejected on $check, as it should be"
  else
    echo "case: $name gave exit $status and misses '$misses', where only $check should fail"
    failed=1
  fi
}

# Reject a register file turned by 180 degrees, and signals routed on M8 and M9
expect_reject floorplan_bad_rotated orientation part \
  --def tests/cases/floorplan_bad_rotated.def --settings tests/cases/floorplan_bad_rotated.mk
expect_reject floorplan_bad_layers layers top \
  --def "$top_def" --floorplan "$top_floorplan" --settings tests/cases/floorplan_bad_layers.mk

exit $failed
