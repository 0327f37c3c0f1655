set started [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set strips {u_strip0 u_strip1 u_strip2 u_strip3}

file mkdir [file dirname $::env(FLAT_REPORT)]
set report [open $::env(FLAT_REPORT) w]
set failures {}

proc out {text} {
  puts $text
  puts $::report $text
}

proc fail {reason} {
  lappend ::failures $reason
  out "fail: $reason"
}

proc finish {} {
  out "run time [expr {[clock seconds] - $::started}] s"
  if {[llength $::failures]} {
    out "flat_timing $::mode $::corner: FAIL, [llength $::failures] problems"
    close $::report
    exit 1
  }
  out "flat_timing $::mode $::corner: PASS"
  close $::report
  exit 0
}

# output of a timer command as a string, for the report and for parsing
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

suppress_msg 1212

# inputs
out "flat timing of clackamas_lde over four copies of lde_strip, mode $mode, corner $corner"
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
  finish
}
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
# both macros have only a typical view, read at every corner and derated by the SDC
lappend libraries $platform_dir/lib/NLDM/fakeregfile_128x64.lib $platform_dir/lib/NLDM/fakeram_256x64.lib

set sdc_files [concat [list $::env(FLAT_SDC)] $::env(FLAT_SDC_EXTRA)]
set inputs [list \
  "top netlist" $::env(FLAT_TOP_NETLIST) \
  "top parasitics" $::env(FLAT_TOP_SPEF) \
  "partition netlist" $::env(FLAT_STRIP_NETLIST) \
  "partition parasitics" $::env(FLAT_STRIP_SPEF) \
  "partition budgets" $::env(FLAT_BUDGETS)]
foreach sdc $sdc_files {
  lappend inputs constraints $sdc
}
foreach library $libraries {
  lappend inputs liberty $library
}
foreach {label path} $inputs {
  if {![file isfile $path]} {
    fail "missing $label $path"
  } elseif {$label ne "liberty"} {
    out [format "input %-20s %s (%s)" $label $path \
      [clock format [file mtime $path] -format "%Y-%m-%d %H:%M" -gmt 1]]
  }
}
if {[llength $failures]} {
  finish
}

foreach library $libraries {
  read_liberty $library
}

# both levels, linked
read_verilog $::env(FLAT_STRIP_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {set linked [captured {link_design clackamas_lde}]} message]} {
  fail "link: $message"
  finish
}
# fill and tap cells have no timing view
foreach line [split $linked "\n"] {
  if {[regexp {module (\S+) not found} $line -> master]} {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      out "link: $master has no timing view, physical only"
    } else {
      fail "link: no module or timing view for $master"
    }
  } elseif {[string trim $line] ne ""} {
    out "link: $line"
  }
}
foreach strip $strips {
  set cell [get_cells -quiet $strip]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    fail "link: $strip is missing or has no netlist"
  }
}
if {[llength $failures]} {
  finish
}

# Parasitics: the top first, since reading it replaces the networks of
# boundary nets, and each partition copy then adds its side of them.
set spef_log ""
if {[catch {append spef_log [captured {read_spef $::env(FLAT_TOP_SPEF)}]} message]} {
  fail "top parasitics: $message"
}
foreach strip $strips {
  if {[catch {append spef_log [captured {read_spef -path $strip $::env(FLAT_STRIP_SPEF)}]} message]} {
    fail "$strip parasitics: $message"
  }
}
foreach line [split $spef_log "\n"] {
  if {[string trim $line] ne ""} {
    fail "parasitics: $line"
  }
}

# annotation
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set lines [split [string trimright $annotation] "\n"]
set section ""
set unannotated {}
set partial {}
set partial_loads {}
set counts {}
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial" && [llength $partial]} {
    dict lappend partial_loads [lindex $partial end] $load
  } elseif {[string trim $line] ne ""} {
    fail "annotation: unparsed line '$line'"
  }
}
foreach key {unannotated partial} {
  if {![dict exists $counts $key] || [dict get $counts $key] != [llength [set $key]]} {
    fail "annotation: the $key driver count was not read"
    dict set counts $key 0
  }
}

