# The slew limit that a level's constraints hold on the whole design, in
# seconds. Its number is in the session's time unit, as read_sdc reads it.
proc design_slew_limit {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set values [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]\s*$} $text]
  if {[llength $values] != 2} {
    error "$sdc holds no single set_max_transition on the design"
  }
  return [sta::time_ui_sta [lindex $values 1]]
}

# seconds or farads for one unit of a Liberty file's header
proc liberty_unit {text pattern} {
  if {![regexp -nocase $pattern $text -> scale unit]} {
    error "no unit matching $pattern in the view's header"
  }
  set prefixes {"" 1.0 m 1e-3 u 1e-6 n 1e-9 p 1e-12 f 1e-15}
  set prefix [string tolower [string range $unit 0 end-1]]
  if {![dict exists $prefixes $prefix]} {
    error "unit $scale$unit is not understood"
  }
  return [expr {$scale * [dict get $prefixes $prefix]}]
}

# Headroom for the level above at each output: the Liberty max_capacitance
# of its driver at this corner less the load of the level's own wire and
# pins, which is the slack of the driver's capacitance check. In farads.
proc output_headroom {bterm} {
  set port [$bterm getName]
  if {[$bterm getNet] eq "NULL"} {
    error "output $port has no net"
  }
  set net [get_nets [[$bterm getNet] getName]]
  sta::redirect_string_begin
  report_check_types -max_capacitance -verbose -digits 6 -net $net
  set report [sta::redirect_string_end]
  if {![regexp {\nPin (\S+) [\^v]\s*\nmax capacitance\s+([-0-9.]+)\s*\ncapacitance\s+([-0-9.]+)} $report -> driver limit load]} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1 && [regexp {^TIE} [get_property [get_cells -of_objects $drivers] ref_name]]} {
      return [list "" [get_full_name $drivers]]
    }
    error "output $port has no capacitance check at its driver"
  }
  set headroom [sta::capacitance_ui_sta [expr {$limit - $load}]]
  if {$headroom <= 0} {
    error "output $port: driver $driver is already loaded to its limit"
  }
  return [list $headroom $driver]
}

# Writes the timing model to the view with max_transition on every input pin
# and max_capacitance on every output, in the model's own units.
# write_timing_model lists the supplies as plain inputs, and they get no
# limit.
proc write_view_limits {model view slew_limit} {
  set limits {}
  set headrooms {}
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      dict set limits $name [list max_transition $slew_limit]
    } else {
      lassign [output_headroom $bterm] headroom driver
      dict set limits $name [list max_capacitance $headroom]
      if {$headroom ne ""} {
        lappend headrooms $headroom
      }
    }
  }

  # The kit's tie cells have no max_capacitance, so a constant output takes
  # the smallest headroom of the driven outputs.
  if {![llength $headrooms]} {
    error "no output of the design has a driver with a capacitance limit"
  }
  set smallest [tcl::mathfunc::min {*}$headrooms]
  set tied 0
  dict for {name limit} $limits {
    if {$limit eq {max_capacitance {}}} {
      dict set limits $name [list max_capacitance $smallest]
      incr tied
    }
  }

  set file [open $model]
  set text [read $file]
  close $file
  set time_unit [liberty_unit $text {time_unit\s*:\s*"([0-9.]+)\s*([a-z]*s)"}]
  set capacitance_unit [liberty_unit $text {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([a-z]*f)\s*\)}]

  set lines {}
  set pin ""
  set written {}
  foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} continue
    if {$pin ne "" && [regexp {^(\s*)direction\s*:\s*(input|output)\s*;} $line -> indent direction]} {
      if {[dict exists $limits $pin]} {
        lassign [dict get $limits $pin] attribute value
        set unit [expr {$attribute eq "max_transition" ? $time_unit : $capacitance_unit}]
        lappend lines [format "%s%s : %.4f;" $indent $attribute [expr {$value / $unit}]]
        dict incr written $pin
      } elseif {$pin ni $supplies} {
        error "pin $pin of the view is not a signal port of the design"
      }
    }
    set pin ""
  }
  foreach name [dict keys $limits] {
    if {![dict exists $written $name] || [dict get $written $name] != 1} {
      error "port $name has no single pin group in $model"
    }
  }

  set file [open $view w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  file delete $model
  puts [format "limits %s: max_transition %.1f ps on %d inputs, max_capacitance %.2f to %.2f fF on %d outputs, %d of them tied" \
    [file tail $view] [expr {$slew_limit * 1e12}] [expr {[dict size $limits] - [llength $headrooms] - $tied}] \
    [expr {$smallest * 1e15}] [expr {[tcl::mathfunc::max {*}$headrooms] * 1e15}] [expr {[llength $headrooms] + $tied}] $tied]
}
