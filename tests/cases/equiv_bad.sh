#!/usr/bin/env bash
# Equivalence bad case: one inverted gate
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/txs_part/global.v}
case_dir=build/txs_part/equiv_bad
mkdir -p "$case_dir"

# Turn the 500th AND2 of a copy of the netlist into a NAND2
awk '/^ AND2x2_ASAP7_75t_L / { count++; if (count == 500) {
       sub(/AND2x2_ASAP7_75t_L/, "NAND2x2_ASAP7_75t_L"); print "equiv_bad: gate inverted at line " NR > "/dev/stderr" } }
     { print }' "$netlist" > "$case_dir/global_bad.v"
if cmp -s "$netlist" "$case_dir/global_bad.v"; then
  echo "equiv_bad: no gate to invert in $netlist"
  exit 1
fi

# Run the check on the copy; only a finding of non-equivalence passes
echo "equiv_bad: checking the inverted copy"
make -s part-equiv-case EQUIV_NETLIST="$case_dir/global_bad.v" > "$case_dir/run.log" 2>&1 || true
tail -3 "$case_dir/run.log"
if grep -q "NOT equivalent" "$case_dir/run.log"; then
  echo "equiv_bad: the inverted gate is rejected as it must be"
  exit 0
fi
echo "equiv_bad: the inverted gate was not found non-equivalent"
exit 1
