# Revision 2: the changed nets routed on the patched top, antenna and hold repair on them, and fill
# The router's own repair session failed on the released database (DRT-1010 on unchanged nets that it could not
# read back, then about a million markers once those were rerouted), and it moves neighbours and clock trunks
# whatever FIXED says. Each routing round here therefore routes its nets in a scratch session that holds every
# other net as special wiring (route_nets.tcl), and splices their wires into this database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_patched.odb 1_patched.sdc
set block [ord::get_db_block]
set ::eco_dir [file dirname [file normalize [info script]]]
source [file join $::eco_dir route_wire.tcl]

# Changed nets
set changed {}
set file [open $::env(RESULTS_DIR)/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 920 "eco route: changed net $name is not in 1_patched.odb"
  }
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
    utl::error FLW 921 "eco route: changed net $name still has wire in 1_patched.odb"
  }
  lappend changed $name
}
close $file
if {![llength $changed]} {
  utl::error FLW 922 "eco route: changed_nets.txt names no net"
}
utl::info FLW 923 "eco route: [llength $changed] changed nets"

# Every net that this script routes, for the comparison with the release at the end, and the unchanged ones
# among them (released nets, see ::eco_route)
set ::routed [dict create]
set ::released_routed [dict create]
close [open $::env(REPORTS_DIR)/eco_released_nets.txt w]

# Splice of a routing round's wires, as route_nets.tcl writes them with ::eco_wire_lines. Each wire is decoded
# again afterwards and must give the same lines.
proc ::eco_splice {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set file [open $path]
  set lines {}
  set nets {}
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "net"} {
      set name [lindex $line 1]
      lappend nets $name
      dict set lines $name {}
    } else {
      dict lappend lines $name $line
    }
  }
  close $file
  foreach name $nets {
    set net [$block findNet $name]
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach line [dict get $lines $name] {
      switch [lindex $line 0] {
        path {
          lassign $line - layer_name type rule_name
          set layer [$tech findLayer $layer_name]
          if {$rule_name eq ""} {
            $encoder newPath $layer $type
          } else {
            set rule [$block findNonDefaultRule $rule_name]
            if {$rule eq "NULL"} {
              set rule [$tech findNonDefaultRule $rule_name]
            }
            $encoder newPath $layer $type [$rule getLayerRule $layer]
          }
        }
        point {
          $encoder addPoint {*}[lrange $line 2 3]
        }
        point_ext {
          # Four arguments, so that Tcl picks the overload with the extension and not the one with a property
          $encoder addPoint {*}[lrange $line 2 4] 0
        }
        tech_via {
          $encoder addTechVia [$tech findVia [lindex $line 2]]
        }
        via {
          $encoder addVia [::eco_block_via {*}[lrange $line 2 3]]
        }
        rect {
          $encoder addRect {*}[lrange $line 1 4]
        }
      }
    }
    $encoder end
    if {[::eco_wire_lines $wire] ne [dict get $lines $name]} {
      utl::error FLW 924 "eco route: the spliced wire of $name differs from the routed one"
    }
  }
  return $nets
}

# A via that the router made, found or made again in this block
proc ::eco_block_via {name boxes} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    set found [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {$found eq $boxes} {
      return $via
    }
    set index 0
    while {[$block findVia [set name eco_via_$index]] ne "NULL"} {
      incr index
    }
  }
  set via [odb::dbVia_create $block $name]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $via [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  }
  return $via
}

