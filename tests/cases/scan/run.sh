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

# edit, column of the chain table that must fail (shift or trace)
while read -r edit column; do
  python3 "$here/edit_netlist.py" "$edit" "$good" "$work/$edit.v" > "$work/$edit.edit.log" 2>&1 \
    || { verdict miss "$edit: the bad netlist was not made"; continue; }
  bash "$root/tests/scan/run.sh" strip "$work/$edit.v" "$work/$edit" > "$work/$edit.log" 2>&1
  status=$?
  if [ "$column" = trace ]; then
    broken=$(awk '$1 ~ /^[0-9]+$/ && $6 == "FAIL" && $7 != "ok"' "$work/$edit.log")
  else
    broken=$(awk '$1 ~ /^[0-9]+$/ && $5 == "FAIL" && $7 == "ok"' "$work/$edit.log")
  fi
  if [ $status -ne 0 ] && [ -n "$broken" ]; then
    verdict ok "$edit ($(cat "$work/$edit.edit.log")) fails in $column: $broken"
  else
    verdict miss "$edit: exit $status, no chain failed in $column"
  fi
done <<'CASES'
si_moved trace
se_low shift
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
