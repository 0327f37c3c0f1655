set dir $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corners {ss ff tt}
set item "$level $mode"
set failures 0

proc result {ok detail} {
  global failures item
  puts "[expr {$ok ? "PASS" : "FAIL"}] timing $item: $detail"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures item
  puts "timing $item: [expr {$failures ? "FAIL" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

# output of a timer command, for parsing
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# a slack or TNS in ps, or "none" where no path set it
proc ps {seconds} {
  set value [sta::time_sta_ui $seconds]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  return [format %.1f $value]
}

# kit cells and macros of every corner, and at the top the partition's own
# views from the hand-off
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
    }
  }
  # the macros have only a typical view, read at every corner
  if {$level eq "lde_strip"} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  } else {
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $dir/lde_strip_$corner.lib
  }
}

# netlist, where fill and tap cells have no timing view
read_verilog $dir/$level.v
set linked [captured {link_design $level}]
foreach line [split $linked "\n"] {
  if {![regexp {module (FILLER|TAPCELL|DECAP)\S* not found} $line] && [string trim $line] ne ""} {
    result 0 "link: $line"
  }
}
set instances [llength [get_cells *]]
set physical [llength [get_cells -quiet -filter "ref_name =~ FILLER* || ref_name =~ TAPCELL* || ref_name =~ DECAP*" *]]
result [expr {$instances > 0}] "netlist: $instances instances, $physical of them physical only"
if {$level eq "clackamas_lde"} {
  set names {}
  foreach cell [get_cells -quiet -filter "ref_name == lde_strip" *] {
    if {[get_lib_cells -quiet -of_objects $cell] ni {"" NULL}} {
      lappend names [get_full_name $cell]
    }
  }
  set names [lsort $names]
  result [expr {$names eq {u_strip0 u_strip1 u_strip2 u_strip3}}] "partitions linked to the lde_strip views: $names"
}
if {$failures} {
  finish
}

# parasitics of every corner
foreach corner $corners {
  set message [captured {read_spef -corner $corner $dir/$level.spef}]
  if {[string trim $message] ne ""} {
    result 0 "parasitics $corner: [lindex [split [string trim $message] "\n"] 0]"
  }
}

