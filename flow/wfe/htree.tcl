# H-tree of the top on its own, from the placed database, and its clock arrivals at one corner

set flow_dir [file dirname [info script]]
# Not 'corner': parasitics.tcl loops over the scenes with that name
set htree_corner $::env(WFE_HTREE_CORNER)
set input $::env(WFE_HTREE_INPUT)

# One corner only
# Every library of the corner is read, and no other: with several corners loaded the arrivals mix them.
set libraries_key "[string toupper $htree_corner]_LIB_FILES"
if {![info exists ::env($libraries_key)]} {
  utl::error FLW 940 "htree: no libraries for corner $htree_corner ($libraries_key)"
}
foreach library $::env($libraries_key) {
  if {![file exists $library]} {
    utl::error FLW 941 "htree: missing library $library"
  }
  read_liberty $library
}
if {![file exists $input]} {
  utl::error FLW 942 "htree: missing database $input"
}
read_db $input
set ::wfe_single_corner $htree_corner
source $::env(LAYER_PARASITICS_FILE)

# Tree
# The same steps as the flow's clock tree stage, without its timing repair: the H-tree and taps, the tree
# builder below the taps with the arguments that clock_tree.tcl hands over, legalization, then the clock net
# split and the tap balance against the built tree.
if {[info exists ::env(WFE_HTREE_OUTPUT)]} {
  read_sdc $::env(WFE_TIMING_SDC)
  source $flow_dir/clock_tree.tcl

  repair_clock_inverters
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis {*}$::env(CTS_ARGS)
  estimate_parasitics -placement
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement

  set ::clock_tree_built 1
  source $::env(WFE_TIMING_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  source $flow_dir/clock_split.tcl
  source $flow_dir/clock_balance.tcl

  detailed_placement
  check_placement -verbose
  write_db $::env(WFE_HTREE_OUTPUT)
  utl::info FLW 943 "htree: tree written to $::env(WFE_HTREE_OUTPUT)"
  exit
}

# Arrivals
set ::clock_tree_built 1
read_sdc $::env(WFE_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# Partition clock pins: the one input of each wfe_lane instance that the clock reaches
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wfe_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} {
  utl::error FLW 944 "htree: [llength $lanes] instances of wfe_lane, expected 4"
}
set lane_pins {}
foreach lane $lanes {
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells $lane] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] != 1} {
    utl::error FLW 945 "htree: $lane has [llength $clock_pins] input pins that the clock reaches, expected 1"
  }
  lappend lane_pins [lindex $clock_pins 0]
}

# Tap buffers and gate roots that clock_tree.tcl placed
set tap_pins {}
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  if {[regexp {^clock_((west|control|east|south|north)_(tap|gate_root)|axi_root)$} $inst]} {
    lappend tap_pins [get_pins $inst/A]
  }
}
if {[llength $tap_pins] < 4} {
  utl::error FLW 946 "htree: [llength $tap_pins] tap buffers in the database, expected 4 or more"
}

set lines [list "H-tree clock arrivals at the $htree_corner corner" \
  "Rise edge of clk, propagated clocks, placement parasitics, database [file tail $input]" "" \
  [format "%-28s %10s %10s" pin "late (ns)" "early (ns)"]]
set lane_late {}
set lane_early {}
foreach pin [concat $lane_pins $tap_pins] {
  set name [get_full_name $pin]
  set late [arrival $pin max]
  set early [arrival $pin min]
  if {$late eq "" || $early eq ""} {
    utl::error FLW 947 "htree: no clock arrival at $name"
  }
  if {$pin in $lane_pins} {
    lappend lane_late $late
    lappend lane_early $early
  }
  lappend lines [format "%-28s %10.3f %10.3f" $name $late $early]
}
set late_spread [expr {[tcl::mathfunc::max {*}$lane_late] - [tcl::mathfunc::min {*}$lane_late]}]
set early_spread [expr {[tcl::mathfunc::max {*}$lane_early] - [tcl::mathfunc::min {*}$lane_early]}]
lappend lines [format "%-28s %10.3f %10.3f" "spread of the partition pins" $late_spread $early_spread]

# Top registers
# Flops, latches and SRAM clock pins of the top. Clock gates are left out: their output carries the clock on.
set count 0
set latest ""
set earliest_late ""
set earliest ""
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  if {[get_full_name $inst] in $lanes} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set late [arrival $pin max]
  set early [arrival $pin min]
  if {$late eq "" || $early eq ""} {
    utl::error FLW 948 "htree: no clock arrival at [get_full_name $pin]"
  }
  incr count
  if {$latest eq "" || $late > $latest} {
    set latest $late
  }
  if {$earliest_late eq "" || $late < $earliest_late} {
    set earliest_late $late
  }
  if {$earliest eq "" || $early < $earliest} {
    set earliest $early
  }
}
if {$count == 0} {
  utl::error FLW 949 "htree: no register clock pin at the top"
}
set skew [expr {$latest - $earliest_late}]
lappend lines "" [format "Top registers: %d clock pins, insertion %.3f ns late, %.3f ns early, skew %.3f ns (late)" \
  $count $latest $earliest $skew]
lappend lines [format "corner %s: partition pins %.3f to %.3f ns late, spread %.3f ns late and %.3f ns early, top registers insertion %.3f ns, skew %.3f ns" \
  $htree_corner [tcl::mathfunc::min {*}$lane_late] [tcl::mathfunc::max {*}$lane_late] $late_spread $early_spread \
  $latest $skew]

# The report appears only when complete, so that make sees a failed session as a missing report
set report $::env(WFE_HTREE_REPORT)
set file [open $report.partial w]
puts $file [join $lines "\n"]
close $file
file rename -force $report.partial $report
puts [join $lines "\n"]
