# Timing ECO on the routed top, before fill (sourced by signal_tm1.tcl)
# The route stage repairs timing once and then runs electrical rounds, whose buffers and reroutes are not
# timed again. On the release 1.3 build that left setup at -0.018 ns and hold at -0.033 ns on the extracted
# routes (runs/release13.rst). Here the routed nets are extracted once more, drivers over their capacitance
# limit are split and setup and hold are repaired against them with unchanged cells held in place, and only the
# changed nets are routed again, with the antenna rounds after them. The clock tree's nets and the scripted
# trees' cells are held, as in route_eco.tcl.

utl::info FLW 940 "timing eco: start"
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extraction as sign-off makes it, in a session of its own on a copy, with each corner's capacitance scale
proc ::wfe_timing_extract {name} {
  set base $::env(RESULTS_DIR)/$name
  write_db $base.extract.odb
  set script [open $base.extract.tcl w]
  puts $script "read_db $base.extract.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        -log $::env(LOG_DIR)/$name.extract.log $base.extract.tcl >& /dev/null} message]} {
    utl::error FLW 941 "timing eco: extraction of $name failed: $message"
  }
  file delete $base.extract.odb
  set file [open $base.spef]
  set text [read $file]
  close $file
  foreach corner [sta::scenes] {
    set scale [dict get $::wfe_cap_scale $corner]
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      utl::error FLW 942 "timing eco: no '*C_UNIT 1 PF' line in $name.spef"
    }
    set file [open ${base}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner ${base}_$corner.spef
  }
}

