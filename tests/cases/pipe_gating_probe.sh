#!/bin/bash
# Partition gating probe
# tests/cases/pipe_gating_probe.sh [TEST...]; PIPE_PROBE_PATCH=FILE runs a scratch copy of rtl/ with FILE applied
set -u
cd "$(dirname "$0")/../.."

# An if or a case on an x condition takes its else branch and hides the x, so the register
# read data is also checked with +no_poison, where held values stay in place and cfg_rdata
# must still be 0 outside cfg_ack.

tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=("random +seed=1" "random +seed=2" "workload" "fairness" "resets" "review" "corner_cases"
                                "registers" "quiescent" "partitions" "reg_reset" "unit" "registers +no_poison"
                                "resets +no_poison" "reg_reset +no_poison" "unit +no_poison")

# take the RTL, or a scratch copy with a bad enable patched in
rtl=rtl
out=build/pipe_probe
if [ -n "${PIPE_PROBE_PATCH:-}" ]; then
  out=build/pipe_probe/$(basename "$PIPE_PROBE_PATCH" .patch)
  scratch=$out/rtl
  rm -rf "$scratch"
  mkdir -p "$scratch"
  cp -r rtl "$scratch/"
  patch -s -d "$scratch" -p1 < "$PIPE_PROBE_PATCH" || { echo "pipe_probe: $PIPE_PROBE_PATCH does not apply"; exit 1; }
  rtl=$scratch/rtl
  echo "pipe_probe: running a scratch copy of rtl/ with $PIPE_PROBE_PATCH"
fi

# list the design in package order, then the top bench and the probe
files=("$rtl/txs_pkg.sv")
for file in "$rtl"/*_pkg.sv; do
  [ "$file" != "$rtl/txs_pkg.sv" ] && files+=("$file")
done
for file in "$rtl"/*.sv; do
  case "$file" in *_pkg.sv) ;; *) files+=("$file") ;; esac
done
files+=(models/*.sv sim/asap7_cells.sv tb/txs_model.sv tb/txs_scoreboard.sv tb/txs_tb.sv
        tests/cases/pipe_gating_probe.sv tests/cases/part_gating_probe.sv)

# list the partition's own bench, which drives its rst and cfg ports directly
unit_files=()
while read -r file; do
  unit_files+=("${file/#rtl\//$rtl/}")
done < tb/unit/part_tb.f
unit_files+=(tests/cases/pipe_gating_probe.sv tests/cases/part_gating_probe.sv)

mkdir -p "$out"
passed=0
failed=0

# run each test, with the probe in every partition
for test in "${tests[@]}"; do
  name=${test%% *}
  log=$out/${test//[ +=]/_}.log
  echo "pipe_probe: $test"
  read -ra plusargs <<< "+test=$test"
  if [ "$name" = unit ]; then
    plusargs=("${plusargs[@]:1}")
    nice -n 10 tools/sim.sh part_tb 1 "${unit_files[@]}" "${plusargs[@]}" > "$log" 2>&1
    status=$?
    probes=6
  else
    nice -n 10 tools/sim.sh txs_tb 1 "${files[@]}" "${plusargs[@]}" > "$log" 2>&1
    status=$?
    probes=24
  fi
  bench=$(grep -m1 -E '^BENCH (PASS|FAIL)' "$log" || echo "no bench verdict")
  probe_errors=$(grep -c 'PIPE_PROBE ERROR' "$log")
  bound=$(grep -cE '^pipe_probe: .* [0-9]+ errors' "$log")
  grep -E '^pipe_probe: .*(u_part0|part_tb).*(loads/holds|cases|credit|cycles|V moved)' "$log" | sed 's/^/  /'
  if [ "$status" -eq 0 ] && [ "$bench" = "BENCH PASS" ] && [ "$probe_errors" -eq 0 ] && [ "$bound" -eq "$probes" ]; then
    echo "pipe_probe: $test passed ($bench, no x reached a checked port)"
    passed=$((passed + 1))
  else
    echo "pipe_probe: $test failed (simulator exit $status, $bench, $probe_errors probe errors, $bound of $probes probes reported)"
    grep -m5 'PIPE_PROBE ERROR' "$log" | sed 's/^/  /'
    grep -m3 'BENCH FAIL' "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
