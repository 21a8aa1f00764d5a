# Slack of the revision 2 patch's new paths at one corner in one mode, on placement estimates

set results $::env(RESULTS_DIR)
set timing_mode $::env(WFE_ECO_MODE)
set timing_corner $::env(WFE_ECO_CORNER)
set report $::env(WFE_ECO_REPORT)
set sdc [file join [file dirname $::env(WFE_TIMING_SDC)] wfe_$timing_mode.sdc]
foreach file [list $results/1_patched.odb $results/new_cells.txt $sdc] {
  if {![file exists $file]} {
    utl::error FLW 740 "eco timing: missing $file"
  }
}

# One corner only, as sign-off times it
set libraries_key "[string toupper $timing_corner]_LIB_FILES"
if {![info exists ::env($libraries_key)]} {
  utl::error FLW 741 "eco timing: no libraries for corner $timing_corner"
}
foreach library $::env($libraries_key) {
  read_liberty $library
}
read_db $results/1_patched.odb
set ::wfe_single_corner $timing_corner
source $::env(LAYER_PARASITICS_FILE)
unset -nocomplain ::env(WFE_FLOW_SDC)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Endpoints: the D pins of the changed and new registers, and the scan inputs on the spliced part of the chain
proc pins_of {pattern pin count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [get_pins [$inst getName]/$pin]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 742 "eco timing: [llength $found] cells match $pattern, expected $count"
  }
  return $found
}
set new_flops {}
set file [open $results/new_cells.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line " "] name master
  if {[string match sg13g2_sdfrbpq_* $master]} {
    lappend new_flops [$block findInst $name]
  }
}
close $file
if {[llength $new_flops] != 32} {
  utl::error FLW 743 "eco timing: [llength $new_flops] new flops in new_cells.txt, expected 32"
}
# Scan inputs that the new flops feed or read: their own and the next flop's on the chain
set scan_inputs {}
foreach flop $new_flops {
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_inputs [get_pins [[$iterm getInst] getName]/SCD]
    }
  }
}
set groups [list \
  "read_data D" [pins_of {^u_regs/read_data\[\d+\]\$} D 32] \
  "read_error and write_error D" [pins_of {^u_regs/(read|write)_error\$} D 2] \
  "collided_bits D" [lmap flop $new_flops {get_pins [$flop getName]/D}] \
  "scan inputs" [lsort -unique [concat [lmap flop $new_flops {get_pins [$flop getName]/SCD}] $scan_inputs]]]

# Worst setup and hold slack of each group, then every endpoint by hold slack
proc slack {pin min_max} {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $min_max]
  if {$path eq "NULL" || [$path slack] > 1e29} {
    return ""
  }
  return [format %.3f [expr {[$path slack] * 1e9}]]
}
sta::worst_slack_cmd max
set output [open $report w]
puts $output "# $timing_mode mode, $timing_corner corner, placement estimates: worst slack in ns (setup, hold); - where untimed"
set summary {}
set rows {}
foreach {group pins} $groups {
  set setups {}
  set holds {}
  foreach pin $pins {
    set setup [slack $pin max]
    set hold [slack $pin min]
    if {$setup ne ""} {
      lappend setups $setup
    }
    if {$hold ne ""} {
      lappend holds $hold
    }
    lappend rows [list [expr {$hold eq "" ? 1e9 : $hold}] [get_full_name $pin] [expr {$setup eq "" ? "-" : $setup}] \
      [expr {$hold eq "" ? "-" : $hold}]]
  }
  set worst_setup [expr {[llength $setups] ? [tcl::mathfunc::min {*}$setups] : "-"}]
  set worst_hold [expr {[llength $holds] ? [tcl::mathfunc::min {*}$holds] : "-"}]
  puts $output [format "%-30s %3d pins  setup %8s  hold %8s" $group [llength $pins] $worst_setup $worst_hold]
  lappend summary "$group $worst_setup/$worst_hold"
}
puts $output "\n# endpoints by hold slack"
foreach row [lsort -real -index 0 $rows] {
  puts $output [format "%-48s setup %8s  hold %8s" {*}[lrange $row 1 3]]
}
puts $output "\nnew paths $timing_mode $timing_corner (setup/hold ns): [join $summary {, }]"
close $output

# Worst paths in full
report_checks -to [concat {*}[dict values $groups]] -path_delay min -fields {slew cap fanout} -digits 3
report_checks -to [concat {*}[dict values $groups]] -path_delay max -fields {slew cap fanout} -digits 3
