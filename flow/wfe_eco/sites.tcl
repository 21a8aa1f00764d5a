# Free sites clear of other nets' wires, shared by the netlist patch (netlist.tcl) and the route stage (route.tcl)
# Needs ::eco_wire_shapes (route_wire.tcl).
#
# ::eco_reach      how far (um) ::eco_place looks from the point it is given
# ::eco_bounds     empty, or boxes {x1 y1 x2 y2} in database units that a placed cell must lie inside
# ::eco_wire_skip  dict of net names whose wires the index leaves out (nets whose wires are destroyed later)
# Whether a net belongs to the clock network: the H-tree (clock_*), the tree builder's nets (clknet_*), the ECO's
# clock leaves (eco_clock_*), or any net with a clock pin on it
proc ::eco_clock_net {net} {
  if {[$net getSigType] eq "CLOCK" || [regexp {^(clock_|clknet_|eco_clock_)} [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

if {![info exists ::eco_reach]} {
  set ::eco_reach 50.0
}
if {![info exists ::eco_bounds]} {
  set ::eco_bounds {}
}
if {![info exists ::eco_wire_skip]} {
  set ::eco_wire_skip {}
}

# Free sites
# New cells (diodes and delay cells) go to the nearest free site, where only filler cells stand, and nothing
# else moves: the fillers there are removed, and the fill step at the end fills what is left. Each row's cells
# are indexed once, fillers apart, with the hard placement blockages.
proc ::eco_index_rows {} {
  set block [ord::get_db_block]
  set ::eco_rows {}
  set ::eco_row_cells {}
  set ::eco_rows_at {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set id [llength $::eco_rows]
    lappend ::eco_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
    dict lappend ::eco_rows_at [$box yMin] $id
    dict set ::eco_row_cells $id {}
  }
  set ::eco_row_height [expr {[lindex $::eco_rows 0 3] - [lindex $::eco_rows 0 1]}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    ::eco_index_box [$inst getBBox] [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS) ? [$inst getName] : ""}]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      ::eco_index_box [$blockage getBBox] ""
    }
  }
}

# A box in the rows that it covers; filler names the filler cell, or is empty for any other obstacle
proc ::eco_index_box {box filler} {
  set y [expr {[lindex $::eco_rows 0 1] + (([$box yMin] - [lindex $::eco_rows 0 1]) / $::eco_row_height) * $::eco_row_height}]
  for {} {$y < [$box yMax]} {incr y $::eco_row_height} {
    if {![dict exists $::eco_rows_at $y]} {
      continue
    }
    foreach id [dict get $::eco_rows_at $y] {
      lassign [lindex $::eco_rows $id] x1 - x2
      if {[$box xMin] < $x2 && [$box xMax] > $x1} {
        dict lappend ::eco_row_cells $id [list [$box xMin] [$box xMax] $filler]
      }
    }
  }
}

# Metal1 and Metal2 of every signal net's wire, by tiles, as {layer x1 y1 x2 y2 net}
# A site where fillers stand is free of cells, not of wires: the router runs other nets' Metal2, and now and then
# a Metal1 patch, over fillers. A new cell under another net's Metal1 would short, and one whose pins lie under
# other nets' Metal2 leaves the router no access, since those nets are held: on a trial a delay cell placed
# beside three flops under their clock net's Metal2 left one marker after all 64 rounds. The index is made
# again after each routing round.
set ::eco_tile [ord::microns_to_dbu 10.0]
proc ::eco_index_wires {} {
  set ::eco_wire_tiles {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::eco_wire_skip $name]} {
      continue
    }
    set clock [::eco_clock_net $net]
    foreach shape [::eco_wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        set boxes [lmap box [$via getBoxes] {list [$box getTechLayer] [expr {$x + [$box xMin]}] \
          [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]}]
      } else {
        set boxes [list [lrange $shape 1 5]]
      }
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        set layer [$layer getName]
        if {$layer ni {Metal1 Metal2}} {
          continue
        }
        for {set tx [expr {$x1 / $::eco_tile}]} {$tx <= $x2 / $::eco_tile} {incr tx} {
          for {set ty [expr {$y1 / $::eco_tile}]} {$ty <= $y2 / $::eco_tile} {incr ty} {
            dict lappend ::eco_wire_tiles $tx,$ty [list $layer $x1 $y1 $x2 $y2 $name $clock]
          }
        }
      }
    }
  }
}

# Other nets' shapes on a layer that overlap a box
proc ::eco_wires_in {layer x1 y1 x2 y2 net} {
  set found {}
  for {set tx [expr {$x1 / $::eco_tile}]} {$tx <= $x2 / $::eco_tile} {incr tx} {
    for {set ty [expr {$y1 / $::eco_tile}]} {$ty <= $y2 / $::eco_tile} {incr ty} {
      if {![dict exists $::eco_wire_tiles $tx,$ty]} {
        continue
      }
      foreach shape [dict get $::eco_wire_tiles $tx,$ty] {
        lassign $shape shape_layer sx1 sy1 sx2 sy2 shape_net
        if {$shape_layer eq $layer && $shape_net ne $net && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
          lappend found $shape
        }
      }
    }
  }
  return $found
}

