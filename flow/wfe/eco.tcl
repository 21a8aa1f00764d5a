# Repair on the routed top
# Repair before routing sees each net's global route, and on this die detailed routing detours long control-strip
# nets around the overflow (u_slots/port_index[2], 1,192 um between its pins, was routed with 4,077 um and
# 723 fF behind an inv_1). Here slew, capacitance and setup are repaired against extracted parasitics, the
# design is routed again, and antenna repair and fill follow. On the second route's database the new route
# undid the repair (setup -1.73 to -3.50 ns, hold -0.40 ns), so the flow leaves this stage out (WFE_ECO).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc summary {label} {
  puts "\n== $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

extract 6_0_routed
summary "routed, before repair"

# Cells and nets before repair
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Repair against the extracted nets
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 50 -verbose
repair_timing -hold -hold_margin 0.03 -verbose

# Only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {900 900}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Rerouting
# Detailed routing from the routed database failed two ways in trials: wires that start with an extended point
# could not be read back (DRT-1010, a non-orthogonal wire), and with only the changed nets' wires taken out, the
# first round ended with over a million shorts and spacing markers. Every signal wire is therefore taken out,
# and the router starts again from the global routes, which the changed nets get anew below.
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} &&
      (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net])} {
    incr changed
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 990 "eco: [array size before] cells before repair, [llength [$block getInsts]] after, $changed nets changed, $destroyed wires taken out"
global_route -end_incremental -allow_congestion

# Detailed routing, then antenna repair
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract 6_0_repaired
summary "after repair and routing"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
