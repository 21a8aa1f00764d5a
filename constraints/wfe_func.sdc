# wfe, functional mode

# Core clock
set period 8.31
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI clock
# aclk is clk passed by the AXI clock gate in every second cycle (aclk_phase), so it is declared at the gate's
# output with edges 1, 2 and 5 of clk: high for the first half of every other clk cycle, 16.62 ns apart. The gate
# has a timing arc from CLK only, so its latency comes from the clock path and no -combinational master is needed.
create_generated_clock -name aclk -source [get_pins u_aclk_gate/u_cell/CLK] -master_clock clk \
  -edges {1 2 5} [get_pins u_aclk_gate/u_cell/GCLK]
set_clock_uncertainty -setup 0.25 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

# Mode
# test_mode only moves every reset net to the pin, so the functional mode holds it low. The flow holds it too:
# left free, it made the reset wrapper's bypass from rst_n to every reset net a timed path in the flow, and the
# repair after routing stopped on it (runs/top_floorplan2_route5.rst). The flow's repair at global routing lifts
# the case analysis for its slew repair alone (global_route.tcl), so that the port net gets buffers.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low as well at sign-off. The flow sets WFE_FLOW_SDC and leaves it free, so that hold repair
# also sees the shift paths. scan_en is static in capture and shift runs at 25 MHz, so its setup paths at this
# clock are not real, and sign-off times them in the shift mode.
if {![info exists ::env(WFE_FLOW_SDC)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# Scan hops between partitions
# The partition's view keeps a setup check on scan_in, but with scan_en at 0 nothing inside reads it: the
# partition's equivalence check, which holds scan_en at 0, proves that. The hops (u_lane1 to u_lane3 runs 1.8 mm)
# are timed for setup in the shift mode, and for hold in both modes. -through serves the partition's view and
# flat timing alike, where the pin is hierarchical.
set_false_path -setup -through [get_pins {u_lane*/scan_in[*]}]

# Scan inputs of the top's own flops
# Likewise no scan flop selects SCD while scan_en is 0, which the top's equivalence check (scan_en held at 0)
# proves. The kit's Liberty puts no condition on the SCD setup check, and the stitched hops, some of which run
# across a band, are timed for setup in the shift mode instead. The synthesized netlist has no scan flops yet.
set scan_inputs [get_pins -quiet */SCD]
if {[llength $scan_inputs] > 0} {
  set_false_path -setup -to $scan_inputs
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports src_*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]
set axi_period [expr {2 * $period}]

# Frame-buffer streams, south
set stream_in [get_ports -filter "direction == input" {fb_rd_* fb_wb_*}]
set stream_out [get_ports -filter "direction == output" {fb_rd_* fb_wb_*}]
set_input_delay {*}$core -max [expr {0.45 * $period}] $stream_in
set_input_delay {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max [expr {0.45 * $period}] $stream_out
set_output_delay {*}$core -min 0.0 $stream_out

# Source driver, north
set_output_delay {*}$core -max 4.2 [get_ports src_*]
set_output_delay {*}$core -min 0.0 [get_ports src_*]

# AXI4-Lite and interrupts, west
set host_in [get_ports -filter "direction == input" s_axi_*]
set host_out [get_ports -filter "direction == output" {s_axi_* irq_*}]
set_input_delay {*}$axi -max [expr {0.40 * $axi_period}] $host_in
set_input_delay {*}$axi -min 0.0 $host_in
set_output_delay {*}$axi -max [expr {0.40 * $axi_period}] $host_out
set_output_delay {*}$axi -min 0.0 $host_out

# Clock phase, reset and test, south-west corner
set corner_in [get_ports {rst_n aclk_phase scan_en test_mode scan_in*}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $corner_in
set_input_delay {*}$core -min 0.0 $corner_in
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Reset
# The partition reset registers (u_lane0_rst to u_lane3_rst) sit beside their partitions, and their paths to the
# partitions' rst_n pins take no exception. The partition's Liberty view gives rst_n a setup and a hold check
# against clk, which stand for the recovery and removal checks inside the partition.
# rst_n is asserted asynchronously and reaches the two synchronizer stages (and, with test_mode high, every reset
# net), so it is bounded to one cycle like any asynchronous input.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# The synchronizer releases the reset two cycles after the pin, so the pin's own removal check protects nothing.
set_false_path -hold -from [get_ports rst_n]
