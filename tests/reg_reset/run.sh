#!/bin/bash
# Register requests after a reset, with jittered synchronizers
# tests/reg_reset/run.sh [--frozen] [SEED...]
set -u
cd "$(dirname "$0")/../.."

# take the ECO copy, or with --frozen the frozen RTL with the ECO bench
src=build/txs_top_eco1/src
if [ "${1:-}" = --frozen ]; then
  shift
  src=build/reg_reset/frozen
  rm -rf "$src" && mkdir -p "$src" && cp -r rtl tb "$src"/
  if ! patch -d "$src" -p1 --batch --no-backup-if-mismatch -s < eco/eco1_tb.patch; then
    echo "reg_reset: the bench patch does not apply to the frozen sources"
    exit 1
  fi
  echo "reg_reset: frozen RTL with the ECO bench in $src"
fi
if [ ! -f "$src/tb/txs_tb.sv" ] || ! grep -q run_reg_reset "$src/tb/txs_tb.sv"; then
  echo "reg_reset: no bench with the reg_reset test in $src (run make eco1-sources)"
  exit 1
fi
seeds=("$@")
[ ${#seeds[@]} -eq 0 ] && seeds=(1 2 3 4 5 6)

# list the design in package order, with the jittered synchronizer model
files=("$src/rtl/txs_pkg.sv" "$src/rtl/part_pkg.sv" "$src/rtl/top_pkg.sv")
for file in "$src"/rtl/part_*.sv "$src"/rtl/top_*.sv "$src"/rtl/txs_*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    */txs_sync.sv) files+=(tests/cases/txs_sync_jitter.sv) ;;
    *) files+=("$file") ;;
  esac
done
files+=(models/*.sv sim/asap7_cells.sv "$src"/tb/txs_model.sv "$src"/tb/txs_scoreboard.sv "$src"/tb/txs_tb.sv
  tests/reg_reset/txs_reg_reset_probe.sv)

# run the test at each seed
logs=build/reg_reset/logs
[ "$src" = build/reg_reset/frozen ] && logs=build/reg_reset/frozen_logs
mkdir -p "$logs"
failed=0
pending_first=0
alive_first=0
together=0
for seed in "${seeds[@]}"; do
  log=$logs/seed_$seed.log
  tools/sim.sh txs_reg_reset_probe "$seed" "${files[@]}" +test=reg_reset +seed="$seed" \
    +jitter_seed="$seed" +period_ns=1.1198 > "$log" 2>&1
  status=$?
  counts=$(grep -c '^ORDER pending first' "$log")
  pending_first=$((pending_first + counts))
  line="pending first $counts"
  counts=$(grep -c '^ORDER alive first' "$log")
  alive_first=$((alive_first + counts))
  line="$line, alive first $counts"
  counts=$(grep -c '^ORDER together' "$log")
  together=$((together + counts))
  line="$line, together $counts"
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "reg_reset: seed $seed passed ($line)"
  else
    echo "reg_reset: seed $seed FAILED, simulator exit $status ($line)"
    grep -m 8 'BENCH FAIL' "$log"
    failed=$((failed + 1))
  fi
done

# both orders must have reached the engine
echo "reg_reset: flag orders at the engine over ${#seeds[@]} seeds: pending first $pending_first, alive first $alive_first, together $together"
if [ "$pending_first" -eq 0 ] || [ "$alive_first" -eq 0 ] || [ "$together" -eq 0 ]; then
  echo "reg_reset: an order was never seen"
  failed=$((failed + 1))
fi
if [ "$failed" -ne 0 ]; then
  echo "reg_reset: failed"
  exit 1
fi
echo "reg_reset: passed"