# A driver without parasitics passes when it drives nothing (an unread input,
# a dummy clock load) or when it is a tie cell.
proc load_count {pin} {
  if {[get_ports -quiet [get_full_name $pin]] eq $pin} {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set count 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {$other ne $pin && [get_property $other direction] ne "output"} {
      incr count
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {$port ne $pin && [get_property $port direction] eq "output"} {
      incr count
    }
  }
  return $count
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
set section ""
set counts {}
set unexplained {}
set idle 0
foreach line [split [string trimright $annotation] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set tie 0
    if {$pin ne "" && [get_ports -quiet $name] eq ""} {
      set tie [regexp {^TIE} [get_property [get_cells -of_objects $pin] ref_name]]
    }
    if {$section eq "unannotated" && $pin ne "" && ($tie || [load_count $pin] == 0)} {
      incr idle
    } else {
      lappend unexplained $name
    }
  } elseif {[regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    result 0 "annotation: unparsed line '$line'"
  }
}
if {[dict size $counts] != 2} {
  result 0 "annotation: the driver counts were not read"
} else {
  result [expr {[llength $unexplained] == 0}] [format \
    "parasitics: %d drivers unannotated, %d partly; %d of them drive nothing or tie%s" \
    [dict get $counts unannotated] [dict get $counts "partially unannotated"] $idle \
    [expr {[llength $unexplained] ? ", not [lrange $unexplained 0 4]" : ""}]]
}

# The mode's hand-off constraints, read as the level above reads them. Any
# message means that a constraint did not apply.
set message [captured {read_sdc $dir/${level}_$mode.sdc}]
if {[string trim $message] ne ""} {
  foreach line [lrange [split [string trim $message] "\n"] 0 4] {
    result 0 "constraints: $line"
  }
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
set idle_clocks {}
foreach clock $clocks {
  if {![llength [all_registers -clock $clock]]} {
    lappend idle_clocks $clock
  }
}
result [expr {[llength $clocks] && ![llength $idle_clocks]}] \
  "clocks [join $clocks ", "], [expr {[llength $idle_clocks] ? "none reaching a register: $idle_clocks" : "each reaching registers"}]"

# once through the timer at every corner
set setup_report [captured {report_checks -path_delay max -group_path_count 1 -format end}]
set hold_report [captured {report_checks -path_delay min -group_path_count 1 -format end}]
puts $setup_report
puts $hold_report
foreach {side report} [list setup $setup_report hold $hold_report] {
  if {![regexp {\(MET\)|\(VIOLATED\)} $report] || [string match "*No paths found*" $report]} {
    result 0 "no $side path was reported"
  }
}
set tns [captured {report_tns -max -digits 1}]
puts $tns
if {![regexp {tns max (-?[0-9.]+)} $tns -> total]} {
  result 0 "report_tns gave no figure"
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set figures [list [ps [sta::worst_slack_scene $scene max]] \
    [ps [sta::total_negative_slack_scene_cmd $scene max]] [ps [sta::worst_slack_scene $scene min]]]
  result [expr {"none" ni $figures}] [format "%s: setup wns %s ps, tns %s ps, hold wns %s ps" $corner {*}$figures]
}
set findings {}
foreach line [split [captured {check_setup}] "\n"] {
  if {[regexp {^Warning: There (?:are|is) (.*)\.$} [string trim $line] -> finding]} {
    lappend findings $finding
  } elseif {[string trim $line] ne ""} {
    lappend findings [string trim $line]
  }
}
if {[llength $findings]} {
  puts "note timing $item: check_setup finds [join $findings ", "]"
}

# Unconstrained endpoints, counted as flat timing counts them: a clock gate's
# SE pin left free while shifting is counted apart. Both counts must equal
# those of flat timing in the same mode for this level, at both corners.
set endpoints 0
set gate_enables 0
foreach line [split [captured {check_setup -verbose -unconstrained_endpoints}] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$mode eq "shift" && $pin ne "" && [get_property $pin name] eq "SE"
      && [regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr gate_enables
  } else {
    incr endpoints
  }
}
set flat_levels [expr {$level eq "lde_strip" ? {u_strip0 u_strip1 u_strip2 u_strip3} : {clackamas_lde}}]
set differ {}
foreach corner {SS FF} {
  set path $::env(HANDOFF_FLAT)/${mode}_$corner.rpt
  if {![file isfile $path]} {
    lappend differ "no flat timing report $path"
    continue
  }
  set file [open $path]
  set text [read $file]
  close $file
  foreach {label count} [list "unconstrained endpoints" $endpoints "clock gate SE pins left free" $gate_enables] {
    if {![regexp -line "^$label by level: (.*)$" $text -> figures]} {
      lappend differ "no line '$label by level' in $path"
      continue
    }
    set flat [dict create {*}[string map {, ""} $figures]]
    foreach flat_level $flat_levels {
      if {![dict exists $flat $flat_level]} {
        lappend differ "no $flat_level in '$label by level' of $path"
      } elseif {[dict get $flat $flat_level] != $count} {
        lappend differ "$label $count here, [dict get $flat $flat_level] in flat timing $mode $corner at $flat_level"
      }
    }
  }
}
result [expr {![llength $differ]}] [format "unconstrained endpoints %d, clock gate SE pins left free %d, %s" \
  $endpoints $gate_enables [expr {[llength $differ] ? [join [lrange $differ 0 2] "; "] : "as in flat timing at SS and FF"}]]

# the level's own timing views against its netlist ports
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
foreach corner $corners {
  read_liberty -corner $corner $dir/${level}_$corner.lib
  set differ {}
  set count 0
  foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
    set name [get_property $pin name]
    if {[$pin is_bus] || $name in {VDD VSS}} continue
    incr count
    if {![dict exists $ports $name] || [dict get $ports $name] ne [get_property $pin direction]} {
      lappend differ $name
    }
  }
  result [expr {$count == [dict size $ports] && ![llength $differ]}] \
    [format "%s_%s.lib: %d ports against %d of the netlist%s" $level $corner $count [dict size $ports] \
      [expr {[llength $differ] ? ", differing [lrange $differ 0 4]" : ""}]]
}

finish
