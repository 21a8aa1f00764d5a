# Placement regions by data flow
source [file join [file dirname [info script]] plan.tcl]

# Whether an instance name, as written in the RTL, matches a glob of the list. Synthesis puts an escape before
# each bracket of a name, which is dropped first.
proc matches {name patterns} {
  set plain [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

# Boxes that cover the rows inside a band: the row pieces in the band, merged upwards where they line up. Global
# placement counts no fixed cell inside a region, so a region is made of rows alone and leaves out the macros and
# their keep-out.
proc row_boxes {box} {
  lassign [lmap value $box {ord::microns_to_dbu $value}] band_x0 band_y0 band_x1 band_y1
  set pieces {}
  foreach row [[ord::get_db_block] getRows] {
    set b [$row getBBox]
    set x0 [expr {max([$b xMin], $band_x0)}]
    set x1 [expr {min([$b xMax], $band_x1)}]
    if {$x0 < $x1 && [$b yMin] >= $band_y0 && [$b yMax] <= $band_y1} {
      lappend pieces [list $x0 [$b yMin] $x1 [$b yMax]]
    }
  }
  set boxes {}
  foreach piece [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 0 $pieces]]] {
    lassign $piece x0 y0 x1 y1
    set merged 0
    for {set i 0} {$i < [llength $boxes]} {incr i} {
      lassign [lindex $boxes $i] bx0 by0 bx1 by1
      if {$bx0 == $x0 && $bx1 == $x1 && $by1 == $y0} {
        lset boxes $i [list $bx0 $by0 $bx1 $y1]
        set merged 1
        break
      }
    }
    if {!$merged} {
      lappend boxes $piece
    }
  }
  return $boxes
}

# Region over the rows of a band that holds the named cells but the excepted ones
proc make_region {name box patterns {except {}}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach piece [row_boxes $box] {
    odb::dbBox_create $region {*}$piece
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    if {[matches [$inst getName] $patterns] && ![matches [$inst getName] $except]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 904 "plan: no cell matches region $name"
  }
  utl::info FLW 905 "plan: region $name holds $count cells in [llength [$region getBoundaries]] boxes"
}

# Global placement puts each region's cells inside the region's outline and keeps every other cell out of it,
# but it does not see the macros inside an outline, and it takes the area of every placement blockage off each
# region. So each region is a rectangle that holds no macro, the channels get no blockage, and the cells in no
# region (port buffers, the reset synchronizer, the clock gate) stay in the strips along the edges.

# Adds to a region's group every unplaced gate of a unit that drives only cells of the group, repeated until no
# more join, so that the logic between a band's registers stays in the band
proc add_fanin_logic {name prefix} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set added 0
  set joined 1
  while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [string first $prefix [$inst getName]] != 0 || [[$inst getMaster] isSequential]} {
        continue
      }
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {[[$load getInst] getGroup] ne $group} {
              incr outside
            }
          }
        }
      }
      if {$loads && !$outside} {
        $group addInst $inst
        incr joined
      }
    }
    incr added $joined
  }
  utl::info FLW 907 "plan: region $name takes $added more cells of $prefix"
}

# Each band's waveform SRAMs, their input and output registers (west_ and east_), the output enables and the
# band's builder word, between the facing pin edges
set west_waves {u_wave/west_*}
set east_waves {u_wave/east_*}
foreach mode {0 1 2 3} {
  lappend west_waves "u_wave/g_output\\\[$mode\\\].*" "u_wave/u_wave$mode/*"
  lappend east_waves "u_wave/g_output\\\[[expr {$mode + 4}]\\\].*" "u_wave/u_wave[expr {$mode + 4}]/*"
}
make_region west_waves [list [expr {$plan::west_outer_x + $plan::sram_depth + $plan::halo}] $plan::column_y \
  [expr {$plan::west_inner_x - $plan::halo}] $plan::column_top] $west_waves
make_region east_waves [list [expr {$plan::east_inner_x + $plan::sram_depth + $plan::halo}] $plan::east_column_y \
  [expr {$plan::east_outer_x - $plan::halo}] $plan::east_column_top] $east_waves
add_fanin_logic west_waves u_wave/
add_fanin_logic east_waves u_wave/

# Upper lanes' collect registers (lanes 2 and 3 are the upper halves of each bus), the alignment and the north
# output registers, in the north band. The upper lanes' feed registers stay with the stream logic: their
# enables are muxes in that logic, fed back from the registers' outputs, so in the north band each bit crossed
# the quad twice (122 nets between the bands), and from the south each crosses once, to the partition pin.
set north {u_lane2_rst/* u_lane3_rst/* u_seq/align_code* u_seq/align_valid*}
set lower {u_lane0_rst/* u_lane1_rst/*}
foreach {register width} {lane_in_valid 1 lane_in_op 3 lane_in_data 16 collect_valid 1 collect_write 1
                          collect_code 2 collect_state 16} {
  for {set bit 0} {$bit < 4 * $width} {incr bit} {
    if {$bit < 2 * $width} {
      lappend lower "u_seq/$register\\\[$bit\\\]*"
    } elseif {![string match lane_in_* $register]} {
      lappend north "u_seq/$register\\\[$bit\\\]*"
    }
  }
}
make_region north [list $plan::quad_x [expr {$plan::quad_top + $plan::halo}] $plan::quad_right $plan::core_top] $north

# Lower lanes' feed and collect registers, in the lane strip under the quad
make_region lane_strip [list $plan::quad_x [expr {$plan::wbbuf_y + $plan::sram_depth + $plan::halo}] \
  $plan::quad_right [expr {$plan::quad_y - $plan::halo}]] $lower

# Stream buffers and the rest of the sequencer, between the stream rows
make_region stream [list $plan::row_x [expr {$plan::inbuf_y + $plan::sram_depth + $plan::halo}] \
  [expr {$plan::row_east_x + $plan::sram_length}] [expr {$plan::wbbuf_y - $plan::halo}]] \
  {u_inbuf/* u_wbbuf/* u_seq/*}

# Control block: host interface, registers, slot table, table builder and the shared waveform access, above
# the west band's columns
make_region control [list $plan::core_x $plan::control_y [expr {$plan::quad_x - $plan::halo}] $plan::core_top] \
  {u_axi/* u_regs/* u_slots/* u_lutgen/* u_wave/*}