# Whether the instance, where it stands, is clear of other nets' Metal1 and its signal pins can be reached on
# Metal2. A Via1 landing is 0.2 by 0.29 um of Metal2 and needs Metal2 spacing (0.21 um) to every other net; the
# spots are the Metal2 tracks over a pin and its centre, anywhere along it. Each pin needs one spot clear of
# other nets' Metal2, and every spot must be clear of the clock network's Metal2. The router picks a pin's
# access point once for all instances of a cell in one orientation, not for each instance's surroundings, so
# one clear spot does not keep it off a held wire: on the patched top, with one clear spot for each pin, the
# route stood at 30 markers after 20 rounds, Via1 landings on new cells' pins under held Metal2, two of them
# under clock nets, which the route stage never takes up again. Every spot clear of every net found no site
# within 150 um for a scan flop in the control block. The other nets named in such a marker are routed again
# with the changed nets (route.tcl).
proc ::eco_site_clear {inst} {
  set box [$inst getBBox]
  if {[llength [::eco_wires_in Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]]} {
    return 0
  }
  set pitch [ord::microns_to_dbu 0.48]
  set half_x [ord::microns_to_dbu [expr {0.1 + 0.21}]]
  set half_y [ord::microns_to_dbu [expr {0.145 + 0.21}]]
  set step [ord::microns_to_dbu 0.21]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set reached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "Metal1"} {
        continue
      }
      set xs [list [expr {([$rect xMin] + [$rect xMax]) / 2}]]
      for {set x [expr {(([$rect xMin] + $pitch - 1) / $pitch) * $pitch}]} {$x <= [$rect xMax]} {incr x $pitch} {
        lappend xs $x
      }
      foreach x $xs {
        foreach shape [::eco_wires_in Metal2 [expr {$x - $half_x}] [expr {[$rect yMin] - $half_y}] \
                         [expr {$x + $half_x}] [expr {[$rect yMax] + $half_y}] $net] {
          if {[lindex $shape 6]} {
            return 0
          }
        }
        for {set y [$rect yMin]} {$y <= [$rect yMax] && !$reached} {incr y $step} {
          if {![llength [::eco_wires_in Metal2 [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] \
                   [expr {$y + $half_y}] $net]]} {
            set reached 1
          }
        }
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# The instance moves to the free site nearest to (x, y) in database units, in that row's orientation, where
# ::eco_site_clear finds it clear of other nets' wires
proc ::eco_in_bounds {x y width} {
  if {![llength $::eco_bounds]} {
    return 1
  }
  set top [expr {$y + $::eco_row_height}]
  foreach box $::eco_bounds {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x + $width <= $x2 && $y >= $y1 && $top <= $y2} {
      return 1
    }
  }
  return 0
}
proc ::eco_place {inst x y} {
  if {![info exists ::eco_wire_tiles]} {
    ::eco_index_wires
  }
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set candidates {}
  foreach {row_y ids} $::eco_rows_at {
    set row_distance [expr {abs($row_y + $::eco_row_height / 2 - $y)}]
    if {$row_distance > [ord::microns_to_dbu $::eco_reach]} {
      continue
    }
    foreach id $ids {
      lassign [lindex $::eco_rows $id] x1 - x2 - site
      set taken [lsort -integer -index 0 [lmap cell [dict get $::eco_row_cells $id] \
        {expr {[lindex $cell 2] eq "" ? $cell : [continue]}}]]
      set start $x1
      foreach cell [concat $taken [list [list $x2 $x2 ""]]] {
        set end [expr {min([lindex $cell 0], $x2)}]
        # Sites in the gap from start to end
        set low [expr {$x1 + (($start - $x1 + $site - 1) / $site) * $site}]
        set high [expr {$x1 + (($end - $width - $x1) / $site) * $site}]
        for {set at $low} {$at <= $high} {incr at $site} {
          set cost [expr {$row_distance + abs($at + $width / 2 - $x)}]
          if {$cost <= [ord::microns_to_dbu $::eco_reach] && [::eco_in_bounds $at $row_y $width]} {
            lappend candidates [list $cost $id $at]
          }
        }
        set start [expr {max($start, [lindex $cell 1])}]
      }
    }
  }
  set found ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - id at
    lassign [lindex $::eco_rows $id] - row_y - - - orient
    $inst setOrient $orient
    $inst setLocation $at $row_y
    if {[::eco_site_clear $inst]} {
      set found $candidate
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 940 "eco: no free site clear of wires for [$inst getName] within $::eco_reach um"
  }
  set kept {}
  foreach cell [dict get $::eco_row_cells $id] {
    lassign $cell cell_x1 cell_x2 filler
    if {$filler ne "" && $cell_x1 < $at + $width && $cell_x2 > $at} {
      odb::dbInst_destroy [$block findInst $filler]
      lappend ::eco_fillers_removed $filler
    } else {
      lappend kept $cell
    }
  }
  dict set ::eco_row_cells $id $kept
  $inst setPlacementStatus PLACED
  ::eco_index_box [$inst getBBox] ""
}
set ::eco_fillers_removed {}
