#!/usr/bin/env bash
# Hand-off bad cases
set -uo pipefail
cd "$(dirname "$0")/../.."

handoff=build/handoff
case_dir=build/cases/handoff
if [ ! -s "$handoff/MANIFEST.rst" ]; then
  echo "handoff_bad: no $handoff/MANIFEST.rst; run make handoff first"
  exit 1
fi
rm -rf "$case_dir"
mkdir -p "$case_dir"
cases=0
failed=0

# Run one case, which must fail with the expected line and leave no manifest
expect_fail() {
  local name=$1 expected=$2 out=$3
  shift 3
  cases=$((cases + 1))
  echo "case: $name"
  "$@" > "$case_dir/$name.log" 2>&1
  local status=$?
  # Keep the reader logs with the case, since make prints only their last lines
  if [ -d "$out/readers" ]; then
    cat "$out"/readers/*.log >> "$case_dir/$name.log"
  fi
  grep -E 'FAIL|No rule|pins:' "$case_dir/$name.log" | head -3
  if [ $status -ne 0 ] && grep -qE "$expected" "$case_dir/$name.log" && [ ! -e "$out/MANIFEST.rst" ]; then
    echo "case: $name rejected, as it should be"
  else
    echo "case: $name gave exit $status without the line '$expected', or left a manifest"
    failed=$((failed + 1))
  fi
}

# Link a copy of the partition's views, less its typical SPEF
views=$case_dir/part_views
mkdir -p "$views"
for file in txs_part.v txs_part.sdc txs_part_ss.spef txs_part_ff.spef; do
  ln -s "$(realpath build/txs_part/views/$file)" "$views/$file"
done

# Reject a missing SPEF, and an empty one
expect_fail missing_spef 'txs_part_tt\.spef' "$case_dir/missing_spef" \
  make -s handoff-files HANDOFF="$case_dir/missing_spef" HANDOFF_PART_VIEWS="$views"
: > "$views/txs_part_tt.spef"
expect_fail empty_spef 'FAIL .*txs_part_tt\.spef is empty' "$case_dir/empty_spef" \
  make -s handoff-files HANDOFF="$case_dir/empty_spef" HANDOFF_PART_VIEWS="$views"

# Cut the top's DEF after its pins, once with two pins swapped and once with
# the east end pin moved one track further east
pins_def=$case_dir/pins.def
awk '{ print } /^END PINS/ { exit }' build/txs_top/final.def > "$pins_def"
python3 - "$pins_def" "$case_dir" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()


def where(name):
    return int(re.search(r"- " + re.escape(name) + r" \+.*?\+ FIXED \( (-?\d+)", text, re.S).group(1))


def place(name, x, source):
    pattern = r"(- " + re.escape(name) + r" \+.*?\+ FIXED \( )-?\d+"
    return re.sub(pattern, lambda match: match.group(1) + str(x), source, count=1, flags=re.S)


swapped = place("dec_ready", where("dec_valid"), place("dec_valid", where("dec_ready"), text))
open(f"{sys.argv[2]}/swapped.def", "w").write(swapped)
open(f"{sys.argv[2]}/moved.def", "w").write(place("scan_out[19]", where("scan_out[19]") + 96, text))
EOF
for def in swapped moved; do
  if cmp -s "$pins_def" "$case_dir/$def.def"; then
    echo "handoff_bad: the $def DEF is unchanged"
    exit 1
  fi
done
expect_fail pins_swapped 'the pin order puts dec_valid there' "$case_dir/pins_swapped" \
  make -s handoff-files HANDOFF="$case_dir/pins_swapped" HANDOFF_TOP_DEF="$case_dir/swapped.def"
expect_fail pins_moved 'FAIL doc/south_edge_pins.rst differs' "$case_dir/pins_moved" \
  make -s handoff-files HANDOFF="$case_dir/pins_moved" HANDOFF_TOP_DEF="$case_dir/moved.def"

# Link the built hand-off and swap one file for a bad one
link_handoff() {
  local out=$1
  mkdir -p "$out"
  (cd "$handoff" && find txs_part txs_top -type f) | while read -r file; do
    mkdir -p "$out/$(dirname "$file")"
    ln -s "$(realpath "$handoff/$file")" "$out/$file"
  done
}

# Reject the top's SPEF and Liberty view read as the partition's, and a GDS
# cut short, each with only the reader that takes it
link_handoff "$case_dir/spef_other"
ln -sf "$(realpath "$handoff/txs_top/txs_top_tt.spef")" "$case_dir/spef_other/txs_part/txs_part_tt.spef"
expect_fail spef_other 'FAIL .*txs_part_tt\.spef leaves [0-9]+ loaded nets without parasitics' "$case_dir/spef_other" \
  make -s handoff-readers HANDOFF="$case_dir/spef_other" HANDOFF_READERS=txs_part_TT
link_handoff "$case_dir/lib_other"
ln -sf "$(realpath "$handoff/txs_top/txs_top_tt.lib")" "$case_dir/lib_other/txs_part/txs_part_tt.lib"
expect_fail lib_other 'FAIL .*txs_part_tt\.lib holds no cell txs_part_tt/txs_part' "$case_dir/lib_other" \
  make -s handoff-readers HANDOFF="$case_dir/lib_other" HANDOFF_READERS=txs_part_abstract
link_handoff "$case_dir/gds_cut"
rm "$case_dir/gds_cut/txs_part/txs_part.gds"
head -c 1000000 "$handoff/txs_part/txs_part.gds" > "$case_dir/gds_cut/txs_part/txs_part.gds"
expect_fail gds_cut 'FAIL .*txs_part\.gds does not read' "$case_dir/gds_cut" \
  make -s handoff-readers HANDOFF="$case_dir/gds_cut" HANDOFF_READERS=txs_part_gds

# Reject a partition FF view that carries the SS view's arcs and table
# templates under the FF library name and nominal conditions, as with several
# corners loaded when the view is written
link_handoff "$case_dir/view_ff_slow"
rm "$case_dir/view_ff_slow/txs_part/txs_part_ff.lib"
python3 - "$handoff/txs_part" "$case_dir/view_ff_slow/txs_part/txs_part_ff.lib" <<'EOF'
import re
import sys

fast = open(f"{sys.argv[1]}/txs_part_ff.lib").read()
slow = open(f"{sys.argv[1]}/txs_part_ss.lib").read()
nominal = dict(re.findall(r"^ *(nom_\w+) *:(.*)$", fast, re.M))
slow = re.sub(r"^( *(nom_\w+) *:).*$", lambda match: match.group(1) + nominal[match.group(2)], slow, flags=re.M)
open(sys.argv[2], "w").write(slow.replace("library (txs_part_ss)", "library (txs_part_ff)", 1))
EOF
if ! grep -q '^library (txs_part_ff)' "$case_dir/view_ff_slow/txs_part/txs_part_ff.lib" \
  || cmp -s "$handoff/txs_part/txs_part_ff.lib" "$case_dir/view_ff_slow/txs_part/txs_part_ff.lib"; then
  echo "handoff_bad: the slow FF view was not written"
  exit 1
fi
expect_fail view_ff_slow 'FAIL txs_part view: .* clock-to-output FF' "$case_dir/view_ff_slow" \
  make -s handoff-readers HANDOFF="$case_dir/view_ff_slow" HANDOFF_READERS=txs_part_timing

# Reject a partition FF view written with the partition's input drivers,
# clk's among them, which OpenSTA's model writer counts into every arc
link_handoff "$case_dir/view_driver"
rm "$case_dir/view_driver/txs_part/txs_part_ff.lib"
echo "case: writing the FF view with input drivers"
VIEW_NETLIST=$handoff/txs_part/txs_part.v VIEW_SPEF=$handoff/txs_part/txs_part_ff.spef \
  VIEW_SDC=$handoff/txs_part/txs_part.sdc VIEW_OUT=$case_dir/view_driver/txs_part/txs_part_ff.lib \
  openroad -no_init -exit -threads "${THREADS:-4}" tests/cases/view_bad_driver.tcl > "$case_dir/view_driver_writer.log" 2>&1
if ! grep -q '^view_bad_driver: wrote' "$case_dir/view_driver_writer.log" \
  || [ ! -s "$case_dir/view_driver/txs_part/txs_part_ff.lib" ]; then
  tail -5 "$case_dir/view_driver_writer.log"
  echo "handoff_bad: the FF view with input drivers was not written"
  exit 1
fi
expect_fail view_driver 'FAIL txs_part at FF: \S+ late clock-to-output' "$case_dir/view_driver" \
  make -s handoff-readers HANDOFF="$case_dir/view_driver" HANDOFF_READERS=txs_part_timing

# Reject the partition's abstract views as the hand-off's. The router wrote
# them with the inputs of a gate that one net drives switching together, which
# the sign-off timer does not do, so they are pessimistic at rst.
link_handoff "$case_dir/view_joint"
for corner in ss tt ff; do
  ln -sf "$(realpath "build/txs_part/abstract/txs_part_$corner.lib")" "$case_dir/view_joint/txs_part/txs_part_$corner.lib"
done
if cmp -s "$handoff/txs_part/txs_part_ss.lib" "$case_dir/view_joint/txs_part/txs_part_ss.lib"; then
  echo "handoff_bad: the abstract's SS view equals the hand-off's"
  exit 1
fi
expect_fail view_joint 'FAIL txs_part at SS: rst setup .*\(-[0-9.]+\)' "$case_dir/view_joint" \
  make -s handoff-readers HANDOFF="$case_dir/view_joint" HANDOFF_READERS=txs_part_timing

# Reject an SS view whose setup check at rst is 3 ps short, which makes the
# view optimistic at the port whose pessimism the hook removed
link_handoff "$case_dir/view_rst_short"
rm "$case_dir/view_rst_short/txs_part/txs_part_ss.lib"
python3 - "$handoff/txs_part/txs_part_ss.lib" "$case_dir/view_rst_short/txs_part/txs_part_ss.lib" <<'PY' \
  || { echo "handoff_bad: the short rst view was not written"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
pin = text.index('pin("rst") {')
setup = text.index("timing_type : setup_rising;", pin)
ends = [index for index in (text.find("timing()", setup), text.find("pin(", setup)) if index > 0]
end = min(ends)


def shorten(match):
    numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) - 3:.2f}", match.group(1))
    return f"values({numbers});"


group, count = re.subn(r"values\(([^;]*)\);", shorten, text[setup:end])
if count != 2:
    sys.exit(f"rst has {count} setup tables, not 2")
open(sys.argv[2], "w").write(text[:setup] + group + text[end:])
PY
expect_fail view_rst_short 'FAIL txs_part at SS: rst setup .*\(\+[0-9.]+\)' "$case_dir/view_rst_short" \
  make -s handoff-readers HANDOFF="$case_dir/view_rst_short" HANDOFF_READERS=txs_part_timing

echo "handoff_bad: $((cases - failed)) passed, $failed failed"
exit $((failed > 0))
