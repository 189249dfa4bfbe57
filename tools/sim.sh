#!/usr/bin/env bash
# Four-state simulation
# tools/sim.sh TOP SEED FILES... [+plusargs]; SIM_GATES=1 for a gate netlist
set -euo pipefail
top=$1
seed=$2
shift 2
args=(sim --top "$top" --seed "$seed" --threads 4 --timescale 1ns/1ps)
if [ "${SIM_GATES:-0}" = 1 ]; then
  args+=(-nospecify -notimingchecks)
fi
exec poppy "${args[@]}" "$@"
