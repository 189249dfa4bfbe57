#!/bin/bash
# Four-state reset check of txs_top
set -u
cd "$(dirname "$0")/../.."

# list the design in package order, then the bench; RESET_X_RTL names
# another copy of the RTL, such as an ECO's
rtl=${RESET_X_RTL:-rtl}
files=("$rtl/txs_pkg.sv")
for file in "$rtl"/*_pkg.sv; do
  [ "$file" != "$rtl/txs_pkg.sv" ] && files+=("$file")
done
for file in "$rtl"/*.sv; do
  case "$file" in *_pkg.sv) ;; *) files+=("$file") ;; esac
done
files+=(models/*.sv sim/asap7_cells.sv tests/reset_x/txs_reset_x_tb.sv)

# simulate; extra arguments go to the bench, and +no_reset must make the check fail
echo "reset_x: simulating ${#files[@]} files of $rtl in four states"
log=$(mktemp)
tools/sim.sh txs_reset_x_tb 1 "${files[@]}" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# pass only on a clean exit with the bench's own verdict
if [ "$status" -eq 0 ] && grep -q "RESET_X PASS" "$log"; then
  echo "reset_x: passed"
  rm -f "$log"
  exit 0
fi
echo "reset_x: failed (simulator exit $status)"
rm -f "$log"
exit 1
