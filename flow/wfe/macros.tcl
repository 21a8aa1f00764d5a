# Macro placement: partitions in a quad, SRAMs in the bands around it
source [file join [file dirname [info script]] plan.tcl]

# The location is the lower-left corner after the turn, already on the site grid.
proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "plan: [$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
}

# Partitions
# Mirrored so that the lower pair's lane pins face the south band, the upper pair's the north band, and all
# four chain groups meet at the centre.
lassign $plan::lanes lane0 lane1 lane2 lane3
place_fixed $lane0 $plan::quad_x $plan::quad_y R0
place_fixed $lane1 $plan::right_x $plan::quad_y MY
place_fixed $lane2 $plan::quad_x $plan::upper_y MX
place_fixed $lane3 $plan::right_x $plan::upper_y R180

# Waveform SRAMs
# Two columns a band, turned so that the pin edges face each other across the band's logic.
set upper_column_y [expr {$plan::column_y + $plan::sram_length + 2 * $plan::halo}]
set upper_east_y [expr {$plan::east_column_y + $plan::sram_length + 2 * $plan::halo}]
lassign $plan::waves wave0 wave1 wave2 wave3 wave4 wave5 wave6 wave7
place_fixed $wave0 $plan::west_outer_x $plan::column_y R90
place_fixed $wave1 $plan::west_outer_x $upper_column_y R90
place_fixed $wave2 $plan::west_inner_x $plan::column_y R270
place_fixed $wave3 $plan::west_inner_x $upper_column_y R270
place_fixed $wave4 $plan::east_outer_x $plan::east_column_y R270
place_fixed $wave5 $plan::east_outer_x $upper_east_y R270
place_fixed $wave6 $plan::east_inner_x $plan::east_column_y R90
place_fixed $wave7 $plan::east_inner_x $upper_east_y R90

# Stream SRAMs
# Input row along the core's south edge with pins up, writeback row above it with pins down.
lassign $plan::inbufs inbuf0 inbuf1
lassign $plan::wbbufs wbbuf0 wbbuf1
place_fixed $inbuf0 $plan::row_x $plan::inbuf_y MX
place_fixed $inbuf1 $plan::row_east_x $plan::inbuf_y MX
place_fixed $wbbuf0 $plan::row_x $plan::wbbuf_y R0
place_fixed $wbbuf1 $plan::row_east_x $plan::wbbuf_y R0
