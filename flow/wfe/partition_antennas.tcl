# Antenna diodes at the partitions' pins
# The partition's abstract carries no antenna figures, so the router's antenna check cannot see the gates inside
# a partition that a top net reaches, nor the partition's drivers. Each partition input gets a diode beside its
# pin, and each gate that a partition output drives gets one beside it.

set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_pin ""
foreach mterm [$::diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set ::diode_pin [$mterm getName]
  }
}

proc place_diode {name net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]

  # The clock tree's own nets are dont_touch against repair, which a diode does not change
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm $::diode_pin] connect $net
  $net setDoNotTouch $held
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# A point just outside the partition, beside the pin
proc outside_pin {inst iterm} {
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {round(4.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
  switch $side {
    0 { return [list [expr {[$box xMin] - $gap}] $y] }
    1 { return [list [expr {[$box xMax] + $gap}] $y] }
    2 { return [list $x [expr {[$box yMin] - $gap}]] }
    default { return [list $x [expr {[$box yMax] + $gap}]] }
  }
}

set inputs 0
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wfe_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$inst getName]_[[$iterm getMTerm] getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    if {[$iterm isInputSignal]} {
      place_diode partition_diode_$name $net {*}[outside_pin $inst $iterm]
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set index 0
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        place_diode partition_diode_${name}_$index $net $x $y
        incr index
        incr gates
      }
    }
  }
}
global_connect
utl::info FLW 970 "partition antennas: $inputs diodes at partition inputs, $gates at gates that partition outputs drive"