# A driver without parasitics passes when it has no load at all (an unread
# input, a dummy clock load), or when it is a tie cell, whose constant net
# can join several partition ports that only one top net can own.
proc driver_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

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

set explained {no_load 0 tie 0}
foreach key {unannotated partial} {
  foreach name [set $key] {
    set pin [driver_pin $name]
    if {$pin eq ""} {
      fail "annotation: driver $name not found"
      continue
    }
    set tie 0
    if {[get_ports -quiet $name] eq ""} {
      set tie [regexp {^TIE} [get_property [get_cells -of_objects $pin] ref_name]]
    }
    if {$key eq "unannotated" && [load_count $pin] == 0} {
      dict incr explained no_load
    } elseif {$tie} {
      dict incr explained tie
    } elseif {$key eq "partial" && [dict exists $partial_loads $name]} {
      fail "annotation: partial driver $name, load [lindex [dict get $partial_loads $name] 0] without parasitics"
    } else {
      fail "annotation: $key driver $name"
    }
  }
}
out [format "annotation: %d drivers without parasitics, %d partly; %d of them drive nothing, %d are tie cells" \
  [dict get $counts unannotated] [dict get $counts partial] [dict get $explained no_load] [dict get $explained tie]]

# constraints of the mode, with port budgets from the tree's mean arrival
set ::clock_tree_built 1
foreach sdc $sdc_files {
  if {[catch {read_sdc $sdc} message]} {
    fail "constraints $sdc: $message"
    finish
  }
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed while shifting. The hold therefore
# moves from the scan_en port to the scan flip-flops' own SE pins, and the
# gates pass the clock as they do in silicon. Spare flip-flops have SE tied
# low, so only the pins that scan_en drives are held.
if {[sta::pin_sim_logic_value [sta::find_pin scan_en]] eq "1"} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend pins $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $pins
  out "scan_en held at the SE pins of [llength $pins] scan flip-flops instead of its port"
}
set period [get_property [get_clocks clk] period]

# whole design
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
foreach figure {setup_wns setup_tns hold_wns hold_tns} {
  if {![string is double -strict [set $figure]] || abs([set $figure]) > 1e15} {
    fail "$figure did not come out as a number ([set $figure])"
  }
}
out [format "summary %s %s: setup wns %s ps, setup tns %s ps, hold wns %s ps, hold tns %s ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
  fail "setup slack $setup_wns ps"
}
if {$hold_wns < 0} {
  fail "hold slack $hold_wns ps"
}

# Mean clock arrival at each partition's own registers, early and late. Its
# budgets count from a register at that mean, early for a hold check and
# late for a setup check.
set means {}
set latencies [::clock_arrival::latencies]
foreach strip $strips {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [dict keys [dict get $latencies clk]] {
    if {![string match "$strip/*" [get_full_name $pin]]} continue
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    fail "no registers of $strip on clk"
    finish
  }
  dict set means $strip min [expr {$early / $count}]
  dict set means $strip max [expr {$late / $count}]
  out [format "clock %s: mean arrival at its %d registers %.1f ps early, %.1f ps late" $strip $count \
    [dict get $means $strip min] [dict get $means $strip max]]
}
out [format "clock top: mean arrival at every register %.1f ps" [mean_clock_arrival clk]]

