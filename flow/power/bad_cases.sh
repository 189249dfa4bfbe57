#!/usr/bin/env bash
# Power breakdown cases
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/power_breakdown
status=0

# expect the good case to pass
if python3 flow/power/breakdown.py --run $cases/good --limits $cases/limits.toml > /dev/null; then
  echo "power cases: good passes"
else
  echo "power cases: FAIL, the good case was rejected"
  status=1
fi

# expect each bad case to fail
for bad in $cases/bad_*; do
  if python3 flow/power/breakdown.py --run "$bad" --limits $cases/limits.toml > /dev/null 2>&1; then
    echo "power cases: FAIL, $(basename "$bad") passed"
    status=1
  else
    echo "power cases: $(basename "$bad") rejected"
  fi
done
exit $status
