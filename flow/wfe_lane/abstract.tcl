# Timing view of the partition at one corner (slow, fast or typ), and its LEF
# Only this corner is loaded: with two, the fast view would get the slow corner's clock-to-output.

set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# A routed partition is timed on its built tree with extracted parasitics, and the placed one with ideal clocks
# and placement estimates
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(ABSTRACT_SPEF)
  report_parasitic_annotation

  # Mean clock arrival at the registers, for the top's tree
  set latency [open $::env(ABSTRACT_DIR)/wfe_lane_$corner.latency w]
  puts $latency [format %.4f [mean_clock_arrival clk]]
  close $latency
} else {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name wfe_lane_$corner $::env(ABSTRACT_DIR)/wfe_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/wfe_lane.lef
}
