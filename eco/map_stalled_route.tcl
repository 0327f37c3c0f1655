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
# wires only, not against the held special wiring, so the changed nets are
# routed at twice the minimum spacing to keep those rules to their neighbours.
create_ndr -name eco_spacing -spacing {M2:0.036 M3:0.036 M4:0.048 M5:0.064 M6:0.064 M7:0.08}
foreach net [dict keys $changed] {
  assign_ndr -ndr eco_spacing -net [$net getName]
}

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
