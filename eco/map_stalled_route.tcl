source $::env(TOP_HOME)/flow/scripts/top_setup.tcl

# A scratch session from the patched DEF routes the changed nets alone.
# Every other net is made special with its own shapes, so that the global
# and detailed routers keep their wires as they are.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $::env(STRIP_LEF)
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

set file [open $::env(ROUTE_NETS)]
set changed {}
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in $::env(ROUTE_DEF)"
  }
  dict set changed $net 1
}
close $file

set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $changed $net]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route held: $held nets made special with $shapes shapes, [dict size $changed] nets to route"

# The detailed router checks corner, end-of-line and metal spacing of its own
# wires only, not against the held special wiring, so the short changed nets
# inside the spare clusters keep twice the minimum spacing on M2 and M3.
# Longer nets keep the plain rule: with the wider spacing the global router
# took three 150 to 270 um nets on M2 and lost 140 ps of setup.
create_ndr -name eco_spacing -spacing {M2:0.036 M3:0.036}
set spaced 0
foreach net [dict keys $changed] {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= [$block micronsToDbu 40]} {
    assign_ndr -ndr eco_spacing -net [$net getName]
    incr spaced
  }
}
puts "route: $spaced changed nets of at most 40 um at twice the minimum spacing on M2 and M3"

set_routing_layers -signal [setting TOP_SIGNAL_LAYERS] -clock [setting TOP_CLOCK_LAYERS]
global_route -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1

set unrouted 0
foreach net [dict keys $changed] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "route: [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted changed nets are not routed"
}
write_def $::env(ROUTE_ROUTED_DEF)
puts "route: [dict size $changed] changed nets routed, written to $::env(ROUTE_ROUTED_DEF)"
