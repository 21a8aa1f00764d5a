# Tap balance
# The partitions' registers sit behind their own tree, about 1.35 ns at the slow corner, which the partition
# views record as wfe_lane_slow.latency. Each of the top's taps gets buffers on its feed until its sinks' mean
# arrival at the slow corner reaches the partitions' mean register arrival. A tap that is already later is
# left alone and reported.

source [file join [file dirname [info script]] plan.tcl]

set latency_file [file join $::env(WFE_LANE_VIEWS) wfe_lane_slow.latency]
if {![file exists $latency_file]} {
  utl::error FLW 960 "tap balance: no partition latency in $latency_file"
}
set file [open $latency_file]
set lane_latency [string trim [read $file]]
close $file

proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# Side of the quad that a sink's tap serves, as in clock_tree.tcl
proc sink_side {inst} {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $plan::quad_x} {
    return west
  } elseif {$x > $plan::quad_right} {
    return east
  } elseif {$y < $plan::quad_center_y} {
    return south
  }
  return north
}

# Mean arrival of each side's register clock pins, and the partitions' target
proc side_means {} {
  sta::worst_slack_cmd max
  set sums {}
  set counts {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] eq "wfe_lane"} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set side [sink_side $inst]
    dict incr counts $side
    dict set sums $side [expr {[expr {[dict exists $sums $side] ? [dict get $sums $side] : 0.0}] + $arrival}]
  }
  set means {}
  dict for {side count} $counts {
    dict set means $side [expr {[dict get $sums $side] / $count}]
  }
  return $means
}

proc partition_target {lane_latency} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set arrival [rise_arrival [get_pins $lane/clk]]
    if {$arrival eq ""} {
      utl::error FLW 961 "tap balance: no clock arrival at $lane/clk"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / 4 + $lane_latency}]
}

set target [partition_target $lane_latency]
set before [side_means]
utl::info FLW 962 [format "tap balance: partition registers at %.3f ns (slow), top sides %s" $target $before]

# Delay buffers on each early side's feed, one at a time, each re-timed
set delay_master sg13g2_buf_2
set block [ord::get_db_block]
foreach side {west east south north} {
  set feed [$block findNet clock_${side}_feed_net]
  if {$feed eq "NULL"} {
    utl::error FLW 963 "tap balance: no feed net for the $side tap"
  }
  set tap [$block findInst clock_${side}_tap]
  lassign [$tap getLocation] tap_x tap_y
  set added 0
  while {[dict get [side_means] $side] < $target - 0.04 && $added < 40} {
    set net_name clock_${side}_feed_net
    unset_dont_touch [get_nets $net_name]
    insert_buffer -buffer_cell $delay_master -net $net_name \
      -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns [expr {$tap_y + ($added + 1) * 3780}]]] \
      -buffer_name clock_${side}_delay_$added -net_name clock_${side}_delay_net_$added
    incr added
    estimate_parasitics -placement
  }
  if {$added == 40} {
    utl::warn FLW 964 "tap balance: $side tap still early after 40 delay buffers"
  }
  utl::info FLW 965 [format "tap balance: %s tap, %d delay buffers" $side $added]
}
foreach net [$block getNets] {
  if {[regexp {^clock_.*(net|net_\d+)$} [$net getName]] && ![string match *_tap_net [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
global_connect
utl::info FLW 966 [format "tap balance: partition registers at %.3f ns (slow), top sides %s" $target [side_means]]
