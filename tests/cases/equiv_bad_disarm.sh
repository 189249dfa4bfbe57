#!/usr/bin/env bash
# Equivalence bad case: the top against the disarm fault
set -euo pipefail
cd "$(dirname "$0")/../.."

# The fault puts back the register engine's armed flag, which an abort
# clears, so the routed top's proof against that RTL must find a
# difference. Any other verdict fails this case.
netlist=${1:-build/txs_top/final.v}
fault=tests/faults/reg_reset_disarm.patch
case_dir=build/txs_top/equiv_bad_disarm
rm -rf "$case_dir"
mkdir -p "$case_dir"

# patch a copy of the RTL
cp -r rtl "$case_dir"/
if ! patch -d "$case_dir" -p1 --batch --no-backup-if-mismatch -s < "$fault"; then
  echo "equiv_bad_disarm: $fault does not apply to rtl/"
  exit 1
fi

echo "equiv_bad_disarm: $netlist against the RTL with $fault"
start=$SECONDS
make -s top-equiv-case EQUIV_NETLIST="$netlist" EQUIV_CASE_DIR="$case_dir/equiv" EQUIV_CASE_SRC="$case_dir/rtl" \
  > "$case_dir/run.log" 2>&1 || true
grep -E "^equiv: (txs_|verdict|differs)" "$case_dir/run.log" || true
echo "equiv_bad_disarm: $((SECONDS - start)) s"
if grep -q "^equiv: txs_top NOT equivalent" "$case_dir/run.log" \
  && grep -q '^equiv: differs at ' "$case_dir/run.log"; then
  echo "equiv_bad_disarm: the netlist differs from the fault's RTL, as it must"
  exit 0
fi
echo "equiv_bad_disarm: the netlist was not found to differ from the fault's RTL"
exit 1
