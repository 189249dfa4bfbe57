#!/bin/bash
# Bad inputs of the layout checks

set -u
failed=0
cases=0

# Run one case, which must end in FAIL with the expected line in its output
expect_miss() {
  local name=$1 expected=$2
  shift 2
  cases=$((cases + 1))
  echo "case: $name"
  local output status
  output=$(eval "$@" 2>&1)
  status=$?
  echo "$output" | tee "$CHECK_OUT/$name.log" | grep -E '^(miss|error|FAIL)' | head -5
  if [[ $status -ne 0 && "$(tail -1 <<< "$output")" == *FAIL* ]] && grep -qE "$expected" <<< "$output"; then
    echo "case: $name rejected, as it should be"
  else
    echo "case: $name gave exit $status without the line '$expected'"
    failed=$((failed + 1))
  fi
}

pnr() {
  echo "$CHECK_PNR flow/check/$1.tcl"
}

# Reject an SLVT share of 40%, which fillers must not dilute
expect_miss slvt_bad_share '^miss: SLVT share 40.00 % over' \
  CHECK_LAYOUT=tests/cases/slvt_bad_share.def "$(pnr slvt_check)"

# Reject hold buffers of a fifth of the cell area, and hold buffers that
# the repair logged but no instance is named as
expect_miss hold_bad_share '^miss: hold buffers 18.52 % of the cell area' \
  CHECK_LAYOUT=tests/cases/hold_bad_share.def CHECK_HOLD_LOGS=tests/cases/hold_bad_share.log "$(pnr hold_area_check)"
expect_miss hold_bad_names '^miss: 1 buffers were inserted and none carries the name' \
  CHECK_LAYOUT=tests/cases/hold_bad_names.def CHECK_HOLD_LOGS=tests/cases/hold_bad_names.log "$(pnr hold_area_check)"

# Reject a floorplan far below the starting utilization
expect_miss util_bad_low '^FAIL  utilization +at the floorplan: 17.7%' \
  python3 flow/check/floorplan_check.py part --only utilization --def tests/cases/util_bad_low.def \
  --floorplan tests/cases/util_bad_low.def --lef "$CHECK_LEF" --settings flow/part/settings.mk

# Reject flat timing where the top's parasitics are missing, where setup
# misses, and a clock that reaches the registers too late
expect_miss flat_bad_top_spef '^miss: [0-9]+ nets without parasitics' \
  "$CHECK_FLAT_SS" CHECK_TOP_SPEF=tests/cases/flat_bad_top.spef "$(pnr flat_timing)"
expect_miss flat_bad_setup '^miss: setup at SS misses by' \
  "$CHECK_FLAT_SS" CHECK_SDC=tests/cases/flat_bad_uncertainty.sdc "$(pnr flat_timing)"
expect_miss clock_bad_latency '^miss: insertion [0-9.]+ ps over 600 ps at SS' \
  "$CHECK_FLAT_SS" CHECK_SDC=tests/cases/flat_bad_latency.sdc "$(pnr flat_clock)"

# Reject a DRC draw whose report gives no count of the windows it checked
expect_miss drc_draws_bad '^miss: .* gives no window count' \
  "$PYTHON_EXE flow/check/drc_draws.py tests/cases/drc_draws_bad"

echo "$((cases - failed)) passed, $failed failed"
exit $((failed > 0))
