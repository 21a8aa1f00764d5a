# Flat timing of the top with its four partitions in OpenSTA, from each level's netlist and extracted parasitics
FLAT_TIMING ?= $(BUILD)/flat_timing

# Each level's netlist and parasitics come from the same signoff run. The flow's 6_final.v leaves out the
# antenna diodes, which the extracted SPEF names, so their nets would be read only partly annotated.
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/wfe/layout/final.v
FLAT_LANE_NETLIST ?= $(BUILD)/signoff/wfe_lane/layout/final.v
FLAT_TOP_PARASITICS ?= $(BUILD)/signoff/wfe/parasitics
FLAT_LANE_PARASITICS ?= $(BUILD)/signoff/wfe_lane/parasitics
FLAT_TOP_DEF ?= $(BUILD)/signoff/wfe/layout/final.def
FLAT_ORIENTATIONS ?= R0,MY,MX,R180
FLAT_MODES ?= func,shift
FLAT_CORNERS ?= slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C

.PHONY: flat-timing
flat-timing:
	@command -v sta >/dev/null || { echo "flat-timing: sta missing"; exit 1; }
	mkdir -p $(FLAT_TIMING)
	$(PYTHON_EXE) $(ROOT)/scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --lane-netlist $(FLAT_LANE_NETLIST) \
	  --top-parasitics $(FLAT_TOP_PARASITICS) --lane-parasitics $(FLAT_LANE_PARASITICS) \
	  --top-def $(FLAT_TOP_DEF) --orientations $(FLAT_ORIENTATIONS) \
	  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --jobs 4 --out $(FLAT_TIMING) > $(FLAT_TIMING)/run.log 2>&1 \
	  || { tail -5 $(FLAT_TIMING)/run.log; exit 1; }
	tail -1 $(FLAT_TIMING)/summary.txt
