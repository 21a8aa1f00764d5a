# Sign-off and own checks of revision 2 (the collision status ECO), on the ECO's database and the patched RTL

ECO_RESULTS = $(BUILD)/wfe/results/ihp-sg13g2/wfe/eco
ECO_SIGNOFF = $(SIGNOFF_OUT)/wfe_eco

.PHONY: signoff-eco reset-sim-eco scan-sim-eco flat-timing-eco layout-figures-eco tm2-spacing-eco eco-picture

signoff-eco:
	signoff run signoff/wfe_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF)

reset-sim-eco: eco-sources
	$(MAKE) --no-print-directory reset-sim RESET_SIM=$(BUILD)/reset_sim_eco RESET_SIM_SOURCES=$(BUILD)/eco/rtl \
	  RESET_SIM_BENCH=$(BUILD)/eco/tb/wfe_reset_tb.sv

# The partition is unchanged, so only the top's chains are traced again
scan-sim-eco:
	$(MAKE) --no-print-directory scan-sim-top SCAN_SIM=$(BUILD)/scan_sim_eco SCAN_SIM_TOP_NETLIST=$(ECO_RESULTS)/6_final.v

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TIMING=$(BUILD)/flat_timing_eco \
	  FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v FLAT_TOP_PARASITICS=$(ECO_SIGNOFF)/parasitics \
	  FLAT_TOP_DEF=$(ECO_SIGNOFF)/layout/final.def

layout-figures-eco:
	$(MAKE) --no-print-directory layout-figures TOP_FINAL=$(ECO_RESULTS)/6_final \
	  LAYOUT_FIGURES_OUT=$(BUILD)/layout_figures_eco

tm2-spacing-eco:
	$(MAKE) --no-print-directory tm2-spacing TOP_FINAL=$(ECO_RESULTS)/6_final \
	  LAYOUT_FIGURES_OUT=$(BUILD)/layout_figures_eco

# Picture of the ECO around its new cells (routed nets and new cells highlighted), and a small copy for the records
eco-picture:
	mkdir -p $(BUILD)/layout_figures_eco
	rm -f $(BUILD)/layout_figures_eco/eco_route.png
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROUTE_DIR)/picture.tcl RUN_LOG_NAME_STEM=picture ECO_PICTURE_ODB=$(ECO_RESULTS)/6_final.odb \
	  ECO_PICTURE_RESULTS=$(ECO_RESULTS) ECO_PICTURE_PNG=$(BUILD)/layout_figures_eco/eco_route.png
	convert $(BUILD)/layout_figures_eco/eco_route.png -resize 600x -colors 64 $(BUILD)/layout_figures_eco/eco_route_small.png
