# Before global routing

# Clock layers
# The router keeps a clock range only for nets that clock no register pin directly. Those are the H-tree,
# which ends on buffers beside the partition pins, and the 1,124 inner nets of the taps' trees. With Metal5 and
# TopMetal1 for them, TopMetal1 overflowed 6,233 times along the west control strip, but the signal layers
# lost 5,500 overflows and setup at global routing was the best of four runs (runs/top_route3.rst).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1

# Layer adjustments
# The flow sources FASTROUTE_TCL only at the floorplan, and the database keeps what was set then, so the
# settings are read again here for a database that an older floorplan wrote.
source $::env(FASTROUTE_TCL)

# Regions end here
# The units are placed, and every later legalization (the partition antennas, repair after global routing,
# the router's own diodes) puts new cells beside their nets, which DPL-0036 refused on another region's rows.
# The groups and regions are taken out, so that those cells go to the nearest free site.
set block [ord::get_db_block]
set region_count [llength [$block getRegions]]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 971 "global route: $region_count placement regions removed"

# Partition antennas, then legalization
source [file join [file dirname [info script]] partition_antennas.tcl]
detailed_placement -max_displacement {900 900}
check_placement -verbose

# The stage's later incremental routes, after repair, keep going on any overflow that is left, so that the
# run reaches detailed routing and shows where it stands
if {[info commands ::stock_global_route] eq ""} {
  rename ::global_route ::stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::stock_global_route {*}$args
  }
}
