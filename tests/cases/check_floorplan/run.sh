#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
good=${CHECK_DB:?CHECK_DB must name a placed database of the top}
settings=$root/flow/clackamas_lde/config.mk
work=$root/build/clackamas_lde/check_cases
mkdir -p "$work"

check() {
  CHECK_DB=$1 CHECK_SETTINGS=$2 openroad -no_init -no_splash -exit -threads 1 \
    "$root/flow/scripts/check_floorplan.tcl" > "$3" 2>&1
}

passed=0
failed=0
verdict() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "ok   $2"
  else
    failed=$((failed + 1))
    echo "MISS $2"
  fi
}

# case file, rule that must fail
while read -r name rule; do
  log=$work/${name%.*}.log
  case $name in
    *.tcl)
      CASE_INPUT=$good CASE_OUTPUT=$work/${name%.tcl}.odb \
        openroad -no_init -no_splash -exit -threads 1 "$here/$name" > "$work/${name%.tcl}.edit.log" 2>&1 \
        || { verdict miss "$name: the bad database was not made"; continue; }
      check "$work/${name%.tcl}.odb" "$settings" "$log"
      ;;
    *.mk)
      check "$good" "$here/$name" "$log"
      ;;
  esac
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $rule:" "$log"; then
    verdict ok "$name fails $rule"
  else
    verdict miss "$name: exit $status, $(grep -c '^FAIL' "$log") rules failed, none of them $rule"
  fi
done <<'CASES'
keepout_cell.tcl keepout
keepout_wire.tcl keepout
keepout_pin.tcl keepout
pin_side.tcl pin_sides
sram_rotated.tcl macros
sram_order.tcl macros
channel_wide.tcl channels
scan_break.tcl scan_chains
scan_merged.tcl scan_chains
utilization_high.tcl utilization
slvt_high.tcl slvt
routing_layers.mk routing_layers
missing_setting.mk routing_layers
unparsed_setting.mk routing_layers
CASES

# a database that isn't there
check "$work/missing.odb" "$settings" "$work/missing_db.log"
if [ $? -ne 0 ] && grep -q "^FAIL input:" "$work/missing_db.log"; then
  verdict ok "a missing database fails"
else
  verdict miss "a missing database passed"
fi

# and the good database passes
check "$good" "$settings" "$work/good.log"
if [ $? -eq 0 ] && ! grep -q "^FAIL" "$work/good.log"; then
  verdict ok "the good database passes"
else
  verdict miss "the good database fails: $(grep '^FAIL' "$work/good.log" | head -3)"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
