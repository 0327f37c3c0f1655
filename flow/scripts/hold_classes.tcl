# the clock net at every register's and macro's clock pin
proc clock_leaf_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {CLK clk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set groups [$inst getName] [[$iterm getNet] getName]
        break
      }
    }
  }
  return $groups
}

# class of a hold path from its start and end pins
proc hold_class {path regions unit units} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_ports -quiet [get_full_name $start]] ne ""} {
    return "from input ports"
  }
  if {[get_ports -quiet [get_full_name $end]] ne ""} {
    return "to output ports"
  }
  set start_inst [[sta::sta_to_db_inst [$start instance]] getName]
  set end_inst [[sta::sta_to_db_inst [$end instance]] getName]
  set end_cell [get_property [$end instance] ref_name]
  set start_cell [get_property [$start instance] ref_name]
  if {$end_cell eq "lde_strip"} {
    return "into partitions"
  }
  if {$start_cell eq "lde_strip"} {
    return "from partitions"
  }
  if {[string match fake* $end_cell]} {
    return "into srams"
  }
  if {[string match fake* $start_cell]} {
    return "from srams"
  }
  set kind [expr {[get_property $end lib_pin_name] eq "SI" ? "scan shift" : "functional"}]
  if {![dict exists $regions $start_inst] || ![dict exists $regions $end_inst]} {
    return "$kind, off the trunk"
  }
  if {[dict get $regions $start_inst] eq [dict get $regions $end_inst]} {
    return "$kind, within a $unit"
  }
  return "$kind, between $units"
}

# Hold endpoints under the margin at each corner, by class: count under 0
# and under the margin, worst slack, and the means of the capture clock's
# arrival and of the launch clock's arrival less the capture clock's. Regions
# map register names to the part of the clock tree that feeds them.
proc report_hold_classes {label margin_ps regions {unit region} {units regions}} {
  foreach corner [sta::scenes] {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin_ps]
    set stats {}
    foreach path $paths {
      set class [hold_class $path $regions $unit $units]
      set slack [sta::time_sta_ui [$path slack]]
      set capture [sta::time_sta_ui [$path target_clk_delay]]
      set skew [sta::time_sta_ui [$path clk_skew]]
      if {![dict exists $stats $class]} {
        dict set stats $class [list 0 0 1e9 0.0 0.0]
      }
      lassign [dict get $stats $class] under margin worst capture_sum skew_sum
      if {$slack < 0} {
        incr under
      }
      incr margin
      dict set stats $class [list $under $margin [expr {min($worst, $slack)}] \
        [expr {$capture_sum + $capture}] [expr {$skew_sum + $skew}]]
    }
    puts [format "hold classes %s %s, margin %g ps: %d endpoints" $label $corner $margin_ps [llength $paths]]
    dict for {class values} $stats {
      lassign $values under margin worst capture_sum skew_sum
      puts [format "  %-32s under 0: %5d  under margin: %5d  worst %7.1f ps  capture clock %6.1f ps  launch less capture %6.1f ps" \
        $class $under $margin $worst [expr {$capture_sum / $margin}] [expr {$skew_sum / $margin}]]
    }
  }
}

# hold slack of every endpoint within limit_ps at one corner, by class
proc hold_endpoints {corner limit_ps regions {unit region} {units regions}} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $limit_ps] {
    set name [get_full_name [get_property $path endpoint]]
    dict set endpoints $name [list [hold_class $path $regions $unit $units] [sta::time_sta_ui [$path slack]]]
  }
  return $endpoints
}

# Shift of hold slack from one set of endpoints to another, by class, over
# the endpoints found in both: count, mean and the worst loss.
proc report_hold_shift {label before after} {
  set stats {}
  dict for {name entry} $after {
    if {![dict exists $before $name]} continue
    lassign $entry class slack
    set shift [expr {$slack - [lindex [dict get $before $name] 1]}]
    if {![dict exists $stats $class]} {
      dict set stats $class [list 0 0.0 1e9 $name]
    }
    lassign [dict get $stats $class] count sum worst where
    if {$shift < $worst} {
      set worst $shift
      set where $name
    }
    dict set stats $class [list [incr count] [expr {$sum + $shift}] $worst $where]
  }
  puts "hold shift $label:"
  dict for {class values} $stats {
    lassign $values count sum worst where
    puts [format "  %-32s endpoints %5d  mean %6.1f ps  worst loss %6.1f ps at %s" \
      $class $count [expr {$sum / $count}] $worst $where]
  }
}
