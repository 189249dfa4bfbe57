#!/bin/bash
# Partition under doorbell and weight-write streams
# tests/cases/port_review_hold.sh [RTLDIR] [OUTDIR] [+quick]
set -u
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
out=${2:-build/port_review_hold}
shift 2 || shift $#

# take the partition's file list with the probe in place of its bench
files=()
while read -r file; do
  case "$file" in
    tb/*) ;;
    rtl/*) files+=("$rtl/${file#rtl/}") ;;
    *) files+=("$file") ;;
  esac
done < tb/unit/part_tb.f
files+=(tests/cases/port_review_hold_tb.sv)

mkdir -p "$out"
echo "port_review_hold: simulating $rtl, log in $out/probe.log"
nice -n 10 tools/sim.sh port_review_hold_tb ${SEED:-1} "${files[@]}" "$@" > "$out/probe.log" 2>&1
status=$?
grep -E '^probe:|^BENCH|rror' "$out/probe.log" | head -40
grep -q '^BENCH PASS' "$out/probe.log" && [ $status -eq 0 ]
