# wfe_lane, the pixel-lane partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned 17,000 cells; the ceiling allows for synthesis settings
cells = 34000

# 3% per rail, shared equally with wfe because the two drops add
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal4 under a Metal5 and TopMetal1 grid
[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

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
name = ["clk"]
modes = ["func"]
period_ns = 8.31
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze: near-square at 52% utilization, 859.20 x 861.84 um die
[[goal]]
figure = "die_area_um2"
max = 740493
