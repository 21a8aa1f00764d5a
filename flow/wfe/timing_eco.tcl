# Timing ECO on the routed top, before fill (sourced by signal_tm1.tcl)
# The route stage repairs timing once and then runs electrical rounds, whose buffers and reroutes are not
# timed again. On the release 1.3 build that left setup at -0.018 ns and hold at -0.033 ns on the extracted
# routes (runs/release13.rst). Here the routed nets are extracted once more, setup and hold are repaired
# against them with unchanged cells held in place, and only the changed nets are routed again, with the antenna
# rounds after them. The clock tree's nets and the scripted trees' cells are held, as in route_eco.tcl.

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

# The placement estimate stands behind nets that the repair makes, the extraction replaces it on routed nets
estimate_parasitics -placement
::wfe_timing_extract 5_3_timing_unrepaired
::wfe_timing_summary "routed, before repair"

foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1
global_route -start_incremental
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

# The changed nets routed again, then the antenna rounds while a net is over, up to four
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock Metal5-TopMetal1
set seed [expr {[info exists ::env(OR_SEED)] ? [list -or_seed $::env(OR_SEED)] : {}}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_timing_eco_drc.rpt -droute_end_iter 64 {*}$seed -verbose 1
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_timing_eco_drc.rpt -droute_end_iter 64 {*}$seed -verbose 1
}

::wfe_timing_extract 5_3_timing_repaired
::wfe_timing_summary "after repair and routing"
utl::info FLW 944 "timing eco: done"
