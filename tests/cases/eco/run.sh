#!/bin/bash
# usage: tests/cases/eco/run.sh OUT_DIR
# A patch that no longer applies exactly must stop make eco-src.
set -u

here=$(cd "$(dirname "$0")/../../.." && pwd)
out=$(mkdir -p "${1:?usage: $0 OUT_DIR}" && cd "$1" && pwd)

rm -rf "$out/stale"
make -C "$here" --no-print-directory eco-src ECO_BUILD="$out/stale" \
  ECO_PATCHES="$(echo "$here"/eco/*.patch) $here/tests/cases/eco/stale.patch" > "$out/stale.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'stale.patch does not apply' "$out/stale.log"; then
  echo "ECO CASES PASS: make eco-src stops on a stale patch"
else
  echo "ECO CASES FAIL: make eco-src gave $status on a stale patch"
  exit 1
fi
