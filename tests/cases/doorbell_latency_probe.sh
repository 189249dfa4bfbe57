#!/bin/bash
# Doorbell latency probe
# tests/cases/doorbell_latency_probe.sh [TEST...]; DOORBELL_PROBE_PATCH=FILE runs a scratch copy of rtl/ with FILE applied
set -u
cd "$(dirname "$0")/../.."

# The interface's bound from a doorbell's transfer to its effect
bound=1100
tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=("ports" "random +seed=1" "random +seed=2" "workload" "partitions")

# take the RTL, or a scratch copy with a bad change patched in
rtl=rtl
out=build/doorbell_probe
if [ -n "${DOORBELL_PROBE_PATCH:-}" ]; then
  out=build/doorbell_probe/$(basename "$DOORBELL_PROBE_PATCH" .patch)
  rm -rf "$out/rtl"
  mkdir -p "$out"
  cp -r rtl "$out/"
  patch -s -d "$out" -p1 < "$DOORBELL_PROBE_PATCH" || { echo "doorbell_probe: $DOORBELL_PROBE_PATCH does not apply"; exit 1; }
  rtl=$out/rtl
  echo "doorbell_probe: running a scratch copy of rtl/ with $DOORBELL_PROBE_PATCH"
fi

# list the design in package order, then the bench and the probe
files=("$rtl/txs_pkg.sv" "$rtl/part_pkg.sv" "$rtl/top_pkg.sv")
for file in "$rtl"/part_*.sv "$rtl"/top_*.sv "$rtl"/txs_*.sv; do
  case "$file" in *_pkg.sv) ;; *) files+=("$file") ;; esac
done
files+=(models/*.sv sim/asap7_cells.sv tb/txs_model.sv tb/txs_scoreboard.sv tb/txs_tb.sv
        tests/cases/doorbell_latency_probe.sv)

# run each test and judge its worst latency
mkdir -p "$out"
failed=0
for test in "${tests[@]}"; do
  log=$out/${test//[ +=]/_}.log
  echo "doorbell_probe: $test"
  read -ra plusargs <<< "+test=$test"
  tools/sim.sh txs_tb 1 "${files[@]}" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  bench=$(grep -m1 -E '^BENCH (PASS|FAIL)' "$log" || echo "no bench verdict")
  errors=$(sed -n 's/^doorbell_probe: \([0-9]*\) errors$/\1/p' "$log")
  worst=$(sed -n 's/^doorbell_probe: partition .* worst \([0-9]*\) cycles.*/\1/p' "$log" | sort -n | tail -1)
  grep '^doorbell_probe: partition' "$log" | sed 's/^/  /'
  if [ "$status" -eq 0 ] && [ "$bench" = "BENCH PASS" ] && [ "${errors:-x}" = 0 ] && [ -n "$worst" ] && [ "$worst" -le $bound ]; then
    echo "doorbell_probe: $test passed, worst $worst cycles (bound $bound)"
  else
    echo "doorbell_probe: $test failed (simulator exit $status, $bench, ${errors:-no} probe errors, worst ${worst:-unread} cycles, bound $bound)"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] && echo "doorbell_probe: PASS" || echo "doorbell_probe: FAIL, $failed of ${#tests[@]} tests"
[ $failed -eq 0 ]
