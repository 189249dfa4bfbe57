#!/bin/bash
# Seed sweep of the bench
# tests/sweep/run.sh OUT "TESTS" "SEEDS"
set -u
cd "$(dirname "$0")/../.."

out=$1
tests=$2
seeds=$3
if [ -z "$tests" ] || [ -z "$seeds" ]; then
  echo "sweep: no tests or no seeds given"
  exit 1
fi
mkdir -p "$out"

# list the design in package order, then the memory and cell models and the bench
files=(rtl/txs_pkg.sv)
for file in rtl/*_pkg.sv; do
  [ "$file" != rtl/txs_pkg.sv ] && files+=("$file")
done
for file in rtl/*.sv; do
  case "$file" in *_pkg.sv) ;; *) files+=("$file") ;; esac
done
files+=(models/*.sv sim/asap7_cells.sv tb/txs_model.sv tb/txs_scoreboard.sv tb/txs_tb.sv)
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1

passed=0
listed=0
failed=0
for test in $tests; do
  for seed in $seeds; do
    name="$test seed $seed"
    key=sweep_${test}_seed_$seed
    log=$out/${test}_seed_$seed.log
    start=$SECONDS

    # simulate; a run passes on a clean exit whose last line is the bench's pass, with no failure printed
    tools/sim.sh txs_tb 1 "${files[@]}" "+test=$test" "+seed=$seed" "+period_ns=$period" > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      verdict=pass
    else
      verdict=FAIL
    fi
    reason=$(grep "^$key " signoff/pending | cut -d' ' -f2- | sed 's/^ *//')
    seconds=$((SECONDS - start))

    # judge the run against the list of known misses
    if [ "$verdict" = pass ] && [ -z "$reason" ]; then
      echo "sweep: $name: pass ($seconds s)"
      passed=$((passed + 1))
    elif [ "$verdict" = pass ]; then
      echo "sweep: $name: pass, but signoff/pending still lists $key; remove the row ($seconds s)"
      failed=$((failed + 1))
    elif [ -n "$reason" ]; then
      echo "sweep: $name: FAIL, listed in signoff/pending as $key: $reason ($seconds s)"
      listed=$((listed + 1))
    else
      echo "sweep: $name: FAIL, simulator exit $status, log $log ($seconds s)"
      grep -m 3 "BENCH FAIL\|rror" "$log" | sed 's/^/  /'
      failed=$((failed + 1))
    fi
  done
done

echo "sweep: $((passed + listed + failed)) runs, $passed passed, $listed listed in signoff/pending, $failed failed"
[ "$failed" -eq 0 ]
