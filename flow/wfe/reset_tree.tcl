# Reset buffer tree
# The synchronized reset reaches every register clear of the top. Left to repair_design, it becomes chains of
# minimum buffers ten deep, so it gets a balanced tree here, on the placed loads, before any repair runs. Every
# clear pin sits the same number of levels below the root, each buffer drives at most eight pins (the library's
# fanout limit), and the groups come from bisection of the pin positions. A repeated trunk then carries the net
# from the synchronizer to the root.

# Centre of a pin's instance in microns
proc pin_location {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Groups of at most size points {x y pin}, split at the point count along the wider side, so that every group
# but one is full
proc bisect {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {$size * ($groups / 2)}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size] [bisect [lrange $sorted $cut end] $size]]
}

# A new buffer joins the placement region that holds all of its loads, so that legalization keeps it there
proc join_region {buffer pins} {
  set group ""
  foreach pin $pins {
    set load_group [[[sta::sta_to_db_pin $pin] getInst] getGroup]
    if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
      return
    }
    set group $load_group
  }
  $group addInst [sta::sta_to_db_inst $buffer]
}

# Splits a net's sinks (points {x y pin}) into as few groups as the levels below can serve, puts a buffer at the
# centroid of each group and builds the group's own subtree on the buffer's output. It returns pairs of level and
# buffer. The big nets are split first, so that each insertion re-estimates a net that is already small.
proc split_reset_net {net points levels fanout cells} {
  set capacity [expr {int(pow($fanout, $levels))}]
  set groups [expr {([llength $points] + $capacity - 1) / $capacity}]
  set size [expr {([llength $points] + $groups - 1) / $groups}]
  set cell [lindex $cells [expr {min($levels, [llength $cells]) - 1}]]
  set buffers {}
  foreach group [bisect $points $size] {
    set pins [lmap point $group {lindex $point 2}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    # Nets and buffers take different prefixes: a SPEF node such as reset_tree_1_4594:0 would otherwise also name
    # a pin of the buffer reset_tree_1_4594.
    set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name reset_tree_${levels}_ -net_name reset_net_${levels}_]
    join_region $buffer $pins
    lappend buffers $levels $buffer
    if {$levels > 1} {
      set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
      lappend buffers {*}[split_reset_net $output $group [expr {$levels - 1}] $fanout $cells]
    }
  }
  return $buffers
}

proc build_reset_tree {net fanout cells trunk_step} {
  set name [get_full_name $net]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 920 "reset tree: net $name has [llength $driver] drivers"
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  utl::info FLW 921 "reset tree: net $name drives [llength $loads] pins"

  # Levels below the root, as few as the fanout allows
  set levels 1
  while {[llength $loads] > pow($fanout, $levels + 1)} {
    incr levels
  }
  set points [lmap pin $loads {list {*}[pin_location $pin] $pin}]
  set built [split_reset_net $net $points $levels $fanout $cells]
  set buffers {}
  foreach {level buffer} $built {
    lappend buffers $buffer
    incr count($level)
  }
  foreach level [lsort -integer -decreasing [array names count]] {
    utl::info FLW 922 "reset tree: level $level has $count($level) [lindex $cells [expr {min($level, [llength $cells]) - 1}]]"
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]

  # Root at the centroid of the top level
  set points [lmap pin $loads {pin_location $pin}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set root [insert_buffer -buffer_cell [lindex $cells end] -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name reset_tree_root -net_name ${name}_tree_root]
  lappend buffers $root

  # Trunk from the driver, with a repeater beside the driver and one every step along the straight line to the
  # root, inserted from the root backwards
  lassign [pin_location $driver] driver_x driver_y
  set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set repeaters [expr {int(ceil($length / $trunk_step))}]
  set next $root
  for {set i [expr {$repeaters - 1}]} {$i >= 0} {incr i -1} {
    set fraction [expr {double($i) / $repeaters}]
    set location [list [expr {$driver_x + $fraction * ($x - $driver_x)}] [expr {$driver_y + $fraction * ($y - $driver_y)}]]
    set input [get_pins -of_objects $next -filter "direction == input"]
    set next [insert_buffer -buffer_cell [lindex $cells end] -load_pins $input -location $location \
      -buffer_name reset_trunk -net_name ${name}_trunk]
    lappend buffers $next
  }

  utl::info FLW 923 [format "reset tree: root at (%.0f, %.0f) um, trunk of %.0f um with %d repeaters" \
    $x $y $length $repeaters]
  return $buffers
}

# The synchronizer's output is the one of its nets with the most loads
set reset_fanout 8
set reset_net ""
set reset_loads 0
foreach pin [get_pins -of_objects [get_cells u_rst_sync/*] -filter "direction == output"] {
  set net [get_nets -of_objects $pin]
  set count [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$count > $reset_loads} {
    set reset_net $net
    set reset_loads $count
  }
}
if {$reset_loads <= $reset_fanout} {
  utl::error FLW 924 "reset tree: no output net of u_rst_sync has more than $reset_fanout loads"
}
set reset_buffers [build_reset_tree $reset_net $reset_fanout {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 500.0]