# One routing round: the nets lose their wires, the block goes to the scratch session as a DEF, and the nets'
# new wires come back
proc ::eco_route {names label} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::routed $name 1
  }
  set base $::env(OBJECTS_DIR)/eco_route_$label
  set file [open $base.nets w]
  puts $file [join $names \n]
  close $file
  set start [clock seconds]
  write_def $base.def
  set ::env(ECO_ROUTE_DEF) $base.def
  set ::env(ECO_ROUTE_NETS) $base.nets
  set ::env(ECO_ROUTE_WIRES) $base.wires
  set ::env(ECO_ROUTE_DRC) $::env(REPORTS_DIR)/eco_route_${label}_drc.rpt
  # A round's first attempt stops at 20 of the router's rounds, and one that goes again gets the release's 64:
  # with held nets, the markers that stood at the 12th round on a trial of the patched top stood at the 20th too
  # (35, about two minutes a round), so the full 64 would only delay the second attempt.
  set ::env(ECO_ROUTE_ITERATIONS) [expr {[string match *_again* $label] ? 64 : 20}]
  set log $::env(LOG_DIR)/eco_route_$label.log
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        [file join $::eco_dir route_nets.tcl] >& $log} message]} {
    utl::error FLW 925 "eco route: routing round $label failed, see $log: $message"
  }
  set spliced [::eco_splice $base.wires]
  unset -nocomplain ::eco_wire_tiles
  file delete $base.def
  set file [open $log]
  set found [regexp {route nets: detailed routing done \([0-9]+ s\), ([0-9]+) markers} [read $file] - markers]
  close $file
  if {!$found} {
    utl::error FLW 929 "eco route: no marker count in $log"
  }
  utl::info FLW 926 "eco route: round $label, [llength $spliced] nets spliced, $markers router markers,\
    [expr {[clock seconds] - $start}] s"
  if {$markers == 0} {
    return
  }
  # Markers against held nets: the round goes once more with those nets too. An unchanged net among them (a
  # released net) loses its released wiring, so it is named here and in eco_released_nets.txt, and sign-off
  # counts it under nets_rerouted. The clock network's nets are never taken: a marker against one stops the
  # stage. On the patched top, whose new cells stand clear of held wiring (sites.tcl), 35 markers (Metal2 shorts
  # at the Via1 landings of new pins) stood after 20 rounds beside 16 held signal nets, and 1 once those were
  # routed again, beside one more.
  set block [ord::get_db_block]
  set file [open $::env(ECO_ROUTE_DRC)]
  set others {}
  set released {}
  set clock {}
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if {$name in $names || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[::eco_clock_net $net]} {
      dict set clock $name 1
      continue
    }
    dict set others $name 1
    if {![dict exists $::routed $name]} {
      dict set released $name 1
    }
  }
  close $file
  # A round goes again at most three times; each time takes the held nets that its markers name
  set again [expr {[regexp {_again(\d*)$} $label -> count] ? ($count eq "" ? 1 : $count) : 0}]
  if {$again >= 3 || ![dict size $others] || [dict size $clock]} {
    utl::error FLW 927 "eco route: round $label left $markers router markers ($::env(ECO_ROUTE_DRC)), beside\
      [dict size $clock] held nets of the clock network ([lrange [dict keys $clock] 0 4])"
  }
  utl::warn FLW 928 "eco route: round $label left $markers router markers beside [dict size $others] held nets,\
    [dict size $released] of them released ([lrange [dict keys $released] 0 9]), which are routed again with it"
  set file [open $::env(REPORTS_DIR)/eco_released_nets.txt a]
  foreach name [dict keys $released] {
    puts $file $name
    dict set ::released_routed $name 1
  }
  close $file
  set base_label [regsub {_again\d*$} $label {}]
  ::eco_route [concat $names [dict keys $others]] ${base_label}_again[expr {$again ? $again + 1 : ""}]
}

# ECO nets with a pin within reach of a pin of the given nets: on a trial, a net rerouted for its diode beside
# another ECO net's held wire (two pins of one SRAM) left a spacing marker after all 64 rounds, so such
# neighbours are routed again with it
proc ::eco_neighbours {names reach} {
  set block [ord::get_db_block]
  set points {}
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set found {}
  foreach name [dict keys $::routed] {
    if {$name in $names} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      lassign [$iterm getAvgXY] - x y
      foreach point $points {
        lassign $point px py
        if {abs($x - $px) <= $reach && abs($y - $py) <= $reach} {
          lappend found $name
          break
        }
      }
      if {[lindex $found end] eq $name} {
        break
      }
    }
  }
  return $found
}

