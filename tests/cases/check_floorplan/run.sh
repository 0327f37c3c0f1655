#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
good=${CHECK_DB:?CHECK_DB must name a placed database of the top, or of the partition with CHECK_LEVEL=lde_strip}
level=${CHECK_LEVEL:-clackamas_lde}
# CHECK_RULE runs the cases of one rule alone, and judges only that rule on
# the good database
only=${CHECK_RULE:-}
case $level in
  clackamas_lde)
    settings=$root/flow/clackamas_lde/config.mk
    side=top
    ;;
  lde_strip)
    settings="$root/flow/lde_strip.mk $root/flow/lde_strip/config.mk"
    side=strip
    ;;
  *)
    echo "MISS CHECK_LEVEL is $level, neither clackamas_lde nor lde_strip"
    exit 1
    ;;
esac
work=$root/build/$level/check_cases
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

# level (top, strip or both), case file, rule that must fail
while read -r levels name rule; do
  [ "$levels" = both ] || [ "$levels" = "$side" ] || continue
  [ -z "$only" ] || [ "$rule" = "$only" ] || continue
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
    grep "^FAIL $rule:" "$log" | cut -c1-400 | sed 's/^/       /'
  else
    verdict miss "$name: exit $status, $(grep -c '^FAIL' "$log") rules failed, none of them $rule"
  fi
done <<'CASES'
top keepout_cell.tcl keepout
top keepout_wire.tcl keepout
top keepout_pin.tcl keepout
top pin_side.tcl pin_sides
top sram_rotated.tcl macros
top sram_order.tcl macros
top channel_wide.tcl channels
top scan_break.tcl scan_chains
top scan_merged.tcl scan_chains
top utilization_high.tcl utilization
top slvt_high.tcl slvt
top routing_layers.mk routing_layers
top missing_setting.mk routing_layers
top unparsed_setting.mk routing_layers
both spare_removed.tcl spares
both spare_clusters_raised.tcl spares
both spare_touchable.tcl spares
top spare_keepout.tcl spares
top spare_channel.tcl spares
top spare_channel_far.tcl spares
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
status=$?
if [ -n "$only" ]; then
  if grep -q "^PASS $only:" "$work/good.log"; then
    verdict ok "the good database passes $only"
  else
    verdict miss "the good database fails $only: $(grep "^FAIL $only:" "$work/good.log" | cut -c1-300)"
  fi
elif [ $status -eq 0 ] && ! grep -q "^FAIL" "$work/good.log"; then
  verdict ok "the good database passes"
else
  verdict miss "the good database fails: $(grep '^FAIL' "$work/good.log" | head -3)"
fi
grep -E "^PASS ${only:-spares}:" "$work/good.log" | sed 's/^/       /'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
