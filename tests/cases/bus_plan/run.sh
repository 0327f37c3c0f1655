#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/bus_plan/cases
mkdir -p "$work"
: "${BUS_PLAN_DB:?}" "${BUS_PLAN_DOC:?}" "${BUS_PLAN_REPORTS:?}"

passed=0
failed=0

# case | bus | strip (- for the table of buses) | column | bad value | line the check must print
while IFS='|' read -r name bus strip column value pattern; do
  [ -z "$name" ] && continue
  if ! tclsh "$here/edit_table.tcl" "$BUS_PLAN_DOC" "$work/$name.rst" "$bus" "$strip" "$column" "$value" 2> "$work/$name.edit.log"; then
    echo "MISS $name: the bad table was not made ($(cat "$work/$name.edit.log"))"
    failed=$((failed + 1))
    continue
  fi
  BUS_PLAN_DOC=$work/$name.rst openroad -no_init -no_splash -exit -threads 1 \
    "$root/flow/scripts/check_bus_plan.tcl" > "$work/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$work/$name.log"; then
    echo "ok   $name: $(grep -m1 -E "$pattern" "$work/$name.log" | sed -E 's/^(bus [a-z_]+ +u_strip[0-3]):.*: FAIL/\1: FAIL/' | cut -c1-150)"
    passed=$((passed + 1))
  else
    echo "MISS $name: exit $status, no line matching '$pattern' in $work/$name.log"
    failed=$((failed + 1))
  fi
done <<'CASES'
width|pixel|-|width|62|bus pixel +u_strip0: .*FAIL .*width 63, table 62
stations|pixel|3|stations|0|bus pixel +u_strip3: .*FAIL .*stations 1 in [a-z0-9 ,]+, table 0
station_area|register|2|stations|1 in bottom strip|bus register +u_strip2: .*FAIL .*table 1 in bottom strip
repeaters|decision|1|repeaters|999|bus decision +u_strip1: .*FAIL .*repeaters [0-9]+, table 999
feedthroughs|read_data|2|feedthroughs|1|bus read_data +u_strip2: .*FAIL .*feedthroughs 0, table 1
layers|scan_chain|0|layers|M1|bus scan_chain +u_strip0: .*FAIL .*(layers M[0-9]+(-M[0-9]+)?, table M1|nets have no wires)
setup|pixel|3|setup|999 (func SS)|bus pixel +u_strip3: .*FAIL .*setup '999 \(func SS\)', flat timing
hold_run|reset|1|hold|0 (shift SS)|bus reset +u_strip1: .*FAIL .*hold '0 \(shift SS\)'
end|decision|-|top end|u_reset|bus decision +u_strip0: .*FAIL .*not u_reset
unparsed|clock|2|strip|two|row 'clock' strip 'two' matches no bus and strip
missing|scan_enable|3|-|DELETE|no row for scan_enable on u_strip3
CASES

echo "$passed cases failed as they must, $failed missed"
[ $failed -eq 0 ]