# Free sites (sites.tcl): new cells (diodes and delay cells) go to the nearest free site clear of other nets'
# wires, where only filler cells stand, and nothing else moves
source [file join $::eco_dir sites.tcl]

# Antenna violations on the routed nets, as a dict of net and violating pins
proc ::eco_antennas {label} {
  set report $::env(REPORTS_DIR)/eco_antennas_$label.rpt
  set violating [check_antennas -report_file $report]
  set found {}
  set others {}
  set net ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Net:\s*(\S+)} $line - net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s*(\S+)} $line - pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {[dict exists $::routed $net]} {
        if {$pin ni [expr {[dict exists $found $net] ? [dict get $found $net] : {}}]} {
          dict lappend found $net $pin
        }
      } else {
        dict set others $net 1
      }
    }
  }
  close $file
  if {$violating != [dict size $found] + [dict size $others]} {
    utl::error FLW 937 "eco route: check_antennas found $violating nets, $report names\
      [expr {[dict size $found] + [dict size $others]}]"
  }
  if {[dict size $others]} {
    utl::warn FLW 941 "eco route: [dict size $others] nets that the ECO did not route break an antenna rule\
      ([lrange [dict keys $others] 0 9]); they are left as released"
  }
  return $found
}

# Timing of each mode at each corner with extracted parasitics (route_timing.tcl), as the lines of its reports
proc ::eco_timing {label} {
  set base $::env(OBJECTS_DIR)/eco_timing_$label
  write_db $base.odb
  set file [open $base.nets w]
  puts $file [join [dict keys $::routed] \n]
  close $file
  set ::env(ECO_TIMING_ODB) $base.odb
  set ::env(ECO_TIMING_NETS) $base.nets
  set lines {}
  foreach {mode sdc} $::env(ECO_MODES) {
    foreach corner $::env(CORNERS) {
      set ::env(ECO_TIMING_SDC) $sdc
      set ::env(ECO_TIMING_MODE) $mode
      set ::env(ECO_TIMING_CORNER) $corner
      set ::env(ECO_TIMING_REPORT) $::env(REPORTS_DIR)/eco_timing_${label}_${mode}_$corner.rpt
      set log $::env(LOG_DIR)/eco_timing_${label}_${mode}_$corner.log
      if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
            [file join $::eco_dir route_timing.tcl] >& $log} message]} {
        utl::error FLW 942 "eco route: timing of $mode at $corner ($label) failed, see $log: $message"
      }
      set file [open $::env(ECO_TIMING_REPORT)]
      foreach line [split [string trim [read $file]] \n] {
        if {[lindex $line 0] eq "worst"} {
          utl::info FLW 943 "eco route: $label, [lrange $line 1 3] worst slack [lindex $line 4] ns"
        }
        lappend lines $line
      }
      close $file
    }
  }
  file delete $base.odb
  return $lines
}

