#!/usr/bin/env bash
# Scan shift simulation through every chain of a netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?give the level, part or top, then its netlists}
shift
netlists=("$@")
out=${SCAN_OUT:-build/scan_shift/$level}
mkdir -p "$out"

for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || { echo "scan: netlist $netlist is missing"; exit 1; }
done

# Make cell models for every threshold flavour from the kit's own
cells_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$out/cells.v
: > "$cells"
for flavour in L SL R; do
  for file in "$cells_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells_dir"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file" > "$out/$(basename "$file" .v)_$flavour.v"
  done
done

# Keep one copy of the primitives that every flavour shares
python3 - "$out" <<'PY'
import glob, re, sys
out = sys.argv[1]
seen = set()
parts = []
for path in sorted(glob.glob(f"{out}/*_[LRS].v") + glob.glob(f"{out}/*_SL.v")):
    text = open(path).read()
    for block in re.findall(r"(?ms)^(primitive\s+(\w+).*?^endprimitive)", text):
        if block[1] not in seen:
            seen.add(block[1])
            parts.append(block[0])
    text = re.sub(r"(?ms)^primitive\s+\w+.*?^endprimitive", "", text)
    parts.append(text)
open(f"{out}/cells.v", "w").write("\n".join(parts))
PY

echo "scan: simulating ${netlists[*]}"
SIM_GATES=1 tools/sim.sh txs_${level}_scan_tb 1 \
  "$cells" models/*.sv "${netlists[@]}" \
  tests/scan_shift/txs_scan_checker.sv tests/scan_shift/txs_${level}_scan_tb.sv | tee "$out/scan.log"
grep -q '^SCAN PASS' "$out/scan.log"

# Count the flops that the chains shift through against the netlists' flops.
# Only the reset synchronizers, which test mode bypasses, may stay off the
# chains, and a top counts each of its four partitions' flops.
python3 - "$level" "$out/scan.log" "${netlists[@]}" <<'PY'
import re, sys
level, log, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]
flop = re.compile(r"^\s*((SDF|DFF)\w*)\s+(\\?\S+)")
synchronizer = re.compile(r"^\\?u_\w+_reset_sync\.stage\d|^\\?u_core_live_sync\.stage\d")
def count(path):
    total = kept = 0
    for line in open(path):
        match = flop.match(line)
        if match:
            total += 1
            kept += match.group(1).startswith("DFFASR") and bool(synchronizer.match(match.group(3)))
    return total, kept
lengths = [int(m.group(1)) for m in re.finditer(r"shifts through (\d+) flops", open(log).read())]
total, kept = count(netlists[0])
if level == "top":
    part_total, part_kept = count(netlists[1])
    total, kept = total + 4 * part_total, kept + 4 * part_kept
print(f"scan: chains shift through {sum(lengths)} flops; the netlists hold {total}, of which {kept} are synchronizer stages")
if sum(lengths) != total - kept:
    print(f"scan: {total - kept - sum(lengths)} flops are on no chain")
    sys.exit(1)
PY
