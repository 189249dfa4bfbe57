#!/bin/bash
# Port flops and completions around core resets
# tests/cases/port_review_async.sh [RTLDIR] [OUTDIR] [+quick] [+verbose] [+jitter_seed=N]; JITTER=1 takes the synchronizer with a random extra cycle
set -u
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
out=${2:-build/port_review_async}
shift 2 || shift $#

# list the design in package order, then the probe
files=("$rtl/txs_pkg.sv" "$rtl/part_pkg.sv" "$rtl/top_pkg.sv")
for file in "$rtl"/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    */txs_sync.sv) [ "${JITTER:-0}" = 1 ] && files+=(tests/cases/txs_sync_jitter.sv) || files+=("$file") ;;
    *) files+=("$file") ;;
  esac
done
files+=(models/*.sv sim/asap7_cells.sv tests/cases/port_review_async_tb.sv)

mkdir -p "$out"
echo "port_review_async: simulating $rtl, log in $out/probe.log"
nice -n 10 tools/sim.sh port_review_async_tb 1 "${files[@]}" "$@" > "$out/probe.log" 2>&1
status=$?
grep -E '^probe:|^BENCH|rror' "$out/probe.log" | head -60
grep -q '^BENCH PASS' "$out/probe.log" && [ $status -eq 0 ]
