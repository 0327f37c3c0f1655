# instances of the hold repair, by master
proc hold_cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc hold_cell_total {masters} {
  set total 0
  dict for {master count} $masters {
    incr total $count
  }
  return $total
}

# Hold repair with the kit's hold cells. HB1xp67 to HB4xp67 fall under the
# platform's *xp* pattern, which leaves BUFx2 (13 to 19 ps at FF) as the only
# hold buffer, so they are allowed here and in no other repair. They drive
# weakly (HB4xp67 at SS: 208 ps at 11.5 fF, 405 ps at 23 fF), so a hold cell
# whose output slew at SS passes max_slew_ps becomes a buffer of its own Vt.
# A second pass with buffers alone mends what that leaves, and the endpoints
# where a hold cell would cost the setup margin.
proc repair_hold_with_cells {label hold_cells buffer max_slew_ps margin_ps args} {
  set before [hold_cell_masters]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin_ps {*}$args
  set_dont_use $hold_cells

  set replaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]]} continue
    if {![llength [lmap pattern $hold_cells {expr {[string match $pattern $master] ? 1 : [continue]}}]]} continue
    set slew [get_property [get_pins [$inst getName]/Y] slew_max]
    if {$slew <= $max_slew_ps} continue
    regexp {(_ASAP7_75t_[A-Z]+)$} $master -> suffix
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$buffer$suffix] 0]
    incr replaced
  }
  repair_timing -hold -hold_margin $margin_ps {*}$args

  set after [hold_cell_masters]
  set added {}
  dict for {master count} $after {
    set old [expr {[dict exists $before $master] ? [dict get $before $master] : 0}]
    if {$count != $old} {
      lappend added "$master [expr {$count - $old}]"
    }
  }
  puts [format "hold cells %s: %d new (%s), %d over %g ps at SS made %s" $label \
    [expr {[hold_cell_total $after] - [hold_cell_total $before]}] [join $added {, }] \
    $replaced $max_slew_ps $buffer]
  report_hold_cells $label $hold_cells
}

# The hold cells' delay at SS against the setup slack of the paths through
# them, and their worst output slew at SS.
proc report_hold_cells {label hold_cells} {
  set count 0
  set delay_sum 0.0
  set delay_worst 0.0
  set slack_worst 1e9
  set slew_worst 0.0
  set where ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![llength [lmap pattern $hold_cells {expr {[string match $pattern $master] ? 1 : [continue]}}]]} continue
    set name [$inst getName]
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set delay [expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise], \
      [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}]
    set slack [get_property $output slack_max]
    set slew [get_property $output slew_max]
    incr count
    set delay_sum [expr {$delay_sum + $delay}]
    set delay_worst [expr {max($delay_worst, $delay)}]
    set slack_worst [expr {min($slack_worst, $slack)}]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set where $name
    }
  }
  if {$count == 0} {
    puts "hold cells $label: none placed"
    return
  }
  puts [format "hold cells %s: %d, delay at SS mean %.1f ps, worst %.1f ps; least setup slack through them %.1f ps; worst output slew %.1f ps at %s" \
    $label $count [expr {$delay_sum / $count}] $delay_worst $slack_worst $slew_worst $where]
}
