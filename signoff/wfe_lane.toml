# wfe_lane, the pixel-lane partition

include = "signoff/wfe_lane.limits.toml"
design = "designs/wfe_lane.json"

[files]
synth = "build/wfe_lane/results/ihp-sg13g2/wfe_lane/route/1_2_yosys.v"
odb = "build/wfe_lane/results/ihp-sg13g2/wfe_lane/route/6_final.odb"
gds = "build/wfe_lane/results/ihp-sg13g2/wfe_lane/route/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the top's SRAM, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/wfe_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfe_lane_shift.sdc"]

# clock port, driven like the top's
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

# Partition budgets: every port is registered at its pin and the top's neighbour uses 60% of the period,
# except on scan_en and rst_n (40%), whose trees reach every register
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.324]
output_ns = [0.0, 4.986]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["lane_id*", "lane_in_*", "chain_in_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.986]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches the chains by location after placement"

# The chain word carries a 23-bit count in bits 22 to 0 and the collision flag in bit 31. Bits 30 to 23 stay in
# the port so that the word matches the top's 32-bit chain registers, and the partition passes zeros on them.
[[allow]]
what = "constant_output"
names = ["chain_out_data[23]", "chain_out_data[24]", "chain_out_data[25]", "chain_out_data[26]", "chain_out_data[27]", "chain_out_data[28]", "chain_out_data[29]", "chain_out_data[30]"]
reason = "spare bits of the 32-bit chain word, always zero: the count needs 23 bits"

[[allow]]
what = "unread_input"
names = ["chain_in_data[23]", "chain_in_data[24]", "chain_in_data[25]", "chain_in_data[26]", "chain_in_data[27]", "chain_in_data[28]", "chain_in_data[29]", "chain_in_data[30]"]
reason = "spare bits of the 32-bit chain word, always zero: the count needs 23 bits"

# The partition has no reset synchronizer and no register that test mode bypasses: its reset comes timed from
# the top, and its clock gates take scan_en as their test enable.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "kept in the partition's port list for the scan interface, with nothing inside to bypass in test"
