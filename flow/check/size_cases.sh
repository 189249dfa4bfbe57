#!/bin/bash
# Bad inputs of the cell count

set -u
cases_dir=$SIZE_OUT/cases
failed=0
cases=0

for input in "$SIZE_OUT/layout/txs_part_final.tsv" "$SIZE_OUT/txs_part_across/synth.v"; do
  if [[ ! -f $input ]]; then
    echo "case: $input is missing, so run make size first"
    exit 1
  fi
done
rm -rf "$cases_dir"
mkdir -p "$cases_dir"

# Run one case, which must end in FAIL with the expected reason
expect_fail() {
  local name=$1 expected=$2
  shift 2
  cases=$((cases + 1))
  echo "case: $name"
  local output status
  output=$(python3 flow/check/size_report.py $SIZE_ARGS --out "$cases_dir/$name.rst" "$@" 2>&1)
  status=$?
  echo "$output" > "$cases_dir/$name.log"
  grep '^size: FAIL' <<< "$output"
  if [[ $status -ne 0 ]] && grep -qE "^size: FAIL: .*$expected" <<< "$output"; then
    echo "case: $name rejected, as it should be"
  else
    echo "case: $name gave exit $status without the reason '$expected'"
    failed=$((failed + 1))
  fi
}

# Reject a layout listing that stops before its closing counts
mkdir -p "$cases_dir/dumps"
for dump in "$SIZE_OUT"/layout/*.tsv; do
  ln -s "$(realpath "$dump")" "$cases_dir/dumps/"
done
rm "$cases_dir/dumps/txs_part_final.tsv"
cp tests/cases/size_bad_cut.tsv "$cases_dir/dumps/txs_part_final.tsv"
expect_fail size_bad_cut "has no closing counts" --dumps "$cases_dir/dumps"

# Reject a cell type that neither Liberty nor the macro list knows
expect_fail size_bad_cell "FOOx1_ASAP7_75t_L has no Liberty view" --part-across tests/cases/size_bad_cell.v

# Reject a build whose synthesis stamp lists other RTL
mkdir -p "$cases_dir/txs_part/stamps"
for file in "$PART"/*; do
  [[ $(basename "$file") == stamps ]] || ln -s "$(realpath "$file")" "$cases_dir/txs_part/"
done
zero=00000000000000000000000000000000
sed "s/^[0-9a-f]\{32\}  rtl\/part_nodes.sv\$/$zero  rtl\/part_nodes.sv/" "$PART/stamps/synth" \
  > "$cases_dir/txs_part/stamps/synth"
expect_fail size_bad_stamp "rtl/part_nodes.sv differs from the one that built" --part "$cases_dir/txs_part"

echo "case: $((cases - failed)) of $cases bad inputs rejected"
echo "$((cases - failed)) passed, $failed failed"
[[ $failed -eq 0 ]]
