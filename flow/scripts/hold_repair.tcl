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
  set untimed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![llength [lmap pattern $hold_cells {expr {[string match $pattern $master] ? 1 : [continue]}}]]} continue
    set name [$inst getName]
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set arrivals [lmap pin [list $output $input] edge {rise rise} {get_property $pin arrival_max_$edge}]
    lappend arrivals {*}[lmap pin [list $output $input] edge {fall fall} {get_property $pin arrival_max_$edge}]
    set slack [get_property $output slack_max]
    set slew [get_property $output slew_max]

    # a cell on a path that the case analysis leaves untimed
    if {[llength [lmap value [list {*}$arrivals $slack] {expr {abs($value) < 1e6 ? [continue] : $value}}]]} {
      incr untimed
      continue
    }
    lassign $arrivals output_rise input_rise output_fall input_fall
    set delay [expr {max($output_rise - $input_rise, $output_fall - $input_fall)}]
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
    puts "hold cells $label: none timed, $untimed untimed"
    return
  }
  puts [format "hold cells %s: %d timed, delay at SS mean %.1f ps, worst %.1f ps; least setup slack through them %.1f ps; worst output slew %.1f ps at %s; %d untimed" \
    $label $count [expr {$delay_sum / $count}] $delay_worst $slack_worst $slew_worst $where $untimed]
}

# Hold repair with a margin by class. The repair takes one margin, the least
# of them, and every endpoint of a class with a larger one gets the
# difference as hold uncertainty on its capture clock pin for the repair
# alone. A pin's uncertainty replaces the clock's, so the clock's own value
# (uncertainty_ps, the constraints' hold uncertainty) is added, and checked
# on the first such pin. The wider margins go to every endpoint within
# window_ps above the widest margin, not only to those under it before the
# repair: a hold cell on one branch of a net unloads its driver, and speeds
# the driver's other endpoints up by as much as 11 ps (trial top_lead48:
# u_process.out_data[7] went from 16.3 to 4.9 ps when the scan branch of
# its launch register's output got a hold cell, and the base margin of 6 ps
# was all that it had in the repair).
proc repair_hold_by_class {label margins default_ps uncertainty_ps window_ps regions hold_cells buffer max_slew_ps args} {
  set base $default_ps
  set widest $default_ps
  dict for {class margin} $margins {
    set base [expr {min($base, $margin)}]
    set widest [expr {max($widest, $margin)}]
  }

  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max [expr {$widest + $window_ps}]] {
    set class [hold_class $path $regions region regions]
    set margin [expr {[dict exists $margins $class] ? [dict get $margins $class] : $default_ps}]
    if {$margin <= $base} continue
    set end [get_full_name [get_property $path endpoint]]
    set clock_pin ""
    foreach name {CLK clk} {
      set found [get_pins -quiet [string range $end 0 [string last / $end]]$name]
      if {$found ne ""} {
        set clock_pin $found
        break
      }
    }
    if {$clock_pin eq ""} continue
    set key [get_full_name $clock_pin]
    if {![dict exists $pins $key] || [lindex [dict get $pins $key] 0] < $margin} {
      dict set pins $key [list $margin $end]
    }
  }

  set checked 0
  dict for {key entry} $pins {
    lassign $entry margin end
    set pin [get_pins $key]
    if {!$checked} {
      set before [get_property [get_pins $end] slack_min]
      set_clock_uncertainty -hold $uncertainty_ps $pin
      set after [get_property [get_pins $end] slack_min]
      if {abs($after - $before) > 0.01} {
        error "hold uncertainty at $key: slack of $end moved from $before to $after ps, so the constraints' hold uncertainty is not $uncertainty_ps ps"
      }
      set checked 1
    }
    set_clock_uncertainty -hold [expr {$uncertainty_ps + $margin - $base}] $pin
  }
  puts [format "hold margins %s: %g ps, wider on %d capture clock pins" $label $base [dict size $pins]]

  repair_hold_with_cells $label $hold_cells $buffer $max_slew_ps $base {*}$args

  dict for {key entry} $pins {
    unset_clock_uncertainty -hold [get_pins $key]
  }
}
