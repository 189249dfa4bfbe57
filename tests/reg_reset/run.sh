#!/bin/bash
# Register requests after a reset, with jittered synchronizers
# tests/reg_reset/run.sh [--fault PATCH] [SEED...]
set -u
cd "$(dirname "$0")/../.."

# take rtl/, or with --fault a copy of it with the fault's patch applied
rtl=rtl
logs=build/reg_reset/logs
if [ "${1:-}" = --fault ]; then
  fault=${2:?give the fault patch after --fault}
  shift 2
  name=$(basename "$fault" .patch)
  copy=build/reg_reset/$name
  rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl "$copy"/
  if ! patch -d "$copy" -p1 --batch --no-backup-if-mismatch -s < "$fault"; then
    echo "reg_reset: $fault does not apply to rtl/"
    exit 2
  fi
  rtl=$copy/rtl
  logs=build/reg_reset/${name}_logs
  echo "reg_reset: rtl/ with $fault in $copy"
fi
seeds=("$@")
[ ${#seeds[@]} -eq 0 ] && seeds=(1 2 3 4 5 6)

# list the design in package order, with the jittered synchronizer model
files=("$rtl/txs_pkg.sv" "$rtl/part_pkg.sv" "$rtl/top_pkg.sv")
for file in "$rtl"/part_*.sv "$rtl"/top_*.sv "$rtl"/txs_*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    */txs_sync.sv) files+=(tests/cases/txs_sync_jitter.sv) ;;
    *) files+=("$file") ;;
  esac
done
files+=(models/*.sv sim/asap7_cells.sv tb/txs_model.sv tb/txs_scoreboard.sv tb/txs_tb.sv
  tests/reg_reset/txs_reg_reset_probe.sv)

# run the test at each seed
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
