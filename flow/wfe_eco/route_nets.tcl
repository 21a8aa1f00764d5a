# ECO nets routed in a session of their own, with every other net held as special wiring
# The session reads the block from a DEF, since making nets special in a session read from the .odb crashes.
# Each held net's wire becomes special wires of the same shapes, so the router sees it as fixed metal of that
# net and neither moves it nor routes it again. The routed nets' wires are written for the splice into the .odb.

utl::info FLW 900 "route nets: start"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

# Nets to route
set routed {}
set file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 901 "route nets: no net $name in the DEF"
  }
  if {[$net getWire] ne "NULL" || [$net isSpecial]} {
    utl::error FLW 902 "route nets: $name has wires in the DEF"
  }
  dict set routed $name $net
}
close $file

# Held nets
# The router reads a special wire of shape type NONE as a path that reaches half its width past both ends, so
# the held shapes get a shape type of their own (COREWIRE), which it reads as a rectangle as drawn. With NONE, on
# a trial the router saw every held wire 0.1 um longer and spent all its rounds on spacing markers that the
# layout does not have. It also reads a rectangle as a path of its smaller even side and stops (DRT-0102) on one
# whose sides are both odd, so such a rectangle is given as two that overlap.
source [file join [file dirname [info script]] route_wire.tcl]
set start [clock seconds]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [::eco_wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      odb::dbSBox_create $swire $via $x $y COREWIRE
    } else {
      lassign $shape - layer x1 y1 x2 y2
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
        set x1 [expr {$x1 + 1}]
        incr shapes
      }
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
utl::info FLW 904 "route nets: $held nets held with $shapes special shapes ([expr {[clock seconds] - $start}] s), [dict size $routed] to route"

# Layers and capacity as in the release's routing
# Clock nets get the signal range too: every net routed here is a leaf or a data net, and nothing may reach
# TopMetal1. A region adjustment on a layer above the range, as the release's route stage makes for TopMetal1,
# corrupts the global router's memory here (a crash in ~FastRouteCore at exit), and is not needed, since the
# router's grid then ends at the range's top layer.
source $::env(FASTROUTE_TCL)
set range $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $range -clock $range
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
# The partition's Metal5 stripes count one by one (global_route.tcl)
set partition_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wfe_lane"} {
    dict set partition_masters [$inst getMaster] 1
  }
}
foreach master [dict keys $partition_masters] {
  $master setType COVER
}

set start [clock seconds]
global_route -congestion_iterations 20 -allow_congestion -verbose
foreach master [dict keys $partition_masters] {
  $master setType BLOCK
}
set guided 0
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {![llength $guides]} {
    continue
  }
  if {![dict exists $routed [$net getName]]} {
    utl::error FLW 905 "route nets: held net [$net getName] got global routes"
  }
  foreach guide $guides {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      utl::error FLW 906 "route nets: [$net getName] has a guide on [[$guide getLayer] getName]"
    }
  }
  incr guided
}
utl::info FLW 907 "route nets: global routing done ([expr {[clock seconds] - $start}] s), $guided nets with guides"

set start [clock seconds]
set seed [expr {[info exists ::env(OR_SEED)] ? [list -or_seed $::env(OR_SEED)] : {}}]
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) {*}$seed -verbose 1
set file [open $::env(ECO_ROUTE_DRC)]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
utl::info FLW 908 "route nets: detailed routing done ([expr {[clock seconds] - $start}] s), $markers markers"

# Wires of the routed nets, one opcode a line, for the splice
set file [open $::env(ECO_ROUTE_WIRES) w]
set unrouted {}
foreach {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  puts $file [list net $name]
  foreach line [::eco_wire_lines $wire] {
    switch [lindex $line 0] {
      path {
        if {[[[ord::get_db_tech] findLayer [lindex $line 1]] getRoutingLevel] > $top_level} {
          utl::error FLW 909 "route nets: $name has wire on [lindex $line 1]"
        }
      }
      opcode {
        utl::error FLW 910 "route nets: $name has wire opcode [lindex $line 1], which the splice does not carry"
      }
    }
    puts $file $line
  }
}
close $file
if {[llength $unrouted]} {
  utl::error FLW 911 "route nets: [llength $unrouted] nets without wire ([lrange $unrouted 0 9])"
}
utl::info FLW 912 "route nets: done, [dict size $routed] nets written, $markers markers"
