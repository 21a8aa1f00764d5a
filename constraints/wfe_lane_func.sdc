# wfe_lane, functional mode

# Clock
set period 8.31
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# test_mode is high only in test, where every reset net follows the pin, so the functional mode holds it low.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n lane_id* lane_in_* chain_in_* scan_en test_mode scan_in*}]
set_load 0.020 [all_outputs]

# Port budgets
# Every port has a register at the pin, so the partition keeps 40% of the period and the top gets 60%, in any of
# the four orientations in which the top places the partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_late [expr {0.60 * $period}]
set output_late [expr {0.60 * $period}]

# Inputs arrive from registers on other clock branches. The hop's hold budget (5% OCV on both unshared branches,
# 150 ps tap spread, 50 ps uncertainty and 2 x 100 ps port register spread) is carried on the input side as a
# negative minimum delay, so that it holds wherever the partition is placed. The multi-corner flow takes the slow value.
set hop_hold 0.70
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
  set hop_hold 0.60
}
set input_early [expr {-$hop_hold}]

# Lane input and lane identity
set_input_delay {*}$outside -max $input_late [get_ports {lane_id* lane_in_*}]
set_input_delay {*}$outside -min $input_early [get_ports {lane_id* lane_in_*}]

# Lane output
set_output_delay {*}$outside -max $output_late [get_ports lane_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports lane_out_*]

# Frame-end chain
set_input_delay {*}$outside -max $input_late [get_ports chain_in_*]
set_input_delay {*}$outside -min $input_early [get_ports chain_in_*]
set_output_delay {*}$outside -max $output_late [get_ports chain_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports chain_out_*]

# Scan ports, timed in capture
set_input_delay {*}$outside -max $input_late [get_ports scan_in*]
set_input_delay {*}$outside -min $input_early [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_late [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Reset
# rst_n comes from a register that the top places beside the partition, so its release is timed like any other
# input, with recovery and removal checked at every register that it clears.
set_input_delay {*}$outside -min $input_early [get_ports rst_n]

# Wide inputs
# scan_en and rst_n each reach about 3,000 register pins, and their hold budget needs about 0.4 ns of delay at the
# fast corner on the branches near the pins. The clock gates' test enables and the far recovery checks on the
# same nets leave no setup room for it at 60%, so the top gets 40% of the period on these two. Both come from
# a single register or port at the top (u_laneN_rst, the scan_en pin), and scan_en is held low in capture there.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_en rst_n}]