# partition budgets, the first [[timing.port]] entry that names the port,
# the mode and the direction
set budget_entries {}
set entry {}
set file [open $::env(FLAT_BUDGETS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {[string index $line 0] eq "\["} {
    if {[dict size $entry]} {
      lappend budget_entries $entry
    }
    set entry {}
    if {$line eq {[[timing.port]]}} {
      set entry {section port}
    }
  } elseif {[dict size $entry] && [regexp {^(\w+)\s*=\s*\[(.*)\]} $line -> key values]} {
    dict set entry $key [string map {\" "" , " "} $values]
  }
}
close $file
if {[dict size $entry]} {
  lappend budget_entries $entry
}

proc port_budget {port direction} {
  foreach entry $::budget_entries {
    if {[dict exists $entry modes] && $::mode ni [dict get $entry modes]} continue
    set named 0
    foreach pattern [dict get $entry name] {
      if {[string match $pattern $port]} {
        set named 1
      }
    }
    if {!$named} continue
    if {[dict exists $entry ${direction}_ns]} {
      lassign [dict get $entry ${direction}_ns] low high
      return [list [expr {$low * 1000.0}] [expr {$high * 1000.0}]]
    }
    if {[dict exists $entry ${direction}_pct]} {
      lassign [dict get $entry ${direction}_pct] low high
      return [list [expr {$low * $::period / 100.0}] [expr {$high * $::period / 100.0}]]
    }
  }
  return {}
}

# Buses between the levels: partition ports, and the top end where a walk
# from the partition along the bus stops. Registers passed before it are the
# bus's stations.
set buses {
  pixel       {pix_valid pix_data}                              u_pix_input
  register    {reg_valid reg_write reg_addr reg_wdata}          u_reg_control
  read_data   {reg_rdata}                                       logic
  decision    {dec_valid dec_first dec_row dec_col dec_level}   u_collect
  reset       {rst_n}                                           u_reset
  clock       {clk}                                             port
  scan_chain  {scan_in scan_out}                                port
  scan_enable {scan_en}                                         port
}

proc port_name {pin} {
  return [regsub {\[.*} [get_property $pin name] ""]
}

proc cell_of {pin} {
  return [get_cells -of_objects $pin]
}

proc is_repeater {cell} {
  return [regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]
}

proc is_register {cell} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [get_property $cell ref_name]]
}

# The registers that a walk from one partition pin passes on the top side,
# through repeaters, until it reaches the end named for the bus. An output
# bus also gives the pins that it reaches after a station, where the stage
# out of the station is timed, since the station's own output pin also
# starts its scan chain.
proc stations_from {pin direction end} {
  set found {}
  set onward {}
  set queue [list [list $pin 0]]
  set visited {}
  set along [expr {$direction eq "input" ? "output" : "input"}]
  while {[llength $queue]} {
    lassign [lindex $queue 0] pin after
    set queue [lrange $queue 1 end]
    if {[dict exists $visited $pin]} continue
    dict set visited $pin 1
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other is_hierarchical] || [get_property $other direction] ne $along} continue
      set cell [cell_of $other]
      # a scan input continues a chain, not the bus
      if {$direction eq "output" && [get_property $other name] ne "D" && [is_register $cell]} continue
      if {$direction eq "output" && $after} {
        lappend onward $other
      }
      if {[is_repeater $cell]} {
        foreach next [get_pins -of_objects $cell -filter "direction == $direction"] {
          lappend queue [list $next $after]
        }
      } elseif {[is_register $cell] && ![string match "$end.*" [get_full_name $cell]]} {
        lappend found $cell
        set step [expr {$direction eq "input" ? "name == D" : "direction == output"}]
        foreach next [get_pins -of_objects $cell -filter $step] {
          lappend queue [list $next 1]
        }
      }
    }
  }
  return [list [lsort -unique $found] $onward]
}

proc figure {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.1f $value]
}

# cell pins inside the partition on the net of one of its ports
proc inside_pins {strip pin} {
  set net [get_nets -quiet "$strip/[get_property $pin name]"]
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  set found {}
  foreach other [get_pins -quiet -of_objects $net] {
    if {![get_property $other is_hierarchical]} {
      lappend found $other
    }
  }
  return $found
}

proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Each bus stage on its own: through the partition pins (at the first cell
# pin inside), into every station and onward from it. A stage is named by
# where it is captured, at a station, in the partition or at the top end.
# An output's driver inside the partition belongs to the stage that ends at
# its station, or at the top end where the bit has none.
proc worst_slacks {pins} {
  set worst {max "" min ""}
  foreach pin $pins {
    foreach side {max min} {
      set slack [pin_slack $pin $side]
      if {$slack ne "" && ([dict get $worst $side] eq "" || $slack < [dict get $worst $side])} {
        dict set worst $side $slack
      }
    }
  }
  return $worst
}

out ""
out "bus stages (ps; none where no path is timed in this mode)"
foreach strip $strips {
  set strip_timed {}
  foreach {bus ports end} $buses {
    if {$bus eq "clock"} continue
    set pins {}
    set stations {}
    set stages {station {} partition {} top {}}
    foreach pin [get_pins $strip/*] {
      if {[port_name $pin] ni $ports} continue
      lappend pins $pin
      set pin_direction [get_property $pin direction]
      lassign [stations_from $pin $pin_direction $end] passed onward
      lappend stations {*}$passed
      dict lappend stages top {*}$onward
      set stage [expr {$pin_direction eq "input" ? "partition" : ([llength $passed] ? "station" : "top")}]
      foreach other [inside_pins $strip $pin] {
        if {[get_property $other direction] eq $pin_direction} {
          dict lappend stages $stage $other
        }
      }
    }
    set stations [lsort -unique $stations]
    foreach station $stations {
      dict lappend stages station {*}[get_pins -of_objects $station -filter "name == D"]
    }
    set timed [concat {*}[dict values $stages]]
    lappend strip_timed {*}$timed
    set worst [worst_slacks $timed]
    out [format "bus %s %-11s pins %3d stations %3d setup %s hold %s" $strip $bus \
      [llength $pins] [llength $stations] [figure [dict get $worst max]] [figure [dict get $worst min]]]
    dict for {stage members} $stages {
      if {![llength $members]} continue
      set worst [worst_slacks $members]
      out [format "stage %s %-11s %-9s pins %3d setup %s hold %s" $strip $bus $stage \
        [llength $members] [figure [dict get $worst max]] [figure [dict get $worst min]]]
    }
  }
  # the clock row carries the worst of the strip's buses, since the clock
  # arrival on both sides enters every boundary stage
  set worst [worst_slacks $strip_timed]
  out [format "bus %s %-11s pins %3d stations %3d setup %s hold %s" $strip clock 1 0 \
    [figure [dict get $worst max]] [figure [dict get $worst min]]]
}

# Time outside the partition at each port, against its budget. Inputs count
# to the first cell pin inside, outputs from the partition's driver to the
# capture, both from the partition's mean clock arrival.
proc arrival {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

proc outside_output {driver side strip} {
  set path_end [lindex [find_timing_paths -through $driver -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq "" || [$path_end is_unconstrained]} {
    return ""
  }
  set at_driver ""
  foreach point [get_property $path_end points] {
    if {[$point pin] eq $driver} {
      set at_driver [sta::time_sta_ui [$point arrival]]
    }
  }
  if {$at_driver eq ""} {
    return ""
  }
  set outside [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $at_driver}]
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  set margin [sta::time_sta_ui [$path_end margin]]
  if {$side eq "max"} {
    return [expr {$outside + $margin + [dict get $::means $strip min] - $capture}]
  }
  return [expr {$outside - $margin + [dict get $::means $strip max] - $capture}]
}

out ""
out "partition budgets (ps outside the partition, the latest against the budget and the earliest against its floor)"
foreach strip $strips {
  set late_mean [dict get $means $strip max]
  set early_mean [dict get $means $strip min]
  foreach {bus ports end} $buses {
    # scan_en is held by case analysis in both modes
    if {$bus in {clock scan_enable}} continue
    set late_margin ""
    set early_margin ""
    foreach pin [get_pins $strip/*] {
      if {[port_name $pin] ni $ports} continue
      set pin_direction [get_property $pin direction]
      set limits [port_budget [port_name $pin] $pin_direction]
      if {![llength $limits]} continue
      lassign $limits floor ceiling
      set inside [inside_pins $strip $pin]
      if {![llength $inside]} {
        fail "budget: no net inside $strip for [get_full_name $pin]"
        continue
      }
      set late ""
      set early ""
      foreach other $inside {
        if {$pin_direction eq "input" && [get_property $other direction] eq "input"} {
          set value [arrival $other max]
          if {$value ne "" && ($late eq "" || $value - $late_mean > $late)} {
            set late [expr {$value - $late_mean}]
          }
          set value [arrival $other min]
          if {$value ne "" && ($early eq "" || $value - $early_mean < $early)} {
            set early [expr {$value - $early_mean}]
          }
        } elseif {$pin_direction eq "output" && [get_property $other direction] eq "output"} {
          set late [outside_output $other max $strip]
          set early [outside_output $other min $strip]
        }
      }
      if {$late ne "" && ($late_margin eq "" || $ceiling - $late < $late_margin)} {
        set late_margin [expr {$ceiling - $late}]
        set latest [format "%.1f of %.0f at %s" $late $ceiling [get_property $pin name]]
      }
      if {$early ne "" && ($early_margin eq "" || $early - $floor < $early_margin)} {
        set early_margin [expr {$early - $floor}]
        set earliest [format "%.1f of %.0f at %s" $early $floor [get_property $pin name]]
      }
    }
    if {$late_margin eq "" && $early_margin eq ""} continue
    set verdict ok
    if {$late_margin ne "" && $late_margin < 0} {
      set verdict over
    } elseif {$early_margin ne "" && $early_margin < 0} {
      set verdict under
    }
    out [format "budget %s %-11s latest %s, earliest %s: %s" $strip $bus \
      [expr {$late_margin eq "" ? "none" : $latest}] [expr {$early_margin eq "" ? "none" : $earliest}] $verdict]
    if {$verdict ne "ok"} {
      fail "budget of $strip $bus: $verdict"
    }
  }
}

# unconstrained endpoints, in all and by level, which the hand-off read-back
# compares with its own
set levels [concat clackamas_lde $strips]
set endpoint_counts {}
set gate_counts {}
foreach level $levels {
  dict set endpoint_counts $level 0
  dict set gate_counts $level 0
}
set unconstrained [captured {check_setup -verbose -unconstrained_endpoints}]
set endpoints {}
set gate_enables 0
foreach line [split $unconstrained "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set level clackamas_lde
  foreach strip $strips {
    if {[string match "$strip/*" $name]} {
      set level $strip
    }
  }
  set pin [get_pins -quiet $name]
  if {$mode eq "shift" && $pin ne "" && [get_property $pin name] eq "SE"
      && [regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr gate_enables
    dict incr gate_counts $level
  } else {
    lappend endpoints $name
    dict incr endpoint_counts $level
  }
}
out ""
if {$gate_enables} {
  out "clock gate SE pins left free while shifting: $gate_enables"
}
out "unconstrained endpoints: [llength $endpoints]"
foreach name $endpoints {
  out "  $name"
}
foreach {counts label} {endpoint_counts "unconstrained endpoints" gate_counts "clock gate SE pins left free"} {
  set figures {}
  dict for {level count} [set $counts] {
    lappend figures "$level $count"
  }
  out "$label by level: [join $figures ", "]"
}

# worst paths, across the boundary first
set boundary {}
foreach strip $strips {
  foreach pin [get_pins $strip/*] {
    if {[get_property $pin name] ne "clk"} {
      lappend boundary $pin
    }
  }
}
foreach side {max min} {
  out ""
  out "worst $side paths across a partition boundary"
  out [captured {report_checks -through $boundary -path_delay $side -group_path_count 5 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1}]
}
foreach side {max min} {
  out ""
  out "worst $side paths"
  out [captured {report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1}]
}

out ""
finish
