#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail
top=$1
sources=$2
netlist=$3
stages=$4
work=$5
liberty=$6

# Work in the real folder with the inputs one folder below, since eqcheck
# refuses paths through the build link and inputs beside its job
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: reference of $top"
lib_flags=$(for lib in $liberty; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top "$top" $lib_flags --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# Copy the netlist without its scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'^\s*scan_out,\n', '', text, flags=re.M)
text = re.sub(r'^\s*output \[[0-9]+:0\] scan_out;\n', '', text, flags=re.M)
text = re.sub(r'^\s*assign scan_out\[[0-9]+\] = [^;]*;\n', '', text, flags=re.M)
text = re.sub(r'\(scan_out\[[0-9]+\]\)', '()', text)
open(sys.argv[2], 'w').write(text)
PYTHON
cp -r "$stages" "$work/in/st"

# Fill in the job and run it
quoted=$(for lib in $liberty; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${quoted%, }|" "$(dirname "$0")/equiv_job.yaml" > "$work/job.yaml"
echo "equiv: $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equiv: $top equivalent" ;;
  1) echo "equiv: $top NOT equivalent (see $work/eqcheck.log)" ;;
  *) echo "equiv: $top no answer, exit $status (see $work/run.log)" ;;
esac
exit $status
