#!/bin/bash
# Register accesses racing a core reset, with flop delays
# tests/reg_race/run.sh [--rtl DIR] [--out DIR] [SEED...]
set -u
cd "$(dirname "$0")/../.."

rtl=rtl
out=build/reg_race
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=${2:?give the RTL folder after --rtl}; shift 2 ;;
    --out) out=${2:?give the output folder after --out}; shift 2 ;;
    *) break ;;
  esac
done
seeds=("$@")
[ ${#seeds[@]} -eq 0 ] && seeds=(1 2 3 4 5 6 7 8)
if [ ! -f "$rtl/top_reg_port.sv" ]; then
  echo "reg_race: no top_reg_port.sv in $rtl"
  exit 2
fi

# build the port's netlist from this RTL and give each flop input its own delay
model=$out/model
rm -rf "$model"
if ! tools/race_model.sh "$rtl" "$model"; then
  echo "reg_race: failed, no netlist of the register port"
  exit 1
fi
if ! python3 tests/reg_race/late_flops.py "$model/top_reg_port.v" "$model/top_reg_port_late.v"; then
  echo "reg_race: failed, the netlist has no flop to delay"
  exit 1
fi

# list the design in package order, with the netlist in place of the port's RTL
files=("$rtl/txs_pkg.sv" "$rtl/part_pkg.sv" "$rtl/top_pkg.sv")
for file in "$rtl"/part_*.sv "$rtl"/top_*.sv "$rtl"/txs_*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    */top_reg_port.sv) files+=("$model/top_reg_port_late.v" "$model/cells.v" tests/reg_race/txs_race_late.sv) ;;
    *) files+=("$file") ;;
  esac
done
files+=(models/*.sv sim/asap7_cells.sv tb/txs_model.sv tb/txs_scoreboard.sv tb/txs_tb.sv
  tests/reg_race/txs_race_probe.sv)

# one run: the control has no delays, the others draw theirs from the seed
logs=$out/logs
rm -rf "$logs"
mkdir -p "$logs"
run() {
  local name=$1 seed=$2
  shift 2
  tools/sim.sh txs_race_probe "$seed" "${files[@]}" +test=reg_race +seed="$seed" "$@" > "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.status"
}

figure() {
  awk -v key="$2" '$1 == "FIGURE" && $2 == key {value = $3} END {print value + 0}' "$1"
}

# report a run with the delays of the handshake flops and gate enables
judge() {
  local name=$1 log=$logs/$1.log status delays counts
  status=$(cat "$logs/$name.status")
  delays=$(grep -E '^RACE DELAY (reg_ack|pending|cut|live|u_[a-z]+_gate\.u_icg\.ENA) ' "$log" \
    | awk '{printf "%s%s %s", sep, $3, $4; sep=", "}')
  counts="$(figure "$log" reg_race_at_edge) at the edge, $(figure "$log" reg_race_again) again after init"
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "reg_race: $name passed ($counts; ps: $delays)"
    return 0
  fi
  echo "reg_race: $name FAILED, simulator exit $status ($counts; ps: $delays)"
  grep -m 6 'BENCH FAIL' "$log"
  return 1
}

# the control and the delayed runs, three at a time
start=$SECONDS
echo "reg_race: a control run with no delays and ${#seeds[@]} runs with delays of 0 to 60 ps"
run control 1 +race_zero &
running=1
for seed in "${seeds[@]}"; do
  run "seed_$seed" "$seed" +race_seed="$seed" &
  running=$((running + 1))
  if [ $running -ge 3 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
failed=0
judge control || failed=$((failed + 1))
at_edge=0
again=0
for seed in "${seeds[@]}"; do
  judge "seed_$seed" || failed=$((failed + 1))
  at_edge=$((at_edge + $(figure "$logs/seed_$seed.log" reg_race_at_edge)))
  again=$((again + $(figure "$logs/seed_$seed.log" reg_race_again)))
done

# both outcomes of the race must have been reached
echo "reg_race: over the delayed runs, $at_edge accesses acknowledged at the edge and $again performed again after init, in $((SECONDS - start)) s"
if [ "$at_edge" -eq 0 ] || [ "$again" -eq 0 ]; then
  echo "reg_race: one outcome of the race was never reached"
  failed=$((failed + 1))
fi
if [ "$failed" -ne 0 ]; then
  echo "reg_race: failed"
  exit 1
fi
echo "reg_race: passed"
