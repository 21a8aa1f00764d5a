# Pin sides: streams south, source driver north, host west, clock, reset and test at the south-west corner
source [file join [file dirname [info script]] plan.tcl]

proc edge_span {edge low high} {
  return "$edge:[format %.2f $low]-[format %.2f $high]"
}

# Clock, reset and test, beside the SoC's clock controller
set corner_pins [get_ports {clk rst_n aclk_phase scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $corner_pins -region [edge_span bottom $plan::core_x [expr {$plan::core_x + 80}]]

# Frame-buffer streams, in the corridor between the stream macros
set corridor_low [expr {$plan::corridor_x + $plan::halo}]
set corridor_high [expr {$plan::corridor_x + $plan::corridor - $plan::halo}]
set_io_pin_constraint -pin_names [get_ports {fb_rd_* fb_wb_*}] -region [edge_span bottom $corridor_low $corridor_high]

# Source driver, above the upper partitions' lane pins at the quad's centre
set north_low [expr {$plan::quad_center_x - 150}]
set north_high [expr {$plan::quad_center_x + 150}]
set_io_pin_constraint -pin_names [get_ports src_*] -region [edge_span top $north_low $north_high]

# Host, on the west edge beside the control block
set host_low [expr {$plan::control_y + 60}]
set host_high [expr {$plan::core_top - 60}]
set_io_pin_constraint -pin_names [get_ports {s_axi_* irq_*}] -region [edge_span left $host_low $host_high]
