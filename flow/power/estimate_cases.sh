#!/usr/bin/env bash
# Power estimate cases
set -u
cd "$(dirname "$0")/../.."
source_part=${1:-build/txs_part}
stage=${2:-cts}
cases=tests/cases/power_estimate
work=build/power_cases/txs_part
status=0

# run the estimate on a copy of the stage, so that the stage's own report stays
if [ ! -f "$source_part/$stage.odb" ]; then
  echo "power cases: FAIL, no database $source_part/$stage.odb to run them on"
  exit 1
fi
mkdir -p $work
ln -sf "$(realpath "$source_part/$stage.odb")" $work/$stage.odb

# expect a failure with the given message
expect_failure() {
  local label=$1 activity=$2 message=$3
  echo "power cases: $label"
  local output
  if output=$(make --no-print-directory part-power-estimate PART=$work POWER_STAGE=$stage \
      POWER_SPEF= POWER_ACTIVITY="$activity" 2>&1); then
    echo "power cases: FAIL, $label passed"
    status=1
  elif ! grep -qF -- "$message" <<< "$output" && ! grep -qF -- "$message" $work/logs/power_$stage.log 2>/dev/null; then
    echo "power cases: FAIL, $label failed without \"$message\""
    echo "$output" | tail -5
    status=1
  else
    echo "power cases: $label rejected ($message)"
  fi
}

expect_failure "unreadable line" $cases/bad_line.tcl "bad_line.tcl:3: unreadable activity line"
expect_failure "missing file" $cases/absent.tcl "no activity file $cases/absent.tcl"
expect_failure "another design's activity" $cases/foreign.tcl "of the register pins have the workload's activity"

# expect the other design's names to be counted as gone
if grep -q "^gone names  *5 " $work/reports/power_$stage.rpt.new; then
  echo "power cases: another design's 5 register and port names counted as gone"
else
  echo "power cases: FAIL, the gone names of another design's activity were not counted"
  status=1
fi
exit $status
