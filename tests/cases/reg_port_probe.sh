#!/bin/bash
# Register port reset probe
# tests/cases/reg_port_probe.sh [rtl|fault] [+quick] [+trace]
set -u
cd "$(dirname "$0")/../.."

# pick the RTL: rtl/, or a copy with the register engine's disarm fault
source=${1:-rtl}
shift || true
rtl=rtl
if [ "$source" = fault ]; then
  copy=build/reg_port_probe/fault
  rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl "$copy"/
  patch -d "$copy" -p1 --batch --no-backup-if-mismatch -s < tests/faults/reg_reset_disarm.patch || exit 1
  rtl=$copy/rtl
fi

# list the design in package order, then the probe
files=("$rtl/txs_pkg.sv")
for file in "$rtl"/*_pkg.sv; do
  [ "$file" != "$rtl/txs_pkg.sv" ] && files+=("$file")
done
for file in "$rtl"/*.sv; do
  case "$file" in *_pkg.sv) ;; *) files+=("$file") ;; esac
done
files+=(models/*.sv sim/asap7_cells.sv tests/cases/reg_port_probe_tb.sv)

echo "reg_port_probe: simulating $rtl"
exec nice -n 10 tools/sim.sh reg_port_probe_tb 1 "${files[@]}" "$@"
