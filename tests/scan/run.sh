#!/bin/bash
# usage: tests/scan/run.sh strip STRIP_NETLIST OUT_DIR
#        tests/scan/run.sh top TOP_NETLIST STRIP_NETLIST OUT_DIR
set -u

here=$(cd "$(dirname "$0")/../.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

usage() {
  echo "usage: $0 strip STRIP_NETLIST OUT_DIR | top TOP_NETLIST STRIP_NETLIST OUT_DIR"
  exit 2
}

level=${1:-}
case "$level" in
  strip)
    [ $# -eq 3 ] || usage
    netlists=("$2")
    out=$3
    top=lde_strip
    ;;
  top)
    [ $# -eq 4 ] || usage
    netlists=("$2" "$3")
    out=$4
    top=clackamas_lde
    ;;
  *)
    usage
    ;;
esac

# inputs
combinational=("$kit"/asap7sc7p5t_AO_RVT_TT_201020.v "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v
  "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$kit"/empty.v)
macros=("$here"/sim/fakeregfile_128x64.v "$here"/sim/fakeram_256x64.v)
for file in "${netlists[@]}" "${combinational[@]}" "${macros[@]}" "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$here"/tests/scan/scan_cells.v "$here"/tests/scan/scan_shift_tb.sv "$here"/tests/scan/scan_chains.py; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.log "$out"/chains.txt "$out"/table.txt "$out"/sim.vvp

# chains from the SI and QN connections
python3 "$here"/tests/scan/scan_chains.py --top "$top" \
  --models "$kit"/asap7sc7p5t_*_RVT_TT_*.v "${macros[@]}" -- "${netlists[@]}" > "$out"/chains.txt 2> "$out"/trace.log
trace_status=$?
if [ $trace_status -ne 0 ] && [ $trace_status -ne 3 ]; then
  cat "$out"/trace.log
  fail "chain trace stopped"
fi
awk '!/^#/ { print $1, $3, $4 }' "$out"/chains.txt > "$out"/table.txt
chains=$(wc -l < "$out"/table.txt)
[ "$chains" -gt 0 ] || fail "no scan chain in $top"

# The kit's Verilog models exist only in RVT, so the simulation copy of each
# netlist takes every flavour to RVT and leaves out fill and tap cells.
sim_netlists=()
for netlist in "${netlists[@]}"; do
  copy="$out/$(basename "$netlist" .v)_$(basename "$(dirname "$netlist")")_sim.v"
  sed -E -e '/^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$/d' \
    -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$copy" || fail "cannot copy $netlist"
  sim_netlists+=("$copy")
done

# the block under test behind uniform scan ports, other inputs held low
if [ "$level" = strip ]; then
  cat > "$out"/scan_dut.sv <<'EOF'
module scan_dut #(parameter int CHAINS = 4) (
  input  logic              clk,
  input  logic              cfg_clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output wire  [CHAINS-1:0] scan_out
);

  lde_strip dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .pix_valid (1'b0),
    .pix_data  ('0),
    .reg_valid (1'b0),
    .reg_write (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_rdata (),
    .dec_valid (),
    .dec_first (),
    .dec_row   (),
    .dec_col   (),
    .dec_level (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
EOF
else
  cat > "$out"/scan_dut.sv <<'EOF'
module scan_dut #(parameter int CHAINS = 21) (
  input  logic              clk,
  input  logic              cfg_clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output wire  [CHAINS-1:0] scan_out
);

  clackamas_lde dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (1'b0),
    .cfg_rst_n (1'b0),
    .pix_valid ('0),
    .pix_data  ('0),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  ('0),
    .cfg_wdata ('0),
    .cfg_ack   (),
    .cfg_rdata (),
    .map_valid (),
    .map_last  (),
    .map_data  (),
    .map_ready (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
EOF
fi

# four-state simulation, zero delay except the scan flip-flops' own
iverilog -g2012 -o "$out"/sim.vvp -s scan_shift_tb -P scan_shift_tb.CHAINS="$chains" \
  "$here"/tests/scan/scan_shift_tb.sv "$out"/scan_dut.sv "${sim_netlists[@]}" \
  "$here"/tests/scan/scan_cells.v "${combinational[@]}" "${macros[@]}" > "$out"/compile.log 2>&1
compile_status=$?
if [ $compile_status -ne 0 ] || [ ! -s "$out"/sim.vvp ]; then
  grep -v 'warning' "$out"/compile.log | head -20
  fail "compile, see $out/compile.log"
fi

start=$(date +%s)
timeout "${SCAN_TIMEOUT:-2400}" vvp -n "$out"/sim.vvp +chains="$out"/table.txt +seed="${SCAN_SEED:-1}" > "$out"/sim.log 2>&1
sim_status=$?
seconds=$(( $(date +%s) - start ))
[ $sim_status -ne 124 ] || fail "time-out after $seconds s"
[ $sim_status -eq 0 ] || { tail -20 "$out"/sim.log; fail "simulator exit $sim_status"; }
grep -q '^SCAN \(PASS\|FAIL\)' "$out"/sim.log || { tail -20 "$out"/sim.log; fail "simulation gave no verdict"; }

# one line a chain: trace and shift must both pass
printf '%-6s %-8s %7s %9s  %-6s %-6s %s\n' chain clock length inverted shift result trace
awk -v log_file="$out"/sim.log '
  BEGIN {
    while ((getline line < log_file) > 0) {
      split(line, field, " ")
      if (field[1] == "chain")
        shift[field[2]] = field[length(field)]
    }
  }
  /^#/ {
    notes = notes "\n" $0
    if ($0 ~ /off every chain|not tied low/)
      failed = 1
    next
  }
  {
    status = $5
    for (i = 6; i <= NF; i++)
      status = status " " $i
    result = (status == "ok" && shift[$1] == "PASS") ? "PASS" : "FAIL"
    if (result == "FAIL")
      failed = 1
    printf "%-6s %-8s %7d %9d  %-6s %-6s %s\n", $1, $2, $3, $4, (shift[$1] == "" ? "none" : shift[$1]), result, status
  }
  END {
    if (notes != "")
      print substr(notes, 2)
    exit failed
  }
' "$out"/chains.txt
table_status=$?

echo "simulation $seconds s, $(grep -c . "$out"/table.txt) chains, log $out/sim.log"
if [ $table_status -ne 0 ] || ! grep -q '^SCAN PASS' "$out"/sim.log; then
  fail "$level $(basename "${netlists[0]}")"
fi
echo "SCAN PASS $level $(basename "${netlists[0]}")"
