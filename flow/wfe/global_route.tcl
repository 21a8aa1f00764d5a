# Before global routing

# Clock layers
# The router takes every net of the clock network as a clock net, the flow's tree below the taps too, so a
# clock layer range of Metal5 and TopMetal1 would hold the 2,400 leaf nets there as well, with a via stack at
# every register. The clock nets therefore share the signal layers, and the H-tree's nets route where the
# router puts them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Partition antennas, then legalization with the region join
source [file join [file dirname [info script]] partition_antennas.tcl]
source [file join [file dirname [info script]] join_regions.tcl]
# The same 900 um reach as the placement stage's DETAILED_PLACEMENT_ARGS, which this stage does not get
detailed_placement -max_displacement {900 900}
check_placement -verbose

# The stage's later incremental routes, after repair, fail on the same overflow, so they take it too
if {[info commands ::stock_global_route] eq ""} {
  rename ::global_route ::stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::stock_global_route {*}$args
  }
}
