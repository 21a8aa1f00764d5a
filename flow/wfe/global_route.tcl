# Before global routing

# Clock layers
# The router keeps a clock range only for nets that clock no register pin directly. The trunk, the H-tree to
# the buffers beside the partition pins and the feeds to the top's taps and gate roots get Metal5 and
# TopMetal1. The inner nets of the taps' trees, built by the tree builder, stay on the signal layers: on
# Metal5 and TopMetal1 they overflowed TopMetal1 6,238 times under the control logic (runs/release.rst). They
# are marked as signal nets here, which only the router reads. Timing still traces them as clock.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1
set inner_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || ([regexp {^clock_} [$net getName]] && \
        ![regexp {_(tap|gate)_net$|^clock_axi_net$} [$net getName]])} {
    continue
  }
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv|slgcp)_} [[[$iterm getInst] getMaster] getName]]} {
      set inner 0
      break
    }
  }
  if {$inner} {
    $net setSigType SIGNAL
    incr inner_nets
  }
}
utl::info FLW 997 "global route: $inner_nets inner nets of the taps' trees on the signal layers"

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

# Partition capacity
# The router merges each block's obstructions on a layer into one rectangle, so the partition's Metal5 stripes
# blocked Metal5 over the whole partition, global routing saw no capacity across the quad, and the nets that it
# sent over the partitions anyway (2,000 overflows there) became Metal5 shorts in detailed routing. Other
# cells' obstructions count one by one, so the partition's master is a cover cell while the router builds its
# grid: its Metal1 to Metal4 and TopMetal1 stay blocked whole, and only the tracks between its Metal5 stripes
# are free, in Metal5's direction. The incremental routes after repair keep that grid.
set ::wfe_partition_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] eq "wfe_lane"} {
      lappend ::wfe_partition_masters $master
    }
  }
}
if {[llength $::wfe_partition_masters] != 1} {
  utl::error FLW 998 "global route: [llength $::wfe_partition_masters] partition masters, expected one"
}

# The stage's later incremental routes, after repair, keep going on any overflow that is left, so that the
# run reaches detailed routing and shows where it stands
if {[info commands ::stock_global_route] eq ""} {
  rename ::global_route ::stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      ::stock_global_route {*}$args
      return
    }
    foreach master $::wfe_partition_masters {
      $master setType COVER
    }
    set failed [catch {::stock_global_route {*}$args} message options]
    foreach master $::wfe_partition_masters {
      $master setType BLOCK
    }
    if {$failed} {
      return -options $options $message
    }
  }
}

# Tap balance on the routed tree
# The balance made after the tree used placement estimates, and the routed tree came out different: the SRAM
# clocks, behind nets on Metal5 and TopMetal1, arrived 0.7 ns earlier than estimated (runs/release.rst). The
# balance runs once more here, on global-route parasitics, before the stage's first repair.
set ::wfe_clock_balance [file join [file dirname [info script]] clock_balance.tcl]
if {[info commands ::stock_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::stock_repair_design_helper
  proc ::repair_design_helper {args} {
    if {![info exists ::wfe_routed_balance]} {
      set ::wfe_routed_balance 1
      set ::wfe_balance_source -global_routing
      set ::wfe_balance_prefix clock_late
      source $::wfe_clock_balance
      global_route -start_incremental
      detailed_placement -max_displacement {900 900}
      global_route -end_incremental
      # The buffers were inserted outside the resizer's own bookkeeping, and only an estimate of every net
      # clears the changes that it still holds (EST-0104 in the repair that follows otherwise).
      estimate_parasitics -placement
      estimate_parasitics -global_routing
    }
    ::stock_repair_design_helper {*}$args
  }
}
