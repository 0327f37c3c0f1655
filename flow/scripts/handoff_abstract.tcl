set dir $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corners {ss ff tt}
set failures 0

proc result {ok item detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures level
  puts "abstract $level: [expr {$failures ? "FAIL" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

# a nominal condition of a Liberty file, from its header
proc nominal {path name} {
  set file [open $path]
  set text [read $file 8192]
  close $file
  if {![regexp "\\m$name\\s*:\\s*(\[0-9.\]+)\\s*;" $text -> value]} {
    error "no $name in $path"
  }
  return [expr {double($value)}]
}

# technology, standard cells and the macros that the level places
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "lde_strip"} {
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
} else {
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $dir/lde_strip.lef
}
read_lef $dir/$level.lef

# abstract
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  result 0 "$level.lef" "no macro $level"
  finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set lef_pins {}
set supplies {}
set bare {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
  if {$shapes == 0} {
    lappend bare $name
  }
}
set blocked {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    dict set blocked [[$box getTechLayer] getName] 1
  }
}
result [expr {[$master getType] eq "BLOCK"}] "$level.lef class" [$master getType]
result [expr {[llength $bare] == 0 && [dict size $lef_pins] > 0}] "$level.lef pins" \
  [format "%d signal pins on %s, %d without a shape%s" [dict size $lef_pins] \
    [join [lsort [dict keys $pin_layers]] ","] [llength $bare] \
    [expr {[llength $bare] ? " ([lrange $bare 0 4])" : ""}]]
result [expr {[lsort $supplies] eq {VDD VSS}}] "$level.lef supplies" [join [lsort $supplies] ", "]
result [expr {[dict size $blocked] > 0}] "$level.lef obstructions" [join [lsort [dict keys $blocked]] ","]
puts [format "size %s %.3f %.3f" $level $width $height]
result [expr {$width > 0 && $height > 0}] "$level.lef size" [format "%.3f x %.3f um" $width $height]

# Direction and pin limits of every pin group in a Liberty view, and its
# time and capacitance units in seconds and farads. Only attributes directly
# in the pin group count, not those of its timing groups.
proc pin_limits {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set units {}
  foreach {name pattern} {time {time_unit\s*:\s*"([0-9.]+)\s*([a-z]*)s"\s*;} \
                          capacitance {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([a-z]*)f\s*\)}} {
    if {![regexp -nocase $pattern $text -> scale prefix]} {
      error "no $name unit in $path"
    }
    set prefix [string tolower $prefix]
    set prefixes {"" 1.0 m 1e-3 u 1e-6 n 1e-9 p 1e-12 f 1e-15}
    if {![dict exists $prefixes $prefix]} {
      error "$name unit $scale$prefix of $path is not understood"
    }
    dict set units $name [expr {$scale * [dict get $prefixes $prefix]}]
  }
  set pins {}
  set depth 0
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $depth
      dict set pins $pin {}
    } elseif {$pin ne "" && $depth == $pin_depth + 1
              && [regexp {^\s*(direction|max_transition|max_capacitance)\s*:\s*([^;]+?)\s*;} $line -> key value]} {
      dict set pins $pin $key $value
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
  }
  return [list $units $pins]
}

# timing views of every corner against the abstract and the kit's own corner
define_corners {*}$corners
foreach corner $corners {
  set view $dir/${level}_$corner.lib
  read_liberty -corner $corner $view
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    result 0 "${level}_$corner.lib" "no cell $level in library ${level}_$corner"
    continue
  }
  # write_timing_model lists the supplies as plain inputs, so they are left
  # out of the comparison
  set lib_pins {}
  foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
    set name [get_property $pin name]
    if {[$pin is_bus] || $name in $supplies} continue
    dict set lib_pins $name [get_property $pin direction]
  }
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      lappend missing $name
    } elseif {[dict get $lib_pins $name] ne $direction} {
      lappend turned "$name [dict get $lib_pins $name]"
    }
  }
  foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} {
      lappend extra $name
    }
  }
  result [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}] "${level}_$corner.lib pins" \
    [format "%d ports, LEF pins missing %d%s, ports beyond the LEF %d%s, directions differing %d%s" \
      [dict size $lib_pins] [llength $missing] [expr {[llength $missing] ? " ([lrange $missing 0 4])" : ""}] \
      [llength $extra] [expr {[llength $extra] ? " ([lrange $extra 0 4])" : ""}] \
      [llength $turned] [expr {[llength $turned] ? " ([lrange $turned 0 4])" : ""}]]

  # limits at the level above: max_transition on every input, max_capacitance
  # on every output, each a positive number
  if {[catch {pin_limits $view} parsed]} {
    result 0 "${level}_$corner.lib limits" $parsed
  } else {
    lassign $parsed units pins
    set figures {max_transition {} max_capacitance {}}
    set lacking {max_transition {} max_capacitance {}}
    dict for {name attributes} $pins {
      if {$name in $supplies} continue
      set key max_capacitance
      if {[dict exists $attributes direction] && [dict get $attributes direction] eq "input"} {
        set key max_transition
      }
      set value [expr {[dict exists $attributes $key] ? [dict get $attributes $key] : ""}]
      if {[string is double -strict $value] && $value > 0} {
        dict lappend figures $key $value
      } else {
        dict lappend lacking $key $name
      }
    }
    set parts {}
    foreach {key unit scale label} {max_transition time 1e12 ps max_capacitance capacitance 1e15 fF} {
      set values [dict get $figures $key]
      set missing [dict get $lacking $key]
      set factor [expr {[dict get $units $unit] * $scale}]
      if {[llength $values]} {
        lappend parts [format "%s %.1f to %.1f %s on %d pins" $key [expr {[tcl::mathfunc::min {*}$values] * $factor}] \
          [expr {[tcl::mathfunc::max {*}$values] * $factor}] $label [llength $values]]
      }
      if {[llength $missing]} {
        lappend parts [format "%d pins without %s (%s)" [llength $missing] $key [lrange $missing 0 4]]
      }
    }
    set complete [expr {![llength [concat {*}[dict values $lacking]]] && [llength [concat {*}[dict values $figures]]]}]
    result $complete "${level}_$corner.lib limits" [join $parts ", "]
  }

  set kit $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_[string toupper $corner]_nldm_220123.lib
  set condition {}
  set same 1
  foreach name {nom_voltage nom_temperature} {
    set value [nominal $view $name]
    lappend condition $value
    if {abs($value - [nominal $kit $name]) > 1e-6} {
      set same 0
    }
  }
  result $same "${level}_$corner.lib condition" \
    [format "%.2f V, %.0f C%s" {*}$condition [expr {$same ? ", as the kit's $corner" : ", not the kit's $corner"}]]
}

finish
