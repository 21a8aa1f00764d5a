# Timing of one mode on a copy of the ECO's database, with extracted parasitics at every corner
# extract_parasitics drops the router's patches from the wires (route_eco.tcl), so it runs here, on a copy, and
# never in the session that writes the database.

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ECO_TIMING_CORNER)
set ::env(CORNERS) $corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_ODB)
source $::env(LAYER_PARASITICS_FILE)

# Extraction as at the final report, once for every mode and corner, scaled to the corner as sign-off scales it
set base [file rootname $::env(ECO_TIMING_ODB)]
if {![file exists $base.spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $base.spef
}
if {![file exists ${base}_$corner.spef]} {
  set file [open $base.spef]
  set text [read $file]
  close $file
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::wfe_cap_scale $corner] PF" scaled] != 1} {
    utl::error FLW 930 "eco timing: no '*C_UNIT 1 PF' line in $base.spef"
  }
  set file [open ${base}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
read_spef ${base}_$corner.spef

# Sign-off's constraints of the mode, in a session of one corner as at sign-off: with several corners loaded, a
# generated clock's latency mixes them. The flow's variant of the SDC leaves scan_en free, and the port budgets
# count from the mean clock arrival of the built tree (signoff help timing). The SDC sets loads, so the
# parasitics are read again after it.
unset -nocomplain ::env(WFE_FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef ${base}_$corner.spef

# Nets that the ECO routed
set routed {}
set file [open $::env(ECO_TIMING_NETS)]
foreach name [split [string trim [read $file]] \n] {
  dict set routed $name 1
}
close $file

# Worst slack, and each failing path with the routed nets on it, as
#   worst MODE CORNER max|min SLACK
#   path MODE CORNER max|min ENDPOINT SLACK {{NET LOAD_PIN} ...} SETUP_SLACK
# where LOAD_PIN is the pin of the path that the net drives, and SETUP_SLACK the endpoint's setup slack at this
# corner (for a hold path). Slack is in ns.
set mode $::env(ECO_TIMING_MODE)
set out [open $::env(ECO_TIMING_REPORT) w]
foreach delay {max min} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  set slack [expr {$worst eq "" ? "none" : [format %.4f [expr {[$worst slack] * 1e9}]]}]
  puts $out [list worst $mode $corner $delay $slack]
  utl::info FLW 931 "eco timing: $mode $corner $delay worst slack $slack ns"
  # A later search frees the path ends of the one before, so each failing path is read out first
  set failing {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 10000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    # The path's pins run from the endpoint back to the startpoint
    set on_path {}
    set previous ""
    foreach pin [lreverse [[$path_end path] pins]] {
      set iterm [sta::sta_to_db_pin $pin]
      set db_net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      set name [expr {$db_net eq "NULL" ? "" : [$db_net getName]}]
      if {$name ne "" && $name eq $previous && [$iterm isInputSignal]} {
        lappend on_path [list $name [get_full_name $pin]]
      }
      set previous [expr {[dict exists $routed $name] ? $name : ""}]
    }
    lappend failing [list [$path_end pin] [format %.4f [expr {[$path_end slack] * 1e9}]] $on_path]
  }
  foreach entry $failing {
    lassign $entry pin slack on_path
    set setup ""
    if {$delay eq "min" && [llength $on_path]} {
      set setup_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
      set setup [expr {$setup_end eq "" ? 1e9 : [format %.4f [expr {[$setup_end slack] * 1e9}]]}]
    }
    puts $out [list path $mode $corner $delay [get_full_name $pin] $slack $on_path $setup]
  }
  utl::info FLW 932 "eco timing: $mode $corner $delay [llength $failing] failing endpoints"
}
close $out
