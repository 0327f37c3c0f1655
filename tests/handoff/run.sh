#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=$root/tests/cases/handoff
good=$(cd "${1:-$root/build/handoff}" && pwd) || exit 1
work=${2:-$root/build/handoff_cases}
python=${PYTHON_EXE:-python3}

# the bad cases start from views that passed their own readback
if ! tail -n 1 "$good/readback.txt" 2>/dev/null | grep -q '^handoff readback: PASS'; then
  echo "MISS $good has no passing readback.txt, so there is nothing to break"
  exit 1
fi
views=$(sed -n 's/^PASS present \([^:]*\):.*/\1/p' "$good/readback.txt")

passed=0
failed=0

# case, views, change (replace by a case file, remove, swap with another
# view, sed, python), its input, the failure that it must give
while read -r name targets change input pattern; do
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  for other in $views; do
    ln -s "$good/$other" "$folder/$other"
  done
  same=0
  for view in ${targets//,/ }; do
    rm -f "$folder/$view"
    case $change in
      replace) cp "$cases/$input" "$folder/$view" ;;
      remove) ;;
      swap) ln -s "$good/$input" "$folder/$view" ;;
      sed) sed -f "$cases/$input" "$good/$view" > "$folder/$view" ;;
      python) "$python" "$cases/$input" "$good/$view" "$folder/$view" ;;
    esac
    if [ -e "$folder/$view" ] && cmp -s "$good/$view" "$folder/$view"; then
      same=1
    fi
  done
  if [ $same -eq 1 ]; then
    failed=$((failed + 1))
    echo "MISS $name: $input left a view as it was"
    continue
  fi
  bash "$root/flow/scripts/handoff_readback.sh" "$folder" > "$folder/output.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$folder/readback.txt"; then
    passed=$((passed + 1))
    echo "ok   $name: $(grep -m1 -E "$pattern" "$folder/readback.txt")"
  else
    failed=$((failed + 1))
    echo "MISS $name: exit $status, no line matching '$pattern' in $folder/readback.txt"
  fi
done <<'CASES'
empty_liberty      lde_strip_ss.lib        replace empty.lib              ^FAIL present lde_strip_ss.lib: empty
missing_spef       clackamas_lde.spef      remove  -                      ^FAIL present clackamas_lde.spef: missing
sdc_procedure      clackamas_lde_func.sdc  sed     sdc_procedure.sed      ^FAIL sdc clackamas_lde_func.sdc: needs more than itself
sdc_other_level    clackamas_lde_shift.sdc swap    lde_strip_shift.sdc    ^FAIL sdc clackamas_lde_shift.sdc: current_design
lef_pin            lde_strip.lef           sed     lef_pin.sed            ^FAIL lde_strip_ss.lib pins: .*LEF pins missing 1 \(dec_ready\), ports beyond the LEF 1 \(dec_valid\)
liberty_pin        clackamas_lde_tt.lib    sed     liberty_pin.sed        ^FAIL clackamas_lde_tt.lib pins: .*LEF pins missing 1 \(map_last\)
liberty_corner     lde_strip_ff.lib        swap    lde_strip_ss.lib       ^FAIL lde_strip_ff.lib: no cell lde_strip in library lde_strip_ff
liberty_condition  lde_strip_tt.lib        sed     liberty_condition.sed  ^FAIL lde_strip_tt.lib condition: 0.70 V, 100 C, not the kit's tt
lef_size           lde_strip.lef           sed     lef_size.sed           ^FAIL lde_strip.gds outline: .* LEF size 92.016 x 100.080 um
gds_top_cell       clackamas_lde.gds       swap    lde_strip.gds          ^FAIL clackamas_lde.gds top cell: lde_strip
gds_not_stream     lde_strip.gds           replace not_stream.gds         ^FAIL gds lde_strip: exit 1
gds_hollow         lde_strip.gds           python  hollow_gds.py          ^FAIL lde_strip.gds layers: .* except M1 drawing
sdc_port           lde_strip_shift.sdc     sed     sdc_port.sed           ^FAIL timing lde_strip shift: constraints: .*clock
spef_net           lde_strip.spef          sed     spef_net.sed           ^FAIL timing lde_strip func: parasitics
netlist_partition  clackamas_lde.v         sed     netlist_partition.sed  ^FAIL timing clackamas_lde func: (link|partitions)
port_renamed       clackamas_lde.lef,clackamas_lde_ss.lib,clackamas_lde_ff.lib,clackamas_lde_tt.lib sed port_renamed.sed ^FAIL timing clackamas_lde func: clackamas_lde_ss.lib: 421 ports against 421 of the netlist, differing map_end
liberty_transition lde_strip_ff.lib        sed     liberty_transition.sed ^FAIL lde_strip_ff.lib limits: .*1 pins without max_transition \(pix_valid\)
liberty_capacitance clackamas_lde_tt.lib   sed     liberty_capacitance.sed ^FAIL clackamas_lde_tt.lib limits: .*1 pins without max_capacitance \(map_last\)
sdc_shift_port     lde_strip_shift.sdc     sed     sdc_shift_port.sed     ^FAIL timing lde_strip shift: unconstrained endpoints [1-9][0-9]*, .*in flat timing shift
CASES

echo "$passed cases failed as they must, $failed missed"
[ $failed -eq 0 ]
