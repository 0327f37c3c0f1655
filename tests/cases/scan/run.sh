#!/bin/bash
# usage: tests/cases/scan/run.sh [STRIP_NETLIST] [OUT_DIR]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
good=${1:-$root/build/lde_strip/6_final.v}
work=${2:-$root/build/scan_reset/scan_cases}
mkdir -p "$work"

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

# edit, and where it must show: a chain failing in the trace or shift column
# of the table, a failing note under it, or a pass
while read -r edit expected; do
  python3 "$here/edit_netlist.py" "$edit" "$good" "$work/$edit.v" > "$work/$edit.edit.log" 2>&1 \
    || { verdict miss "$edit: the edited netlist was not made"; continue; }
  bash "$root/tests/scan/run.sh" strip "$work/$edit.v" "$work/$edit" > "$work/$edit.log" 2>&1
  status=$?
  case $expected in
    trace)
      shown=$(awk '$1 ~ /^[0-9]+$/ && $6 == "FAIL" && $7 != "ok"' "$work/$edit.log")
      ;;
    shift)
      shown=$(awk '$1 ~ /^[0-9]+$/ && $5 == "FAIL" && $7 == "ok"' "$work/$edit.log")
      ;;
    note)
      shown=$(grep -E '^# .*(off every chain|not tied low)' "$work/$edit.log")
      ;;
    pass)
      shown=$(grep -E '^# .* [1-9][0-9]* on a chain$' "$work/$edit.log")
      ;;
  esac
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && [ -n "$shown" ]; then
      verdict ok "$edit ($(cat "$work/$edit.edit.log")) passes: $shown"
    else
      verdict miss "$edit: exit $status, $(grep '^SCAN FAIL' "$work/$edit.log")"
    fi
  elif [ $status -ne 0 ] && [ -n "$shown" ]; then
    verdict ok "$edit ($(cat "$work/$edit.edit.log")) fails in $expected: $shown"
  else
    verdict miss "$edit: exit $status, nothing failed in $expected"
  fi
done <<'CASES'
si_moved trace
se_low shift
spare_d_driven note
spare_si_driven note
spare_renamed note
spare_chained pass
CASES

# a netlist that isn't there
bash "$root/tests/scan/run.sh" strip "$work/missing.v" "$work/missing" > "$work/missing.log" 2>&1
if [ $? -ne 0 ] && grep -q '^SCAN FAIL missing' "$work/missing.log"; then
  verdict ok "a missing netlist fails"
else
  verdict miss "a missing netlist passed"
fi

# and the good netlist passes
bash "$root/tests/scan/run.sh" strip "$good" "$work/good" > "$work/good.log" 2>&1
if [ $? -eq 0 ] && grep -q '^SCAN PASS' "$work/good.log"; then
  verdict ok "the good netlist passes"
else
  verdict miss "the good netlist fails: $(grep '^SCAN FAIL' "$work/good.log")"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
