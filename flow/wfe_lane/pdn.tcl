# Power grid: Metal1 rails, Metal5 and TopMetal1 stripes over the core, Metal5 over the LUT SRAM, supply pins on
# TopMetal1

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal5 runs east-west like the Metal1 rails, and pdngen puts vias only where two layers cross, so the rails
# reach TopMetal1 through via stacks and the Metal5 stripes join them there. A Metal5 stripe over a rail blocks
# that rail's stacks and leaves it unconnected (PDN-0179), so each stripe lies midway between two rails, 1.4 um
# wide to keep clear of their stacks. The pitch is ten rows, so every VDD stripe sits between the same pair.
# The offset gives the first stripe's centre line.
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set metal5_width 1.4
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing [expr {$row_height - $metal5_width}] \
  -pitch [expr {10 * $row_height}] -offset [expr {2.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# LUT SRAM grid
# The SRAM's VDD!, VDDARRAY! and VSS! pins run north-south on Metal4. Metal5 stripes cross them closely enough
# that the short VDD! pins (under 39 um) meet at least one stripe of their own net.
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
