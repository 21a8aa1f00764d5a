# wfe revision 2: the collision status ECO on the release 1.1 top
# The design is the patched copy of the RTL and bench (make eco-sources), files.synth its synthesis with the
# release's settings (make eco-synth), and the layout the ECO's result on the released database.

include = "signoff/wfe.limits.toml"
design = "designs/wfe_eco.json"
patience = 4

[vars]
views = "route"

[files]
synth = "build/wfe/results/ihp-sg13g2/wfe/eco/1_2_yosys.v"
odb = "build/wfe/results/ihp-sg13g2/wfe/eco/6_final.odb"
gds = "build/wfe/results/ihp-sg13g2/wfe/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "wfe_lane"
lef = "build/wfe_lane/abstract/$views/wfe_lane.lef"
gds = "build/wfe_lane/abstract/$views/6_final.gds"
lib = { slow = "build/wfe_lane/abstract/$views/wfe_lane_slow.lib", fast = "build/wfe_lane/abstract/$views/wfe_lane_fast.lib", typical = "build/wfe_lane/abstract/$views/wfe_lane_typ.lib" }

# As for release 1.1: the kit's extra rule decks run once, with no time limit, on the final GDS
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/wfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfe_shift.sdc"]

# The released database and what the ECO may not change
[frozen]
start = "build/wfe/results/ihp-sg13g2/wfe/base/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
except = ["u_regs*collided_bits*", "eco_*"]
reason = "the 32 COLLIDED flops and the ECO's own cells (gates, clock and reset leaves, hold buffers, diodes) are new; every cell of release 1.1 stays where it is"

# ECO size, from the estimate in doc/plan.rst
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "nets_rerouted"
max = 400

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches the chains by location after placement; the ECO's flops join one chain"

# rst_n is asserted asynchronously and released through u_rst_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released by the two-stage synchronizer u_rst_sync"

# The chain word's spare bits (30 to 23) are tied low in the partition, so its view has no arc for them, and the
# last partition's copy reaches u_slots untimed
[[crossing]]
scheme = "static"
from = ["u_lane2.chain_out_data[23]", "u_lane2.chain_out_data[24]", "u_lane2.chain_out_data[25]", "u_lane2.chain_out_data[26]", "u_lane2.chain_out_data[27]", "u_lane2.chain_out_data[28]", "u_lane2.chain_out_data[29]", "u_lane2.chain_out_data[30]"]
to = ["u_slots.end_count_nonzero"]
reason = "spare bits of the chain word, tied low inside the partition: the count needs 23 bits"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another: twelve between the partitions in the RTL, the rest added with the chains"

# AXI4-Lite: registers are 32-bit words, and the only responses are OKAY and SLVERR
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte address bits below a 32-bit register word; every access is a whole word"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the engine answers OKAY (00) or SLVERR (10) only, so the low response bit is always 0"