# Hold repair: delay cells ahead of the load pin that the failing path takes off its last routed net, one after
# the other, until they add the hold slack that the endpoint lacks (up to hold_margin) in the last timing. This
# session has the flow's SDC, not sign-off's, so it measures only what each cell adds: the endpoint's hold and
# setup slack before and after, on the extracted parasitics of the last timing. A cell that leaves the endpoint
# less than setup_margin of setup slack is taken out again and the next smaller one tried, and no endpoint gets
# more than hold_cells. On the partition, a sg13g2_dlygate4sd3_1 added about 0.25 ns of hold at fast and took
# 0.65 ns of setup at slow.
set ::eco_hold_margin 0.05
set ::eco_setup_margin 0.3
set ::eco_hold_cells 6
set ::eco_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set ::eco_added 0
proc ::eco_slack {pin delay} {
  set slack 1e9
  foreach corner [sta::scenes] {
    set path_end [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $corner] 0]
    if {$path_end ne ""} {
      set slack [expr {min($slack, [$path_end slack] * 1e9)}]
    }
  }
  return $slack
}
proc ::eco_repair_hold {targets label} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_timing_${label}_$corner.spef
  }
  set touched {}
  dict for {endpoint target} $targets {
    lassign $target - load_pin hold setup
    set endpoint_pin [get_pins -quiet $endpoint]
    if {$endpoint_pin eq ""} {
      set endpoint_pin [get_ports $endpoint]
    }
    set hold_start [::eco_slack $endpoint_pin min]
    set setup_start [::eco_slack $endpoint_pin max]
    set setup [expr {min($setup, $setup_start)}]
    set added 0
    set gain 0.0
    set loss 0.0
    set cells $::eco_delay_cells
    while {$hold + $gain < $::eco_hold_margin && $added < $::eco_hold_cells && [llength $cells]} {
      set iterm [sta::sta_to_db_pin [get_pins $load_pin]]
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] - x y
      # insert_buffer appends a number to both names
      insert_buffer -buffer_cell [lindex $cells 0] -net [$net getName] -load_pins [get_pins $load_pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold_ -net_name eco_hold_net_
      set inst [[[$iterm getNet] getFirstOutput] getInst]
      set new_loss [expr {$setup_start - [::eco_slack $endpoint_pin max]}]
      # A cell that would leave less than setup_margin goes out again, and the load pin back on its net
      if {$setup - $new_loss < $::eco_setup_margin} {
        set inserted [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $inserted
        set cells [lrange $cells 1 end]
        continue
      }
      ::eco_place $inst $x $y
      dict set touched [$net getName] 1
      dict set touched [[$iterm getNet] getName] 1
      incr added
      incr ::eco_added
      set gain [expr {[::eco_slack $endpoint_pin min] - $hold_start}]
      set loss $new_loss
    }
    utl::info FLW 944 [format "eco route: %s, %d delay cells before %s: hold %.3f ns, setup %.3f ns in the last\
      timing, %.3f ns added and %.3f ns taken" $endpoint $added $load_pin $hold $setup $gain $loss]
    if {$hold + $gain < 0} {
      utl::warn FLW 945 [format "eco route: %s stays at %.3f ns of hold slack" $endpoint [expr {$hold + $gain}]]
    }
  }
  return [dict keys $touched]
}

# New cells clear of held wires
# The router cannot reach a pin under a held net's Metal2, nor place a cell under its Metal1: on a trial that put
# the new cells on fill sites under the release's wiring, 117 of 172 had such a pin and the changed nets stood at
# 491 markers (434 Metal2 shorts) when stopped. The patch (netlist.tcl) places them on clear sites; this holds
# it to that before any routing. The new cells are those that the released database does not have.
set release [odb::dbDatabase_create]
odb::read_db $release $::env(ECO_RELEASE_ODB)
set released_cells {}
foreach inst [[[$release getChip] getBlock] getInsts] {
  dict set released_cells [$inst getName] 1
}
odb::dbDatabase_destroy $release
::eco_index_rows
::eco_index_wires
set new_cells 0
set blocked {}
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]] || [[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    continue
  }
  incr new_cells
  if {![::eco_site_clear $inst]} {
    lappend blocked [$inst getName]
  }
}
if {[llength $blocked]} {
  utl::error FLW 953 "eco route: [llength $blocked] of $new_cells new cells stand under held wires: [lrange $blocked 0 9]"
}
utl::info FLW 954 "eco route: $new_cells new cells, each clear of held wires"

