# Before global routing

# Clock layers
# The H-tree's own nets (clock_*) run on Metal5 and TopMetal1. The router keeps every clock net to the clock
# layers, so the nets of the flow's tree below the taps are marked as signals and stay on Metal2 to Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1
set leaves 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![regexp {^clock_.*(net|net_\d+)$} [$net getName]]} {
    $net setSigType SIGNAL
    incr leaves
  }
}
utl::info FLW 950 "clock layers: $leaves tree nets below the taps route as signals"

# Partition antennas, then legalization with the region join
source [file join [file dirname [info script]] partition_antennas.tcl]
source [file join [file dirname [info script]] join_regions.tcl]
detailed_placement {*}$::env(DETAILED_PLACEMENT_ARGS)
check_placement -verbose
