#!/usr/bin/env bash
# Equivalence bad case: the ECO top against the frozen RTL
set -euo pipefail
cd "$(dirname "$0")/../.."

# The ECO's final netlist keeps the engine armed through an abort, so its
# proof against the frozen RTL must find a difference: a register access
# that only the ECO serves, seen first at a partition's configuration port
# (r35). Any other verdict fails this case.
netlist=${1:-build/txs_top_eco1/final.v}
case_dir=build/txs_top_eco1/equiv_bad
rm -rf "$case_dir"
mkdir -p "$case_dir"
echo "equiv_bad_eco1: $netlist against the frozen RTL"
start=$SECONDS
make -s top-equiv-case EQUIV_NETLIST="$netlist" EQUIV_CASE_DIR="$case_dir/equiv" > "$case_dir/run.log" 2>&1 || true
grep -E "^equiv: (txs_|verdict|differs)" "$case_dir/run.log" || true
echo "equiv_bad_eco1: $((SECONDS - start)) s"
if grep -q "^equiv: txs_top NOT equivalent" "$case_dir/run.log" \
  && grep -q '^equiv: differs at ' "$case_dir/run.log"; then
  echo "equiv_bad_eco1: the ECO netlist differs from the frozen RTL, as it must"
  exit 0
fi
echo "equiv_bad_eco1: the ECO netlist was not found to differ from the frozen RTL"
exit 1
