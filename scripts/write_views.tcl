# Hand-off views of one level from its final database: layout (LEF and netlists), Liberty at one corner, or
# the SDC of one mode

set design $::env(VIEWS_DESIGN)
set kind $::env(VIEWS_KIND)
set out $::env(VIEWS_DIR)

# Libraries of the corner
# Only this corner is loaded: with two, the fast view would get the slow corner's clock-to-output.
if {$kind ne "layout"} {
  set corner $::env(VIEWS_CORNER)
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$::env(VIEWS_ODB) holds [$block getName], not $design"
}

# Names as extracted
# The tree builder escapes the slashes in the names of nets and buffers under a kept module, and the sign-off
# extraction writes them with plain slashes. We rename them the same way, so that the netlist, the timing
# session and the SPEF agree.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# Cells without signal pins (fill)
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical $name
  }
}

# Abstract and netlists
# Fill is left out of both netlists, as in the netlists that sign-off reads.
if {$kind eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v
  exit
}

# Every other cell, the partition included, needs a view at this corner.
dict for {name master} $masters {
  if {$name ni $physical && [get_lib_cells -quiet $name] eq ""} {
    error "no $corner Liberty view of $name"
  }
}

# Parasitics of the corner
# The SPEF divides hierarchy with its own character, and plain slashes in its names are part of the name.
set spef $::env(VIEWS_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Every net with a load must be annotated, or the view would time it without its wire. Drivers without loads
# (the tree builder's dummy loads, unread inputs) have no wire to extract.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  error "no parasitic annotation summary for $spef"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set port [$block findBTerm $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  } elseif {$port ne "NULL"} {
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [lmap term [$net getITerms] { $term isInputSignal }] 0]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
puts "[llength $unannotated] drivers with loads not fully annotated, $count unannotated drivers in all"
if {[llength $unannotated]} {
  error "$spef leaves [llength $unannotated] drivers with loads in $design not fully annotated: [lrange $unannotated 0 9]"
}

if {$kind eq "liberty"} {
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
} else {
  write_sdc -no_timestamp $out/${design}_$::env(VIEWS_MODE)_$corner.sdc
}
