# Scan shift simulation through every chain of the final netlists, in Icarus with the kit's cell and SRAM models

SCAN_SIM ?= $(BUILD)/scan_sim
SCAN_SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SIM_LANE_NETLIST ?= $(BUILD)/wfe_lane/results/ihp-sg13g2/wfe_lane/route/6_final.v
SCAN_SIM_TOP_NETLIST ?= $(BUILD)/wfe/results/ihp-sg13g2/wfe/base/6_final.v
SCAN_SIM_TIMEOUT ?= 900
SCAN_SIM_RUN = python3 $(ROOT)/scripts/scan_shift.py --cells $(SCAN_SIM_KIT)/sg13g2_stdcell/verilog \
  --srams $(SCAN_SIM_KIT)/sg13g2_sram/verilog --timeout $(SCAN_SIM_TIMEOUT)

.PHONY: scan-sim scan-sim-lane scan-sim-top
scan-sim: scan-sim-lane scan-sim-top

scan-sim-lane:
	mkdir -p $(SCAN_SIM)/wfe_lane
	$(SCAN_SIM_RUN) --top wfe_lane --out $(SCAN_SIM)/wfe_lane $(SCAN_SIM_LANE_NETLIST) \
	  > $(SCAN_SIM)/wfe_lane/scan_shift.log 2>&1 || { tail -20 $(SCAN_SIM)/wfe_lane/scan_shift.log; exit 1; }
	tail -6 $(SCAN_SIM)/wfe_lane/scan_shift.log
	grep -q '^SCAN SHIFT PASS wfe_lane$$' $(SCAN_SIM)/wfe_lane/scan_shift.log

# The top's chains run through all four partitions, so the partition's netlist is read as well
scan-sim-top:
	mkdir -p $(SCAN_SIM)/wfe
	$(SCAN_SIM_RUN) --top wfe --out $(SCAN_SIM)/wfe $(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_LANE_NETLIST) \
	  > $(SCAN_SIM)/wfe/scan_shift.log 2>&1 || { tail -20 $(SCAN_SIM)/wfe/scan_shift.log; exit 1; }
	tail -6 $(SCAN_SIM)/wfe/scan_shift.log
	grep -q '^SCAN SHIFT PASS wfe$$' $(SCAN_SIM)/wfe/scan_shift.log
