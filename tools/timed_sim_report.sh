#!/usr/bin/env bash
# Annotation and timing check figures of one timed simulation run:
#   timed_sim_report.sh LOG SDF VIOLATIONS
# Exits 1 when the SDF was not annotated whole or a timing check fired.
set -uo pipefail

log=$1
sdf=$2
violations=$3

summary=$(grep -m1 "^\[sdf\] .*$(basename "$sdf") " "$log")
if [ -z "$summary" ]; then
  echo "annotation: FAIL no annotation report for $sdf in $log"
  exit 1
fi

# the number that the group of pattern $1 captures in the report
figure() {
  sed -nE "s|.*$1.*|\\1|p" <<< "$summary" | head -1
}
cells=$(figure 'cells ([0-9]+)/[0-9]+ matched')
cells_total=$(figure 'cells [0-9]+/([0-9]+) matched')
not_found=$(figure '\(([0-9]+) not found')
mismatched=$(figure ' ([0-9]+) CELLTYPE mismatch')
paths_total=$(figure 'IOPATH ([0-9]+) \(')
paths=$(figure 'IOPATH [0-9]+ \(([0-9]+) applied')
wires_total=$(figure 'INTERCONNECT/PORT ([0-9]+) \(')
wires=$(figure 'INTERCONNECT/PORT [0-9]+ \(([0-9]+) applied')
unresolved=$(figure ' ([0-9]+) unresolved')
checks_total=$(figure 'TIMINGCHECK ([0-9]+) \(')
checks=$(figure 'TIMINGCHECK [0-9]+ \(([0-9]+) applied')
skipped=$(figure 'skipped constructs ([0-9]+)')
parse_errors=$(figure 'parse errors ([0-9]+)')
macros=$(figure 'macro shells: ([0-9]+)/[0-9]+ matched')
macros_total=$(figure 'macro shells: [0-9]+/([0-9]+) matched')

# Wires into a top-level output port have no load pin in the netlist and
# stay unannotated; the SDF gives them zero delay.
port_wires=$(awk '$1 == "(INTERCONNECT" && $3 !~ /[^\\]\./ { count++ } END { print count + 0 }' "$sdf")

for value in "$cells" "$cells_total" "$not_found" "$mismatched" "$paths_total" "$paths" "$wires_total" "$wires" \
  "$unresolved" "$checks_total" "$checks" "$skipped" "$parse_errors"; do
  if [ -z "$value" ]; then
    echo "annotation: FAIL unreadable report: ${summary:0:300}"
    exit 1
  fi
done

line="annotation: $cells of $cells_total cells, $paths of $paths_total cell delays, $wires of $wires_total wire delays\
 ($port_wires end at top-level ports), $checks of $checks_total timing checks, ${macros:-0} of ${macros_total:-0} SRAMs"
status=0
if [ "$cells_total" -eq 0 ] || [ "$cells" -ne "$cells_total" ] || [ "$not_found" -ne 0 ] || [ "$mismatched" -ne 0 ] \
  || [ "$paths_total" -eq 0 ] || [ "$paths" -ne "$paths_total" ] || [ "$unresolved" -ne 0 ] \
  || [ $((wires_total - wires)) -gt "$port_wires" ] || [ "$checks_total" -eq 0 ] || [ "$checks" -ne "$checks_total" ] \
  || [ "$skipped" -ne 0 ] || [ "$parse_errors" -ne 0 ] || [ "${macros:-0}" -ne "${macros_total:-0}" ]; then
  echo "$line, FAIL"
  status=1
else
  echo "$line"
fi
grep "warning: .*$(basename "$sdf")" "$log" | head -5

fired=$(sed -nE 's/^\[tchk\] .*: ([0-9]+) violation\(s\) on ([0-9]+) instance.*/\1 \2/p' "$log" | head -1)
if [ -z "$fired" ]; then
  echo "timing checks: FAIL no timing check report in $log"
  exit 1
fi
read -r count instances <<< "$fired"
if [ "$count" -ne 0 ]; then
  echo "timing checks: FAIL $count violations on $instances instances"
  awk -F '\t' 'NR > 1 && NR <= 11 { printf "violation at %.3f ns: %s %s, short by %s ps\n", $1 / 1000, $2, $4, $8 }' "$violations"
  exit 1
fi
echo "timing checks: 0 violations"
exit $status
