# settings of flow/clackamas_lde/config.mk, plain assignments only
proc read_settings {path} {
  set settings {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    while {[string index $line end] eq "\\" && [gets $file next] >= 0} {
      set line "[string range $line 0 end-1] [string trim $next]"
    }
    if {[regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?=|:=|=)\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $file
  return $settings
}

proc setting {name} {
  global top_settings
  if {![dict exists $top_settings $name]} {
    error "setting $name is missing from $::env(TOP_CONFIG)"
  }
  return [dict get $top_settings $name]
}

set top_settings [read_settings $::env(TOP_CONFIG)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top_build $::env(TOP_BUILD)

suppress_message STA 1212
suppress_message PPL 70

# liberty, standard cells first so that the session takes their ps and fF
proc read_top_liberty {{corners {ss ff}}} {
  global platform_dir
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] {
          read_liberty -corner $corner $lib
        }
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
    set strip_lib $::env(STRIP_LIB_[string toupper $corner])
    if {[file exists $strip_lib]} {
      read_liberty -corner $corner $strip_lib
    } else {
      puts "note: no $strip_lib yet, so lde_strip is untimed at corner $corner"
    }
  }
}

# wire parasitics for estimates before routing
proc set_top_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # the platform gives M8 and M9 no resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc load_top_timing {{corners {ss ff}}} {
  read_top_liberty $corners
  read_sdc $::env(TOP_HOME)/constraints/clackamas_lde/func.sdc
  set_top_rc
  set_dont_use [setting TOP_DONT_USE]
  set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
}

proc dbu {um_value} {
  return [expr {round($um_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc write_stage {name} {
  global top_build
  write_db $top_build/$name.odb
  puts "wrote $top_build/$name.odb"
}

# a stage after the clock tree, with the port budgets counted from the
# tree's mean arrival
proc load_top_tree_stage {name {corners {ss ff}}} {
  global top_build
  read_db $top_build/$name.odb
  set ::clock_tree_built 1
  load_top_timing $corners
  set_wire_rc -clock -layer M5
}

# worst setup and hold slack and setup TNS at each corner, in ps
proc report_top_corners {label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $label $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  }
}

# Arrival at each partition's clock pin against the mean at the top's
# registers, and the worst slack of the paths into and out of each
# partition. The views fold the partition's own tree into their checks.
proc report_partition_clocks {} {
  foreach corner [sta::scenes] {
    set mean [mean_clock_arrival clk $corner]
    foreach pin [get_pins u_strip*/clk] {
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set arrival [sta::time_sta_ui [dict get $arrivals clk $corner]]
      puts [format "partition clock %s %s: %.1f ps, top registers' mean %.1f ps" \
        $corner [get_full_name $pin] $arrival $mean]
    }
  }
  foreach strip {u_strip0 u_strip1 u_strip2 u_strip3} {
    foreach {label paths} [list into [list -to [get_pins $strip/*]] \
                               out [list -from [get_pins $strip/*]]] {
      foreach side {max min} {
        set path [lindex [find_timing_paths {*}$paths -path_delay $side -group_path_count 1] 0]
        if {$path eq ""} continue
        puts [format "partition paths %s %s %s: %.1f ps" $strip $label $side [get_property $path slack]]
      }
    }
  }
}

# the partition's mean insertion delay, midway between the shortest and the
# longest clock path of its timing view
proc view_insertion_delay {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set values {}
  set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
      error "no $type in $path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