# Routing, then repair rounds on the routed nets: diodes while an antenna rule breaks, and once none does, timing
# and hold repair. Timing takes longer than a routing round, so it waits for the antenna rounds. The loop ends
# when a round finds neither.
set start [clock seconds]
::eco_route $changed changed
utl::info FLW 946 "eco route: changed nets routed in [expr {[clock seconds] - $start}] s"
::eco_index_rows
set repair_rounds 6
set diodes 0
set diode_index 0
for {set round 1} {1} {incr round} {
  set start [clock seconds]
  set antennas [::eco_antennas round$round]
  set hold_targets {}
  if {![dict size $antennas]} {
    set setup_failing {}
    set elsewhere {}
    foreach line [::eco_timing round$round] {
      lassign $line kind mode corner delay endpoint slack on_path
      if {$kind ne "path"} {
        continue
      }
      if {![llength $on_path]} {
        dict set elsewhere $endpoint 1
        continue
      }
      if {$delay eq "min"} {
        # The worst hold slack over modes and corners, and the worst setup slack
        set setup [lindex $line 7]
        if {[dict exists $hold_targets $endpoint]} {
          lassign [dict get $hold_targets $endpoint] - - worst_hold worst_setup
          set slack [expr {min($slack, $worst_hold)}]
          set setup [expr {min($setup, $worst_setup)}]
        }
        dict set hold_targets $endpoint [list {*}[lindex $on_path end] $slack $setup]
      } else {
        dict set setup_failing $endpoint $slack
      }
    }
    if {[dict size $elsewhere]} {
      utl::warn FLW 939 "eco route: round $round, [dict size $elsewhere] failing endpoints with no routed net on the\
        path ([lrange [dict keys $elsewhere] 0 4]); they are left as released"
    }
    if {[dict size $setup_failing]} {
      utl::error FLW 948 "eco route: setup fails on paths through routed nets at\
        [lrange [dict keys $setup_failing] 0 9], which this script does not repair"
    }
  }
  utl::info FLW 947 "eco route: round $round, [dict size $antennas] antenna nets, [dict size $hold_targets] hold\
    endpoints failing on routed nets ([expr {[clock seconds] - $start}] s)"
  if {![dict size $antennas] && ![dict size $hold_targets]} {
    break
  }
  if {$round > $repair_rounds} {
    utl::error FLW 949 "eco route: antenna or hold repair not done after $repair_rounds rounds"
  }

  # A diode beside each violating gate pin
  set touched {}
  dict for {net_name pins} $antennas {
    set net [$block findNet $net_name]
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      lassign [$iterm getAvgXY] - x y
      while {[$block findInst eco_diode_[incr diode_index]] ne "NULL"} {}
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco_diode_$diode_index]
      ::eco_place $diode $x $y
      [$diode findITerm A] connect $net
      incr diodes
    }
    dict set touched $net_name 1
  }
  if {[dict size $hold_targets]} {
    foreach name [::eco_repair_hold $hold_targets round$round] {
      dict set touched $name 1
    }
  }
  if {![dict size $touched]} {
    utl::error FLW 938 "eco route: round $round found failures on routed nets but could repair none"
  }
  global_connect
  set touched [dict keys $touched]
  ::eco_route [concat $touched [::eco_neighbours $touched [ord::microns_to_dbu 3.0]]] repair$round
}
file delete -force {*}[glob -nocomplain $::env(OBJECTS_DIR)/eco_timing_*]

# Fill, only where sites are empty
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::info FLW 950 "eco route: $diodes diodes, $::eco_added delay cells, [llength $::eco_fillers_removed] filler cells\
  removed for them, [dict size $::routed] nets routed, [dict size $::released_routed] of them released ones"

set file [open $::env(RESULTS_DIR)/routed_nets.txt w]
puts $file [join [dict keys $::routed] \n]
close $file

# Every other net's wire against the release; 6_1_fill.odb is written only if they are the same
set unchecked $::env(OBJECTS_DIR)/eco_6_1_fill.odb
write_db $unchecked
if {[catch {exec $::env(OPENROAD_EXE) -python -no_init -no_splash -exit [file join $::eco_dir route_compare.py] \
      $::env(ECO_RELEASE_ODB) $unchecked $::env(RESULTS_DIR)/routed_nets.txt >& $::env(REPORTS_DIR)/eco_route_compare.rpt}]} {
  utl::error FLW 951 "eco route: the unchanged nets differ from the release, see $::env(REPORTS_DIR)/eco_route_compare.rpt"
}
utl::info FLW 952 "eco route: [string trim [exec tail -1 $::env(REPORTS_DIR)/eco_route_compare.rpt]]"
file copy -force $::env(RESULTS_DIR)/1_patched.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file rename -force $unchecked $::env(RESULTS_DIR)/6_1_fill.odb
