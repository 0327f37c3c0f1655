#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/bus_plan/cases
rm -rf "$work"
mkdir -p "$work"
: "${BUS_PLAN_DB:?}" "${BUS_PLAN_DOC:?}" "${BUS_PLAN_REPORTS:?}"

passed=0
failed=0

# the check on one bad input must fail and print the line that names it
check() {
  local name=$1 pattern=$2
  shift 2
  env BUS_PLAN_DOC="${doc:-$BUS_PLAN_DOC}" BUS_PLAN_REPORTS="${reports:-$BUS_PLAN_REPORTS}" "$@" \
    openroad -no_init -no_splash -exit -threads 1 "$root/flow/scripts/check_bus_plan.tcl" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$work/$name.log"; then
    echo "ok   $name: $(grep -m1 -E "$pattern" "$work/$name.log" | sed -E 's/^((bus|stage) [a-z_]+ +u_strip[0-3]( [a-z]+)?)[ :].*: FAIL/\1: FAIL/' | cut -c1-160)"
    passed=$((passed + 1))
  else
    echo "MISS $name: exit $status, no line matching '$pattern' in $work/$name.log"
    failed=$((failed + 1))
  fi
}

# case | table | bus | column | bad value | line the check must print
while IFS='|' read -r name table bus column value pattern; do
  [ -z "$name" ] && continue
  doc=$work/$name.rst
  reports=
  if ! tclsh "$here/edit_table.tcl" "$BUS_PLAN_DOC" "$doc" "$table" "$bus" "$column" "$value" 2> "$work/$name.edit.log"; then
    echo "MISS $name: the bad plan was not made ($(cat "$work/$name.edit.log"))"
    failed=$((failed + 1))
    continue
  fi
  check "$name" "$pattern"
done <<'CASES'
width|buses|pixel|width|62|bus pixel +u_strip0: .*FAIL .*width 63, plan 62
missing_bus|buses|scan_enable|partition ports|test_en|bus scan_enable u_strip0: .*FAIL .*not found, no connected pin of test_en
unplanned_port|buses|scan_enable|-|DELETE|partition port scan_en is in no bus of the table
end|buses|decision|top end|u_reset|bus decision +u_strip0: .*FAIL .*not u_reset
span|plan|register|span (um)|100|bus register +u_strip1: .*FAIL .*span [0-9.]+ um on net [^ ]+, plan at most 100 um
layers|plan|pixel|layers|M2-M4|bus pixel +u_strip0: .*FAIL .*wire on M[5-7], plan M2-M4
over_partitions|plan|reset|over partitions|M7|bus reset +u_strip1: .*FAIL .*wire on M6 over a partition, plan M7-M7
stations|plan|pixel|stations|2|bus pixel +u_strip3: .*FAIL .*stations 1, plan 2
station_area|plan|register|station area|bottom strip|bus register +u_strip2: .*FAIL .*station in channel 2, plan bottom strip
feedthroughs|plan|read_data|feedthroughs|1|bus read_data +u_strip2: .*FAIL .*feedthroughs 0, plan 1
floor|plan|pixel|setup (ps)|900|stage pixel +u_strip3 station +.*FAIL .*setup [0-9.]+ ps in func SS, plan above 900 ps
untimed|plan|reset|hold (ps)|untimed|stage reset +u_strip1 station +.*FAIL .*hold timed in func FF, plan untimed
unparsed_plan|plan|clock|span (um)|about 120|unparsed row of the plan: clock
no_plan|plan|scan_enable|-|DELETE|no plan for bus scan enable
CASES

# bad flat timing reports, made from the good ones
doc=
copy_reports() {
  reports=$work/$1
  mkdir -p "$reports"
  cp "$BUS_PLAN_REPORTS"/func_SS.rpt "$BUS_PLAN_REPORTS"/func_FF.rpt "$BUS_PLAN_REPORTS"/shift_SS.rpt \
    "$BUS_PLAN_REPORTS"/shift_FF.rpt "$reports"/
}

copy_reports negative_slack
sed -i -E 's/^(stage u_strip2 pixel +station +pins +[0-9]+ setup )[0-9.]+ /\1-12.5 /' "$reports/func_SS.rpt"
check negative_slack 'stage pixel +u_strip2 station +.*FAIL .*setup -12\.5 ps in func SS, plan above 0 ps'

copy_reports missing_report
rm "$reports/shift_FF.rpt"
check missing_report 'missing flat timing report .*/shift_FF\.rpt'

copy_reports unparsed_report
sed -i -E 's/^(stage u_strip1 register +station +pins +[0-9]+ setup [0-9.]+) hold .*/\1/' "$reports/func_FF.rpt"
check unparsed_report 'unparsed line in .*/func_FF\.rpt: stage u_strip1 register'

copy_reports missing_stage
sed -i -E '/^stage u_strip3 reset +partition /d' "$reports/shift_SS.rpt"
check missing_stage 'stage reset +u_strip3 partition .*FAIL .*missing from shift_SS\.rpt'

reports=
check missing_database 'missing .*/no_such\.odb' BUS_PLAN_DB="$work/no_such.odb"

echo "$passed cases failed as they must, $failed missed"
[ $failed -eq 0 ]
