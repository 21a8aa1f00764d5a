# wfe, the top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned 15,000 cells of its own; the ceiling allows for synthesis settings
cells = 30000

# 3% per rail, shared equally with wfe_lane because the two drops add
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal5, the H-tree on Metal5 and TopMetal1, power alone on TopMetal2
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# rst_n is the only asynchronous input
[timing]
max_delay_ns = 8.31

# setup at slow, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 16.62
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.31
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# clock port, beside the SoC's clock controller
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

# south: frame-buffer read and writeback streams, DMA mid-die
[[timing.port]]
name = ["fb_rd_*", "fb_wb_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20

# north: source-driver output to the panel timing controller at the pads
[[timing.port]]
name = ["src_*"]
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 50

# west: AXI4-Lite and interrupts, on the 60.15 MHz AXI clock
[[timing.port]]
name = ["s_axi_*", "irq_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# aclk_phase and the test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput: four pixels per cycle, from the testbench's sustained workload
[[goal]]
figure = "bench_pixels_per_cycle"
min = 4.0

# outline at RTL freeze: the 2 x 2 quad with 50 um channels, the SRAM bands and the control strips, 3339.36 x 2649.78 um die
[[goal]]
figure = "die_area_um2"
max = 8848570
