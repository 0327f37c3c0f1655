#!/usr/bin/env bash
set -u
dir=$(cd "${1:?usage: handoff_readback.sh HANDOFF_FOLDER [SUMMARY]}" && pwd) || exit 1
summary=${2:-$dir/readback.txt}
scripts=$(cd "$(dirname "$0")" && pwd)
# flat timing's reports of the same build, whose unconstrained endpoints the
# timing read-back compares with its own
flat=${HANDOFF_FLAT:-$(cd "$scripts/../.." && pwd)/build/flat_timing}
: "${FLOW_HOME:?FLOW_HOME must name the flow with the ASAP7 platform}"
python=${PYTHON_EXE:-python3}
logs=$dir/logs
mkdir -p "$logs"

levels="lde_strip clackamas_lde"
corners="ss ff tt"
modes="func shift"
views=()
for level in $levels; do
  views+=("$level.gds" "$level.lef")
  for corner in $corners; do
    views+=("${level}_$corner.lib")
  done
  views+=("$level.v" "$level.spef")
  for mode in $modes; do
    views+=("${level}_$mode.sdc")
  done
done

: > "$summary"
failed=0
say() {
  echo "$1" | tee -a "$summary"
  case $1 in
    FAIL*) failed=$((failed + 1)) ;;
  esac
}

finish() {
  if [ $failed -eq 0 ]; then
    say "handoff readback: PASS, ${#views[@]} views"
  else
    say "handoff readback: FAIL, $failed problems"
  fi
  exit $((failed > 0))
}

# Warnings and errors in a tool log, except those on the kit's own libraries
# (timing groups and arcs that differ between its corners, a macro library
# read at every corner) and the fill and tap cells that have no timing view.
complaints() {
  grep -E '^(\[(WARNING|ERROR)|(Warning|Error)( [0-9]+)?:)' "$1" \
    | grep -vE '/platforms/asap7/lib/|cell asap7sc7p5t_\S+ .* not found in cell asap7sc7p5t_|module (FILLER|TAPCELL|DECAP)\S* not found'
}

# a tool run's own PASS and FAIL lines, then its exit, log and final line
judge() {
  local name=$1 status=$2 log=$3 final=$4
  while read -r line; do
    say "$line"
  done < <(grep -E '^(PASS|FAIL|note) ' "$log")
  while read -r line; do
    say "FAIL $name: $line"
  done < <(complaints "$log" | head -n 5)
  if [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    say "FAIL $name: exit $status, $(tail -n 1 "$log")"
  elif [ "$status" -eq 0 ] && ! grep -qx "$final" "$log"; then
    say "FAIL $name: no line '$final' in $log"
  fi
}

say "hand-off views of clackamas_lde and lde_strip in $dir, flat timing reports in $flat"
say "tools: OpenROAD $(openroad -version 2>&1 | head -n 1 | xargs), OpenSTA $(sta -version 2>&1 | head -n 1 | xargs), KLayout $("$python" -c 'import klayout.db; print(klayout.__version__)' 2>&1 | tail -n 1)"

# every view present and not empty
for view in "${views[@]}"; do
  if [ ! -e "$dir/$view" ]; then
    say "FAIL present $view: missing"
  elif [ ! -s "$dir/$view" ]; then
    say "FAIL present $view: empty"
  else
    say "PASS present $view: $(stat -L -c %s "$dir/$view") bytes, md5 $(md5sum < "$dir/$view" | cut -d' ' -f1)"
  fi
done
[ $failed -eq 0 ] || finish

# The constraints must read without the signoff procedures, on the level that
# they name.
for level in $levels; do
  for mode in $modes; do
    sdc=$dir/${level}_$mode.sdc
    design=$(sed -n 's/^current_design \([^ ]*\)$/\1/p' "$sdc")
    outside=$(grep -nE '^\s*source\b|clock_arrival|mean_arrival|\$::env' "$sdc" | head -n 1)
    if [ -n "$outside" ]; then
      say "FAIL sdc ${level}_$mode.sdc: needs more than itself, line $outside"
    elif [ "$design" != "$level" ]; then
      say "FAIL sdc ${level}_$mode.sdc: current_design is '${design}', not $level"
    else
      say "PASS sdc ${level}_$mode.sdc: self-contained, $(grep -c '^create_clock' "$sdc") clocks, current_design $level"
    fi
  done
done
[ $failed -eq 0 ] || finish

# abstracts and timing views in OpenROAD
declare -A status
for level in $levels; do
  HANDOFF_DIR=$dir HANDOFF_LEVEL=$level openroad -no_init -no_splash -exit -threads 1 \
    "$scripts/handoff_abstract.tcl" > "$logs/abstract_$level.log" 2>&1 &
  status[$level]=$!
done
for level in $levels; do
  wait "${status[$level]}"
  judge "abstract $level" $? "$logs/abstract_$level.log" "abstract $level: PASS"
done
[ $failed -eq 0 ] || finish

# layouts in KLayout, against the abstracts' size and each level's metals
for level in $levels; do
  read -r width height < <(sed -n "s/^size $level //p" "$logs/abstract_$level.log")
  case $level in
    lde_strip) metals=1-5 ;;
    clackamas_lde) metals=1-9 ;;
  esac
  "$python" "$scripts/handoff_gds.py" "$dir/$level.gds" "$level" "$width" "$height" $metals \
    "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp" > "$logs/gds_$level.log" 2>&1
  judge "gds $level" $? "$logs/gds_$level.log" "gds $level: PASS"
done
[ $failed -eq 0 ] || finish

# each level's netlist, parasitics and constraints in OpenSTA, one mode a run
for level in $levels; do
  for mode in $modes; do
    HANDOFF_DIR=$dir HANDOFF_FLAT=$flat HANDOFF_LEVEL=$level HANDOFF_MODE=$mode sta -no_init -no_splash -threads 1 -exit \
      "$scripts/handoff_timing.tcl" > "$logs/timing_${level}_$mode.log" 2>&1 &
    status[$level.$mode]=$!
  done
done
for level in $levels; do
  for mode in $modes; do
    wait "${status[$level.$mode]}"
    judge "timing $level $mode" $? "$logs/timing_${level}_$mode.log" "timing $level $mode: PASS"
  done
done
finish
