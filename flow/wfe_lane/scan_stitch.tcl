# Scan chains, stitched by location after global placement
# The scan flops are taken in a serpentine over bands of the core and cut into one chain per scan_in port.
# All flops of the partition hang on one clock tree, so hold repair, not lockup latches, covers the hops between
# gated branches.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 905 "scan port $name is missing"
  }
  return [$bterm getNet]
}

# Net behind an input port buffer, if buffer_ports put one there
proc past_input_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

# The pin that an output port is fed from: its port buffer's input, or the port itself
proc output_feed {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return [[ord::get_db_block] findBTerm $name]
}

# Serpentine order
set band [expr {20 * $dbu}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set length [expr {([llength $ordered] + $chains - 1) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [past_input_buffer [port_net "scan_in\[$chain\]"]]
  foreach entry [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    set scan_input [[lindex $entry 2] findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[[lindex $entry 2] findITerm Q] getNet]
  }

  # The RTL ties scan_out low, so the tie cell gives way to the chain's last flop. A port without a buffer
  # gets one, because buffer_ports skipped the tied port.
  set feed [output_feed "scan_out\[$chain\]"]
  set old [$feed getNet]
  foreach iterm [$old getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[string match *dbBTerm* $feed]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $old
    set pin [[lindex [$feed getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
    $buffer setPlacementStatus PLACED
  } else {
    $feed disconnect
    $feed connect $previous
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}
utl::report "Scan chains: $chains of up to $length flops over [llength $ordered] scan flops"
global_connect
