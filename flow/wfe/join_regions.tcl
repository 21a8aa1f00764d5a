# Region membership of the cells in no region, before legalization
# The detailed placer treats every region as a fence both ways: a region's cell may sit only on its rows, and a
# cell of no region never on them. Repair and tree buffers come in no region, and many lie on a region's rows or
# on no row at all (over a macro or in its keep-out), where the placer finds no free row within reach
# (DPL-0036). So a cell on a region's rows joins that region when its driver or a load is in it, and a cell on
# no row joins the nearest region of its driver and loads within the placer's default reach (500 sites across,
# 100 rows up). Every other cell stays free, for the placer to carry to a row outside the regions.

# Group and box of the region whose rows hold a point in DBU, or nothing
proc region_box_at {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [list [lindex [$region getGroups] 0] $box]
      }
    }
  }
  return {}
}

# Groups of the instance's driver and loads, each once
proc connected_groups {inst} {
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {[$other getInst] ne $inst && $group ne "NULL" && $group ni $groups} {
        lappend groups $group
      }
    }
  }
  return $groups
}

# Distance across and up from the instance's centre to a box, in DBU
proc offset {inst box} {
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  return [list [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}] [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]]
}

proc distance {inst box} {
  return [tcl::mathop::+ {*}[offset $inst $box]]
}

# Box of the group's region nearest to the instance within reach (DBU across and up), or NULL
proc nearest_box {inst group reach_x reach_y} {
  set best NULL
  foreach box [[$group getRegion] getBoundaries] {
    lassign [offset $inst $box] distance_x distance_y
    if {$distance_x <= $reach_x && $distance_y <= $reach_y && ($best eq "NULL" || [distance $inst $box] < [distance $inst $best])} {
      set best $box
    }
  }
  return $best
}

# Whether a point in DBU lies on a row piece
proc on_row {spans_name core_y row_height x y} {
  upvar 1 $spans_name spans
  set index [expr {($y - $core_y) / $row_height}]
  if {![info exists spans($index)]} {
    return 0
  }
  foreach span $spans($index) {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Moves the instance wholly into the box and returns the distance moved in DBU. The placer's search for a
# region's cell is bounded by the region and grows from the cell's own position, so a cell left overhanging the
# region's edge is never placed (DPL-0017).
proc move_into {inst box} {
  set cell [$inst getBBox]
  lassign [$inst getLocation] x y
  set dx [expr {max(0, [$box xMin] - [$cell xMin]) - max(0, [$cell xMax] - [$box xMax])}]
  set dy [expr {max(0, [$box yMin] - [$cell yMin]) - max(0, [$cell yMax] - [$box yMax])}]
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  return [expr {abs($dx) + abs($dy)}]
}

set block [ord::get_db_block]

# Row pieces by row index from the core's bottom
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getBBox] dy]
set core_y [[$block getCoreArea] yMin]
array set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([expr {([$box yMin] - $core_y) / $row_height}]) [list [$box xMin] [$box xMax]]
}
set reach_x [expr {500 * [[$first_row getSite] getWidth]}]
set reach_y [expr {100 * $row_height}]

# Free standard cells, by where they lie
set on_region {}
set off_rows {}
set outside 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set place [region_box_at $block $x $y]
  if {$place ne ""} {
    lappend on_region [list $inst {*}$place]
  } elseif {![on_row row_spans $core_y $row_height $x $y]} {
    lappend off_rows $inst
  } else {
    incr outside
  }
}
utl::info FLW 940 "regions: [llength $on_region] cells in no group lie on region rows, [llength $off_rows] on no row,\
  $outside on free rows"

# Joins, repeated until none is made, so that a chain of new buffers joins from the end that touches a region
array set joined {}
set moves {}
set round 0
set progress 1
while {$progress} {
  set progress 0
  incr round
  set rest {}
  foreach entry $on_region {
    lassign $entry inst group box
    set groups [connected_groups $inst]
    if {$group in $groups} {
      $group addInst $inst
      lappend moves [move_into $inst $box]
      incr joined([$group getName])
      incr progress
      continue
    }

    # On another region's rows, such as a tree buffer at the edge between two regions: the nearest region of
    # its driver and loads within reach
    set box NULL
    foreach candidate $groups {
      set candidate_box [nearest_box $inst $candidate $reach_x $reach_y]
      if {$candidate_box ne "NULL" && ($box eq "NULL" || [distance $inst $candidate_box] < [distance $inst $box])} {
        set group $candidate
        set box $candidate_box
      }
    }
    if {$box ne "NULL"} {
      $group addInst $inst
      lappend moves [move_into $inst $box]
      incr joined([$group getName])
      incr progress
    } else {
      lappend rest $entry
    }
  }
  set on_region $rest

  set rest {}
  foreach inst $off_rows {
    set box NULL
    foreach candidate [connected_groups $inst] {
      set candidate_box [nearest_box $inst $candidate $reach_x $reach_y]
      if {$candidate_box ne "NULL" && ($box eq "NULL" || [distance $inst $candidate_box] < [distance $inst $box])} {
        set group $candidate
        set box $candidate_box
      }
    }
    if {$box ne "NULL"} {
      $group addInst $inst
      lappend moves [move_into $inst $box]
      incr joined([$group getName])
      incr progress
    } else {
      lappend rest $inst
    }
  }
  set off_rows $rest
}

foreach name [lsort [array names joined]] {
  utl::info FLW 941 "regions: $joined($name) cells join $name"
}
set moves [lsearch -all -inline -not -exact $moves 0]
if {[llength $moves]} {
  utl::info FLW 944 [format "regions: %d joined cells moved into their region, by %.2f um on average and %.2f um at most" \
    [llength $moves] [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}$moves]]]
}
utl::info FLW 942 "regions: [llength $on_region] cells stay free on region rows and [llength $off_rows] on no row,\
  for the placer to move out"
foreach inst [concat [lmap entry $on_region {lindex $entry 0}] $off_rows] {
  utl::info FLW 943 "regions: free: [$inst getName] ([[$inst getMaster] getName])"
}
