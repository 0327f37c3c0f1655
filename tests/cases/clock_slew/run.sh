#!/usr/bin/env bash
# usage: tests/cases/clock_slew/run.sh LEVEL_BUILD OUT_DIR
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:?a build folder with 6_final.odb and 6_final.spef}
work=${2:?an output folder}
limit=${CLOCK_SLEW_LIMIT_PS:?CLOCK_SLEW_LIMIT_PS must give the limit of the settings}
mkdir -p "$work"

# one run in func, at the typical corner as sign-off's own clock slew check
check() {
  CLOCK_SLEW_DB=$1 CLOCK_SLEW_SPEF=$2 CLOCK_SLEW_MODE=func CLOCK_SLEW_CORNER=TT CLOCK_SLEW_LIMIT_PS=$limit \
    openroad -no_init -no_splash -exit -threads 1 "$root/flow/scripts/check_clock_slew.tcl" > "$3" 2>&1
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

# edited database, and what the failure must say
while read -r name reason; do
  CASE_INPUT=$build/6_final.odb CASE_OUTPUT=$work/${name%.tcl}.odb \
    openroad -no_init -no_splash -exit -threads 1 "$here/$name" > "$work/${name%.tcl}.edit.log" 2>&1 \
    || { verdict miss "$name: the bad database was not made"; continue; }
  check "$work/${name%.tcl}.odb" "$build/6_final.spef" "$work/${name%.tcl}.log"
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL clock_slew: .*$reason" "$work/${name%.tcl}.log"; then
    verdict ok "$name ($(grep -v '^\[' "$work/${name%.tcl}.edit.log" | tail -1)) fails"
    grep '^FAIL' "$work/${name%.tcl}.log" | sed 's/^/       /'
  else
    verdict miss "$name: exit $status, $(grep '^FAIL' "$work/${name%.tcl}.log")"
  fi
done <<'CASES'
weak_buffer.tcl clock pins over
clock_pin_open.tcl on no clock tree
CASES

# parasitics that aren't there
check "$build/6_final.odb" "$work/missing.spef" "$work/missing.log"
if [ $? -ne 0 ] && grep -q '^FAIL clock_slew: input: missing' "$work/missing.log"; then
  verdict ok "a missing SPEF fails"
else
  verdict miss "a missing SPEF passed"
fi

# and the good database passes
check "$build/6_final.odb" "$build/6_final.spef" "$work/good.log"
if [ $? -eq 0 ] && grep -q '^PASS clock_slew' "$work/good.log"; then
  verdict ok "the good database passes"
else
  verdict miss "the good database fails: $(grep '^FAIL' "$work/good.log")"
fi
grep '^clock_slew' "$work/good.log" | sed 's/^/       /'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
