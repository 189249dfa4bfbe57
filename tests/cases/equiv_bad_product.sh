#!/usr/bin/env bash
# Equivalence bad case: one gate of a charge product
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:-part}
case $level in
  part) design=txs_part; product=u_pipe.s3_branch_charge ;;
  top) design=txs_top; product=u_cpl_lookup.pcharge ;;
  *) echo "equiv_bad_product: level is part or top, not $level"; exit 1 ;;
esac
netlist=${2:-build/$design/final.v}
case_dir=build/$design/equiv_bad_product
rm -rf "$case_dir"
mkdir -p "$case_dir"

# Turn the first AND2 that feeds this product alone into a NAND2. The
# product's cone runs from the D pins of its register back to registers,
# macros and ports, and the cones of the level's other products are taken
# off it.
echo "equiv_bad_product: $product in $netlist"
python3 - "$level" "$netlist" "$product" "$case_dir/final_bad.v" <<'PYTHON'
import re
import sys

sys.path.insert(0, 'flow/check')
from product_cut import cone, read_netlist, read_table, register_bits

level, source, product, copy = sys.argv[1:]
text, cells, drivers = read_netlist(source)
cones = {}
for register, unit, inputs in read_table('flow/check/products.tsv', level):
    cones[register] = set().union(*(cone(cells, drivers, name) for name in register_bits(cells, register).values()))
if not cones.get(product):
    sys.exit(f'equiv_bad_product: no cone of {product} in {source}')
others = set().union(*(cells_of for register, cells_of in cones.items() if register != product))
own = cones[product] - others
print(f'equiv_bad_product: {len(cones[product])} cells in the cone of {product}, {len(own)} of them its own')

# Invert the first AND2 by name
candidates = sorted(cell for cell in own if re.fullmatch(r'AND2x2_ASAP7_75t_\w+', cells[cell][0]))
if not candidates:
    sys.exit("equiv_bad_product: no AND2 in the product's own cone")
target = candidates[0]
kind = cells[target][0]
pattern = re.compile(r'^ ' + kind + ' ' + re.escape(target) + r'\s', flags=re.M)
match = pattern.search(text)
if not match:
    sys.exit(f'equiv_bad_product: {target} not found for the edit')
line = text.count('\n', 0, match.start()) + 1
open(copy, 'w').write(text[:match.start()] + ' N' + match.group(0)[1:] + text[match.end():])
print(f'equiv_bad_product: {kind} {target} at line {line} turned into N{kind}, pins {cells[target][1]}')
PYTHON

# Run the check on the copy; only a difference in the changed product passes
echo "equiv_bad_product: checking the copy"
start=$SECONDS
make -s $level-equiv-case EQUIV_NETLIST="$case_dir/final_bad.v" EQUIV_CASE_DIR="$case_dir/equiv" \
  > "$case_dir/run.log" 2>&1 || true
grep -E "^equiv: (product|txs_|a product)" "$case_dir/run.log" || true
echo "equiv_bad_product: $((SECONDS - start)) s"
if grep -q "NOT equivalent (see .*/products/$product/" "$case_dir/run.log"; then
  echo "equiv_bad_product: the changed product gate is rejected as it must be"
  exit 0
fi
echo "equiv_bad_product: the changed product gate was not found non-equivalent"
exit 1
