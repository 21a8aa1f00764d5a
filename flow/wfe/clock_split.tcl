# Clock net split
# The tree builder clusters sinks by count, and a gated net whose registers lie along a control strip got leaf
# nets of four registers 750 um apart (543 ps of clock-pin slew at typical), and the aclk root a fanout of 16.
# Every clock net whose loads span more than wide_span or number more than eight is split here: its loads,
# taken along the longer side of their box, go in groups of at most eight within split_span, and each group
# gets a buffer at its centre.

set wide_span 300.0
set split_span 150.0
set split_cell sg13g2_buf_8
set split_count 0
set split_nets 0

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  return $loads
}

set candidates {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads [load_pins $net]
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] > 8 || $width > $wide_span || $height > $wide_span} {
    lappend candidates [list [$net getName] [expr {$width >= $height ? 1 : 2}]]
  }
}

foreach candidate $candidates {
  lassign $candidate net_name axis
  set net [[ord::get_db_block] findNet $net_name]
  set loads [lsort -real -index $axis [load_pins $net]]
  set groups {}
  set group {}
  set start 0.0
  foreach load $loads {
    set position [lindex $load $axis]
    if {[llength $group] == 8 || ([llength $group] > 0 && $position - $start > $split_span)} {
      lappend groups $group
      set group {}
    }
    if {[llength $group] == 0} {
      set start $position
    }
    lappend group $load
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    continue
  }
  if {[llength $groups] > 8} {
    utl::warn FLW 985 "clock split: $net_name needs [llength $groups] groups, more than the driver's fanout limit"
  }
  set index 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach load $group {
      lassign $load iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set name clock_split_${split_nets}_$index
    insert_buffer -buffer_cell $split_cell -net $net_name -load_pins $pins \
      -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
      -buffer_name $name -net_name ${name}_net
    [[lindex [lindex $group 0] 0] getNet] setSigType CLOCK
    incr index
    incr split_count
  }
  incr split_nets
}
estimate_parasitics -placement
utl::info FLW 986 "clock split: $split_nets of [llength $candidates] wide or large clock nets split with $split_count buffers"
