# Picture of revision 2 around its new cells: the nets that the ECO routed (highlight group 0) and its new cells
# (group 1) over the placed cells
# Reads ECO_PICTURE_ODB, the ECO's results folder for new_cells.txt and routed_nets.txt (ECO_PICTURE_RESULTS),
# and writes ECO_PICTURE_PNG. Run with the GUI offscreen, as the flow's final report saves its pictures.

read_db $::env(ECO_PICTURE_ODB)
set block [ord::get_db_block]

proc names_in {path} {
  if {![file exists $path]} {
    utl::error FLW 960 "eco picture: missing $path"
  }
  set file [open $path]
  set names [lmap line [split [string trim [read $file]] \n] {lindex [split $line " "] 0}]
  close $file
  if {![llength $names]} {
    utl::error FLW 961 "eco picture: $path names nothing"
  }
  return $names
}

# The area: every new cell, with a margin of 20 um
set margin [ord::microns_to_dbu 20.0]
set box {}
set new_cells [names_in $::env(ECO_PICTURE_RESULTS)/new_cells.txt]
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "eco picture: new cell $name is not in the database"
  }
  set cell [$inst getBBox]
  if {$box eq ""} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  } else {
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
      [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
  }
}
lassign $box x1 y1 x2 y2
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  {ord::dbu_to_microns $value}]
set routed [names_in $::env(ECO_PICTURE_RESULTS)/routed_nets.txt]
set ::eco_picture [list $area $routed $new_cells]
utl::info FLW 963 "eco picture: area [join $area { }] um, [llength $routed] routed nets"

set view [file join [file dirname [file normalize [info script]]] picture_view.tcl]
gui::show "source $view" false
if {![file exists $::env(ECO_PICTURE_PNG)]} {
  utl::error FLW 964 "eco picture: no $::env(ECO_PICTURE_PNG) written"
}
