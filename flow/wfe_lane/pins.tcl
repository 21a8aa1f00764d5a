# Pin plan
# South edge, next to the east corner: lane, clock, reset and scan pins on Metal4 (vertical).
# North edge, next to the east corner: chain pins on Metal4, each input bit beside its output bit. In the top's
# four placements all four groups then face the horizontal channel beside the centre of the quad: the hops run
# along and across that channel, and the chain's two ends leave it westwards, without using the vertical channel.
# Placed here with fixed coordinates, so that the top sees the same pins in all four orientations. Every
# offset from the die's edges is a whole number of tracks (0.48 um across, 0.42 um up), and so is the die, so a
# mirrored copy's pins land on the top's tracks too.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

set corner_gap 20.16
set pitch 2.40

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# South group, listed from the east corner westwards
set south [concat \
  [port_bits scan_out*] [port_bits scan_in*] scan_en test_mode \
  [port_bits lane_id*] rst_n clk \
  lane_out_valid lane_out_write [port_bits lane_out_code*] [port_bits lane_out_state*] \
  lane_in_valid [port_bits lane_in_op*] [port_bits lane_in_data*]]
set x [expr {$die_right - $corner_gap}]
foreach name $south {
  place_pin -pin_name $name -layer Metal4 -location [list $x 0] -pin_size {0.30 1.00} -force_to_die_boundary
  set x [expr {$x - $pitch}]
}

# North group, listed from the east corner westwards
set north [list chain_in_valid chain_out_valid]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north "chain_in_data\[$bit\]" "chain_out_data\[$bit\]"
}
set x [expr {$die_right - $corner_gap}]
foreach name $north {
  place_pin -pin_name $name -layer Metal4 -location [list $x $die_top] -pin_size {0.30 1.00} -force_to_die_boundary
  set x [expr {$x - $pitch}]
}

# Every signal port must have been placed by the two groups above
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 903 "pins left out of the pin plan: $unplaced"
}