proc ::wfe_timing_summary {label} {
  utl::report "\n== timing eco: $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

# Held nets
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set hold [expr {[regexp {^clock_} [$net getName]] && [$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      set hold 1
    }
  }
  if {$hold} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Cells on held nets (registers, SRAMs and clock gates on the tree) keep their size, so that no held net loses
# its wire below
set held_cells {}
foreach net $held_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}

# Blocks that take no cell: the partitions and the SRAMs, each widened by a margin, in database units
proc ::wfe_blocked_boxes {margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

proc ::wfe_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Routed segments of a net's wire as {layer x1 y1 x2 y2}, in database units
proc ::wfe_wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  set segments {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$previous ne ""} {
        lappend segments [list $layer {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [[$via getTopLayer] getName]
    }
  }
  return $segments
}

# Points every step along the given segments, off the blocks
proc ::wfe_wire_points {segments step boxes} {
  set points {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set count [expr {max(1, $length / $step)}]
    for {set i 0} {$i <= $count} {incr i} {
      set x [expr {$x1 + ($x2 - $x1) * $i / $count}]
      set y [expr {$y1 + ($y2 - $y1) * $i / $count}]
      if {![::wfe_blocked $x $y $boxes]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Antenna diodes under the wire. The router's repair puts a diode beside the gate. On the release 1.3 build the
# route stage gave chain_end_data[16] eleven such diodes, and the router joined them to the gate over a Metal4
# bridge, so that none was below the gate's Metal3 (750 um along the channel from the partition's Metal4 pin;
# ratio 328.84 against 200, runs/release13.rst); on a copy of that database this step's rounds with the
# router's repair cleared it only at the fourth diode. Here each net and layer over the ratio gets one diode
# under the middle of its longest wire on that layer, off the partitions and SRAMs, and the net is routed
# again.
proc ::wfe_antenna_diodes {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set found {}
  set net ""
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 936 "timing eco: antenna report names $name, which is not a net"
      }
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $layer eq ""} {
        utl::error FLW 935 "timing eco: unparsed antenna report line: $line"
      }
      dict set found [list $net $layer] 1
    }
  }
  if {![dict size $found]} {
    utl::error FLW 934 "timing eco: check_antennas found nets over the ratio and $report lists none"
  }
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  # No margin: the wire may run close beside a partition, and legalization moves the diode to the nearest row
  set boxes [::wfe_blocked_boxes 0]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  set nets {}
  foreach key [dict keys $found] {
    lassign $key net layer
    set longest ""
    set length -1
    foreach segment [::wfe_wire_segments $net] {
      lassign $segment on x1 y1 x2 y2
      if {$on eq $layer && abs($x2 - $x1) + abs($y2 - $y1) > $length} {
        set longest $segment
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      }
    }
    set points [expr {$longest eq "" ? {} : [::wfe_wire_points [list $longest] [ord::microns_to_dbu 2.0] $boxes]}]
    if {![llength $points]} {
      utl::warn FLW 933 "timing eco: no free point under the $layer wire of [$net getName]"
      continue
    }
    lassign $longest on x1 y1 x2 y2
    set mx [expr {($x1 + $x2) / 2}]
    set my [expr {($y1 + $y2) / 2}]
    set best [lindex [lsort -integer -index 2 [lmap point $points {
      lassign $point x y
      list $x $y [expr {abs($x - $mx) + abs($y - $my)}]
    }]] 0]
    lassign $best x y
    set name wire_diode_[llength [$block getInsts]]
    set diode [odb::dbInst_create $block $master $name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        [$diode findITerm [$mterm getName]] connect $net
      }
    }
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    utl::info FLW 932 [format "timing eco: %s on %s under its %.1f um of %s at (%.1f, %.1f)" $name [$net getName] \
      [ord::dbu_to_microns $length] $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    dict set nets $net 1
  }
  global_connect
  detailed_placement -max_displacement {200 200}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Capacitance on the extracted routes. Repair before routing works on the placement estimate, and on the release
# 1.3 build two register outputs that it had left under their 600 fF limit came out at 641.7 and 609.7 fF on the
# routes (registers at the east edge driving repeaters some 1,000 um west, runs/release13.rst). On the extracted
# routes of that build, repair_design counted 10 pins within a 10% margin and added no buffer. Here each driver
# over its limit on the extracted routes gets a buffer that takes its loads further than wfe_cap_near from it,
# placed at the point of its routed wire, off the partitions and SRAMs, that halves the way to those loads.
set ::wfe_cap_near 50.0
proc ::wfe_cap_split {} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_3_timing_eco_cap.rpt
  report_check_types -max_capacitance -violators -digits 4 > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[string first "max capacitance" $text] < 0 && [string trim $text] ne ""} {
    utl::error FLW 945 "timing eco: no capacitance check in $report"
  }
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set near [ord::microns_to_dbu $::wfe_cap_near]
  set boxes [::wfe_blocked_boxes [ord::microns_to_dbu 10.0]]
  set split 0
  set index 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit cap slack]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::warn FLW 931 "timing eco: $name has $cap against $limit and is not a cell's pin"
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net isDoNotTouch]} {
      utl::warn FLW 946 "timing eco: [$net getName] is held, its capacitance of $cap against $limit stays"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - dx dy
    set far {}
    set fx 0
    set fy 0
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $load]
      if {$iterm eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      if {abs($x - $dx) + abs($y - $dy) > $near} {
        lappend far $iterm
        incr fx $x
        incr fy $y
      }
    }
    if {![llength $far]} {
      utl::warn FLW 947 "timing eco: $name has $cap against $limit with no load further than $::wfe_cap_near um"
      continue
    }
    set fx [expr {$fx / [llength $far]}]
    set fy [expr {$fy / [llength $far]}]
    set best ""
    set best_cost 0
    foreach point [::wfe_wire_points [::wfe_wire_segments $net] [ord::microns_to_dbu 5.0] $boxes] {
      lassign $point x y
      set cost [expr {abs((abs($x - $dx) + abs($y - $dy)) - (abs($fx - $x) + abs($fy - $y)))}]
      if {$best eq "" || $cost < $best_cost} {
        set best $point
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::warn FLW 948 "timing eco: no free point on the wire of [$net getName]"
      continue
    }
    lassign $best x y
    while {[$block findInst cap_buffer_$index] ne "NULL" || [$block findNet cap_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master cap_buffer_$index]
    set output [odb::dbNet_create $block cap_net_$index]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    # Both nets are routed again after the repair, and with no wire they keep the placement estimate till then
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 949 [format "timing eco: %s at %.1f fF of %.1f, cap_buffer_%d for %d loads at (%.1f, %.1f)" $name \
      [expr {$cap * 1000}] [expr {$limit * 1000}] $index [llength $far] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr split
  }
  global_connect
  utl::info FLW 939 "timing eco: $split drivers split for capacitance"
  return $split
}

# The placement estimate stands behind nets that the repair makes, the extraction replaces it on routed nets
estimate_parasitics -placement
::wfe_timing_extract 5_3_timing_unrepaired
::wfe_timing_summary "routed, before repair"

foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1
global_route -start_incremental
# The timer takes nets made outside the resizer only after a new estimate, and the extraction then stands for
# every routed net again
if {[::wfe_cap_split]} {
  estimate_parasitics -placement
  ::wfe_timing_extract 5_3_timing_split
}
# No pin swap and no buffer removal, since those change routed nets without a new or resized cell to find them by
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 50 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 5

# Only new and resized cells move, and every net on them loses its wire, so that the router makes it anew
set held {}
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
    lappend changed $inst
  } elseif {$before($name) ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {200 200}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted $net]} {
      dict set rerouted $net 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
utl::info FLW 943 "timing eco: $added cells added, $resized resized, [dict size $rerouted] nets routed again"

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# The changed nets routed again, then the antenna rounds (diodes under the wire) while a net is over, up to four
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock Metal5-TopMetal1
set seed [expr {[info exists ::env(OR_SEED)] ? [list -or_seed $::env(OR_SEED)] : {}}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_timing_eco_drc.rpt -droute_end_iter 64 {*}$seed -verbose 1
for {set round 0} {$round < 4 && [check_antennas -report_file $::env(REPORTS_DIR)/5_3_timing_eco_antenna.rpt]} \
    {incr round} {
  ::wfe_antenna_diodes $::env(REPORTS_DIR)/5_3_timing_eco_antenna.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_timing_eco_drc.rpt -droute_end_iter 64 {*}$seed -verbose 1
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_3_timing_eco_antenna.rpt]
if {$antenna_nets} {
  utl::warn FLW 937 "timing eco: $antenna_nets nets over the antenna ratio after four rounds"
}

::wfe_timing_extract 5_3_timing_repaired
::wfe_timing_summary "after repair and routing"
utl::info FLW 944 "timing eco: done"
