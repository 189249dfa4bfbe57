#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail
top=$1
sources=$2
netlist=$3
stages=$4
work=$5
liberty=$6
job=${7:-equiv_job.yaml}
budget=${EQUIV_BUDGET:-900}
tools=$(dirname "$(realpath "$0")")
trap 'echo "equiv: $top no answer, the script stopped at line $LINENO"; exit 4' ERR

# Work in the real folder with the inputs one folder below, since eqcheck
# refuses paths through the build link and inputs beside its job
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Name every view by its real path, since the job runs in the work folder
libraries=()
for lib in $liberty; do
  libraries+=("$(realpath "$lib")")
done

# Write the reference without the scan outputs, which the RTL ties low. A
# hardened partition is a cell of its Liberty view, so it stays a box here
# and in the netlist alike.
echo "equiv: reference of $top"
lib_flags=$(for lib in "${libraries[@]}"; do printf -- '--lib %s ' "$lib"; done)
scan_flags=
if grep -q '\bscan_out\b' "$netlist"; then
  scan_flags="--remove-port scan_out"
fi
gatesyn ref --top "$top" $lib_flags $scan_flags --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 4; }

# Copy the netlist without its scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'^\s*scan_out,\n', '', text, flags=re.M)
text = re.sub(r',(\s*)scan_out\);', r'\1);', text, count=1)
text = re.sub(r'^\s*output \[[0-9]+:0\] scan_out;\n', '', text, flags=re.M)
text = re.sub(r'^\s*assign scan_out\[[0-9]+\] = [^;]*;\n', '', text, flags=re.M)
text = re.sub(r'\(scan_out\[[0-9]+\]\)', '()', text)
if re.search(r'\bscan_out\[', text):
    sys.exit('equiv: scan_out is still connected in the copy of ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
PYTHON
if [ "$stages" != - ]; then
  cp -r "$stages" "$work/in/st"
fi

# Fill in the job and run it, under a time-out of its own in case the
# checker overruns its budget
quoted=$(for lib in "${libraries[@]}"; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@BUDGET@|$budget|" "$tools/$job" > "$work/job.yaml"
echo "equiv: $netlist against the RTL, $job, budget $budget s"
cd "$work"
start=$SECONDS
status=0
timeout $((budget + 600)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equiv: eqcheck ended with exit $status after $((SECONDS - start)) s"

# Read the report: a pass needs every compare point compared and none left
# open, one-sided or skipped, whatever the exit
summary=0
python3 - report.json "$status" <<'PYTHON' || summary=$?
import json, sys
status = int(sys.argv[2])
try:
    report = json.load(open(sys.argv[1]))
    verdict = report['verdict']
    comparison = report['comparison']
    points = [design['compare_points'] for design in report['designs']]
    wall = float(report['resources']['wall_s'] or 0)
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f'equiv: no readable report ({error!r})')
    sys.exit(2)
print(f'equiv: verdict {verdict}, {comparison["compare_points_compared"]} of '
      f'{comparison["compare_points_comparable"]} compare points compared, '
      f'{comparison["differences_found"]} differences, {wall:.1f} s in the checker')
for line in report.get('assumes', []):
    print(f'equiv: assumed: {line}')
if status == 1 and verdict == 'NOT-EQUIVALENT':
    for difference in comparison['differences']:
        print(f'equiv: differs at {difference["golden"]} in frame {difference["frames"]}')
    sys.exit(1)
gaps = [f'{key} {design[key]}' for design in points for key in ('open', 'agreed_open', 'one_sided', 'broken')
        if design[key]]
gaps += [f'skipped {key} {count}' for design in points for key, count in design['skipped'].items() if count]
if comparison['compare_points_compared'] != comparison['compare_points_comparable']:
    gaps.append('points not compared')
if status == 0 and verdict == 'EQUIVALENT' and report['exit_code'] == 0 and not gaps \
        and comparison['differences_found'] == 0:
    sys.exit(0)
print('equiv: the report does not show a whole proof: ' + (', '.join(gaps) or f'verdict {verdict}, exit {status}'))
sys.exit(2)
PYTHON

case $summary in
  0) echo "equiv: $top equivalent" ;;
  1) echo "equiv: $top NOT equivalent (see $work/eqcheck.log)" ;;
  *) echo "equiv: $top no answer, exit $status (see $work/run.log)" ;;
esac
exit $summary
