#!/usr/bin/env bash
# Show that the scan shift test fails on a cut chain and on a flop off the chains
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/txs_part/final.v}
bad=build/scan_shift/cut_chain.v
mkdir -p build/scan_shift

# Tie the scan input of the 5000th scan flop low in a copy of the netlist
awk 'BEGIN { count = 0 }
     /\.SI\(/ { count++; if (count == 5000) { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); print "scan: cut at line " NR > "/dev/stderr" } }
     { print }' "$netlist" > "$bad"

if bash tests/scan_shift/run.sh part "$bad" > build/scan_shift/cut_chain.log 2>&1; then
  echo "scan: the cut chain passed, so the test cannot see a broken chain"
  exit 1
fi
grep -E 'broken|expected' build/scan_shift/cut_chain.log | head -3
echo "scan: the cut chain is rejected as it must be"

# Add a flop that no chain takes to another copy of the netlist
bad=build/scan_shift/extra_flop.v
awk '/^ *SDFH/ && !done { print "  DFFHQNx1_ASAP7_75t_L extra_flop (.CLK(1'"'"'b0), .D(1'"'"'b0));"; done = 1 }
     { print }' "$netlist" > "$bad"
if bash tests/scan_shift/run.sh part "$bad" > build/scan_shift/extra_flop.log 2>&1; then
  echo "scan: the extra flop passed, so the test cannot see a flop off the chains"
  exit 1
fi
grep -E 'on no chain' build/scan_shift/extra_flop.log | head -3
echo "scan: the flop off the chains is rejected as it must be"
