#!/bin/bash
# Register port reset probe
# tests/cases/eco1_probe.sh [frozen|eco1] [+quick] [+trace]
set -u
cd "$(dirname "$0")/../.."

# pick the RTL: the frozen copy, or the patched one that make eco1-sources writes
source=${1:-eco1}
shift || true
if [ "$source" = frozen ]; then
  rtl=rtl
else
  make --no-print-directory eco1-sources || exit 1
  rtl=build/txs_top_eco1/src/rtl
fi

# list the design in package order, then the probe
files=("$rtl/txs_pkg.sv")
for file in "$rtl"/*_pkg.sv; do
  [ "$file" != "$rtl/txs_pkg.sv" ] && files+=("$file")
done
for file in "$rtl"/*.sv; do
  case "$file" in *_pkg.sv) ;; *) files+=("$file") ;; esac
done
files+=(models/*.sv sim/asap7_cells.sv tests/cases/eco1_probe_tb.sv)

echo "eco1_probe: simulating the $source RTL"
exec nice -n 10 tools/sim.sh eco1_probe_tb 1 "${files[@]}" "$@"
