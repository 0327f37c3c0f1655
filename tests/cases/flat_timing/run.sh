#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/flat_timing/cases
mkdir -p "$work"

: "${FLAT_TOP_NETLIST:?}" "${FLAT_TOP_SPEF:?}" "${FLAT_STRIP_NETLIST:?}" "${FLAT_STRIP_SPEF:?}" "${FLAT_BUDGETS:?}"

# the partition parasitics without the net of its pix_data[5] port
index=$(grep -m1 -E '^\*[0-9]+ pix_data\[5\]$' "$FLAT_STRIP_SPEF" | cut -d' ' -f1)
if [ -z "$index" ]; then
  echo "MISS missing_net: pix_data[5] is not in $FLAT_STRIP_SPEF"
  exit 1
fi
awk -v start="*D_NET $index " '
  index($0, start) == 1 { skip = 1 }
  !skip { print }
  skip && /^\*END/ { skip = 0 }
' "$FLAT_STRIP_SPEF" > "$work/missing_net.spef"

# case, what it changes, the failure that it must give
run_case() {
  local name=$1 pattern=$2
  shift 2
  env "$@" FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC="$root/constraints/clackamas_lde/func.sdc" \
    FLAT_REPORT="$work/$name.rpt" \
    sta -no_init -no_splash -threads 1 -exit "$root/flow/scripts/flat_timing.tcl" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$work/$name.rpt"; then
    echo "ok   $name: $(grep -m1 -E "$pattern" "$work/$name.rpt")"
    return 0
  fi
  echo "MISS $name: exit $status, no line matching '$pattern' in $work/$name.rpt"
  return 1
}

pids=()
run_case tight_clock '^fail: setup slack -' FLAT_SDC_EXTRA="$here/tight_clock.sdc" > "$work/tight_clock.verdict" &
pids+=($!)
run_case missing_net '^fail: annotation: partial driver [^ ]+, load u_strip[0-3]/' FLAT_STRIP_SPEF="$work/missing_net.spef" \
  > "$work/missing_net.verdict" &
pids+=($!)
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=$((failed + 1))
done
run_case missing_file '^fail: missing top parasitics' FLAT_TOP_SPEF="$work/no_such.spef" > "$work/missing_file.verdict" \
  || failed=$((failed + 1))
cat "$work"/tight_clock.verdict "$work"/missing_net.verdict "$work"/missing_file.verdict
echo "$((3 - failed)) cases failed as they must, $failed missed"
[ $failed -eq 0 ]
