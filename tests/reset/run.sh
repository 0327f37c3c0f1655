#!/bin/bash
# usage: tests/reset/run.sh [OUT_DIR] [CLOCK_GATE_SOURCE]
set -u

here=$(cd "$(dirname "$0")/../.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=${1:-$here/build/scan_reset/reset}
clock_gate=${2:-$here/rtl/common/clock_gate.sv}

fail() {
  echo "RESET FAIL $*"
  exit 1
}

# sources, with the clock-gate wrapper replaceable
sources=()
for file in "$here"/rtl/common/*.sv; do
  if [ "$(basename "$file")" = clock_gate.sv ]; then
    sources+=("$clock_gate")
  else
    sources+=("$file")
  fi
done
sources+=("$here"/rtl/strip/*.sv "$here"/rtl/top/*.sv "$here"/sim/*.v)
for file in "${sources[@]}" "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$here"/tests/reset/clock_gate_cell.v \
  "$here"/tests/reset/reset_xprop_tb.sv "$here"/tests/reset/reset_registers.py; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.log "$out"/reset_registers.svh "$out"/sim.vvp

# registers with a reset value, from the synchronous resets that yosys finds
yosys -q -l "$out"/yosys.log -p "read_verilog -lib $here/tests/reset/clock_gate_cell.v;
  read_slang ${sources[*]} --top clackamas_lde --keep-hierarchy; hierarchy -top clackamas_lde;
  proc; write_json $out/hierarchy.json; flatten; opt_expr; opt_clean; opt_dff; write_json $out/design.json" > /dev/null 2>&1 \
  || { tail -20 "$out"/yosys.log; fail "yosys could not read the RTL"; }
python3 "$here"/tests/reset/reset_registers.py "$out"/design.json --hierarchy "$out"/hierarchy.json --top clackamas_lde \
  --include "$out"/reset_registers.svh --list "$out"/registers.txt || fail "no register list"

# four-state simulation from unknown registers
iverilog -g2012 -I "$out" -o "$out"/sim.vvp -s reset_xprop_tb "$here"/tests/reset/reset_xprop_tb.sv \
  "${sources[@]}" "$here"/tests/reset/clock_gate_cell.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  > "$out"/compile.log 2>&1
if [ $? -ne 0 ] || [ ! -s "$out"/sim.vvp ]; then
  grep -v 'sorry: ifnone\|warning' "$out"/compile.log | head -20
  fail "compile, see $out/compile.log"
fi

# each scenario at four phases of the reset edges against cfg_clk
failed=0
start=$(date +%s)
printf '%-9s %8s  %-6s %s\n' scenario phase result detail
for scenario in together alone running; do
  for phase_ps in 150 1900 3700 4950; do
    log="$out/${scenario}_${phase_ps}.log"
    timeout "${RESET_TIMEOUT:-300}" vvp -n "$out"/sim.vvp +scenario="$scenario" +phase_ps="$phase_ps" > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
      result=FAIL
      detail="time-out"
    elif [ $status -ne 0 ] || ! grep -q '^RESET \(PASS\|FAIL\)' "$log"; then
      result=FAIL
      detail="simulator exit $status"
    elif grep -q '^RESET PASS' "$log"; then
      result=PASS
      detail=$(grep 'unknown registers, ' "$log")
    else
      result=FAIL
      detail=$(grep 'unknown registers, ' "$log")
    fi
    [ $result = PASS ] || failed=1
    printf '%-9s %6d ps  %-6s %s\n' "$scenario" "$phase_ps" "$result" "$detail"
  done
done
echo "$(grep -vc " gate$" "$out"/registers.txt) register signals and $(grep -c " gate$" "$out"/registers.txt) clock-gate enables checked, simulation $(( $(date +%s) - start )) s, logs in $out"

if [ $failed -ne 0 ]; then
  first=$(grep -h -m 5 '^unknown after\|^ *[0-9]* *\(map_valid\|dec_valid\|reg_rdata\|cfg_ack\)' "$out"/*_*.log | sort -u | head -10)
  [ -z "$first" ] || echo "$first"
  fail "$(basename "$clock_gate")"
fi
echo "RESET PASS"
