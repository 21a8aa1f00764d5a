# Scan flops first, so that the plan measures the units with them
source [file join [file dirname [info script]] scan_replace.tcl]

# Die and core from the floorplan geometry
source [file join [file dirname [info script]] plan.tcl]

set ::env(DIE_AREA) [list 0 0 $plan::die_width $plan::die_height]
set ::env(CORE_AREA) [list $plan::core_x $plan::core_y \
  [expr {$plan::core_x + $plan::core_width}] [expr {$plan::core_y + $plan::core_height}]]
utl::info FLW 902 "plan: die [format {%.3f x %.3f} $plan::die_width $plan::die_height] um, core [format {%.3f x %.3f} $plan::core_width $plan::core_height] um"
utl::info FLW 906 "plan: stream logic [format %.0f $plan::stream_area] um2 in a [format %.2f $plan::stream_gap] um gap, control block logic [format %.0f $plan::control_area] um2 in [format {%.2f x %.2f} [expr {$plan::quad_x - $plan::halo - $plan::core_x}] [expr {$plan::core_top - $plan::control_y}]] um"
