# wfe, the top level, in OpenROAD-flow-scripts

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = wfe
export DESIGN_NICKNAME = wfe

WFE_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
WFE_ROOT := $(abspath $(WFE_FLOW_DIR)/../..)

# Machine
export NUM_CORES = 4
export OR_SEED = 1

# Hard macros
# The twelve 512x64 SRAMs come from the PDK. The lane partition is a hard macro whose abstract and timing views
# the partition flow writes. WFE_LANE_VIEWS names the folder that holds wfe_lane.lef and wfe_lane_<corner>.lib.
# The partition's GDS joins at the final stage.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
WFE_LANE_VIEWS ?= $(WFE_ROOT)/build/wfe_lane/abstract/route

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(WFE_LANE_VIEWS)/wfe_lane.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(WFE_LANE_VIEWS)/wfe_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(WFE_LANE_VIEWS)/wfe_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(WFE_LANE_VIEWS)/wfe_lane_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(wildcard $(WFE_LANE_VIEWS)/6_final.gds)

# Timing corners: setup at slow, hold at slow and fast
export CORNERS = slow fast

# Wire and via parasitics for every estimate and the flow's extraction
export LAYER_PARASITICS_FILE = $(WFE_FLOW_DIR)/parasitics.tcl

# Synthesis
# The lane is a black box here, timed by its own views, so the partition's sources stay out. Modules are kept,
# so that cells carry their unit's name and the floorplan can find them.
LANE_SOURCES = $(WFE_ROOT)/rtl/wfe_lane.sv $(WFE_ROOT)/rtl/lane_%.sv $(WFE_ROOT)/rtl/wfe_sram_512x32.sv
WFE_RTL ?= $(filter-out $(LANE_SOURCES),$(sort $(wildcard $(WFE_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(WFE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = wfe_lane
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8310

# Constraints
# The flow reads the functional SDC with scan_en and test_mode free (see the SDC), so that placement and
# repair also see the shift paths.
export SDC_FILE = $(WFE_ROOT)/constraints/wfe_func.sdc
export WFE_FLOW_SDC = 1

# aclk_phase gates the AXI clock ahead of any reference pin, where the stock metrics report does not end.
export SKIP_REPORT_METRICS = 1

# Floorplan
# The die, the macro positions, the pins and the placement regions follow from the macro sizes and the area of
# the synthesized units (plan.tcl).
export PRE_FLOORPLAN_TCL = $(WFE_FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(WFE_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(WFE_FLOW_DIR)/fastroute.tcl
export IO_CONSTRAINTS = $(WFE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(WFE_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(WFE_FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL = $(WFE_FLOW_DIR)/regions.tcl
export PDN_TCL = $(WFE_FLOW_DIR)/pdn.tcl

# The floorplan's repair_timing only chases the reset net, which has no tree until global placement (-53 ns),
# and took six minutes for one resize. A margin far below that slack ends it at once, at this stage alone. The
# synthesis buffers stay: removing them (REMOVE_ABC_BUFFERS) cost 0.38 ns in the placement estimate.
do-2_1_floorplan: export SETUP_SLACK_MARGIN = -100

# Signals on Metal2 to Metal5 (Metal1 inside the cells); the clock tree adds TopMetal1 later, and TopMetal2
# carries power alone.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Each unit is placed in its region, which is sized for half density.
export PLACE_DENSITY = 0.55
# Buffers that timing-driven placement inserts belong to no region, so global placement would push them out of
# every region and away from their nets. Placement is driven by connectivity alone, and timing is repaired after.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(WFE_FLOW_DIR)/global_place.tcl

# The detailed placer keeps every cell of no region off the regions' rows. Repair buffers in no region join the
# region beside them first (join_regions.tcl). The rest can lie over a partition, where the nearest free row in
# a channel or a strip was up to 873 um away, so their reach is 900 um each way instead of the stock 500 sites
# by 100 rows (240 by 378 um).
export PRE_DETAIL_PLACE_TCL = $(WFE_FLOW_DIR)/detail_place.tcl
export DETAIL_PLACEMENT_ARGS = -max_displacement {900 900}
# improve_placement takes the legal result apart here (443 edge spacing violations, then "bad optional access"),
# as in OpenROAD issue 10677, so the stock optimization after legalization is off.
export ENABLE_DPO = 0

# Clock tree
# clock_tree.tcl builds the H-tree and the taps, and hands the tap nets and the nets behind clock gates to the
# tree builder (CTS_ARGS). Clusters of 8 keep to the kit's fanout limit.
export PRE_CTS_TCL = $(WFE_FLOW_DIR)/clock_tree.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The tap balance and timing repair follow in post_cts.tcl, after the SDC has been read again against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WFE_FLOW_DIR)/post_cts.tcl
export WFE_TIMING_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# Routing
# FastRoute's rounds against overflow do not converge here: on the first placement with the present layer
# adjustments the overflow was 12,922 after 10 extra rounds, 1,336 after 20 and 4,117 after 30, so the stage
# stops at 20 and hands what is left to detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 10 -allow_congestion -verbose
# Detailed routing brought 39,579 markers down to 38 in 7 rounds and to 3 by the 30th, so it gets the stock 64.
export DETAILED_ROUTE_END_ITERATION = 64
export PRE_DETAIL_ROUTE_TCL = $(WFE_FLOW_DIR)/detail_route.tcl
# Repair against the extracted routes, then the antenna rounds, in the router's session (route_eco.tcl)
export POST_DETAIL_ROUTE_TCL = $(WFE_FLOW_DIR)/route_eco.tcl
export PRE_GLOBAL_ROUTE_TCL = $(WFE_FLOW_DIR)/global_route.tcl
# Repair after global routing runs, then the global router's antenna repair (global_route.tcl gives it a ratio
# margin). Their legalizations reach the nearest free site, since global_route.tcl takes the placement regions
# out first. The router's antenna repair had been left out while global routing ended with overflow (after its
# 667 diodes, the incremental route over that overflow had not ended after 35 minutes); with no overflow since
# runs/top_floorplan2_route2.rst, it puts the diodes in before detailed routing, which found 387 antenna nets on
# that route and took 750 diodes and another 27 minutes of detailed routing for them. The repair stage
# (route_eco.tcl) runs the antenna rounds after detailed routing, once, after its own changes.
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_ANTENNA_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Plain fill only: the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Signal nets that detailed routing took up to TopMetal1 are routed again before fill (signal_tm1.tcl)
export PRE_FILLCELL_TCL = $(WFE_FLOW_DIR)/signal_tm1.tcl

# Stage inputs that ORFS does not track
WFE_STAGES = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(WFE_STAGES)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(WFE_FLOW_DIR)/scan_replace.tcl $(WFE_FLOW_DIR)/plan.tcl
$(WFE_STAGES)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(WFE_FLOW_DIR)/reset_tree.tcl $(WFE_FLOW_DIR)/scan_stitch.tcl
$(WFE_STAGES)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(WFE_FLOW_DIR)/join_regions.tcl
$(WFE_STAGES)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(WFE_FLOW_DIR)/clock_split.tcl $(WFE_FLOW_DIR)/clock_balance.tcl \
  $(WFE_FLOW_DIR)/join_regions.tcl
$(WFE_STAGES)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(WFE_FLOW_DIR)/partition_antennas.tcl $(WFE_FLOW_DIR)/clock_balance.tcl
$(WFE_STAGES)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL)
$(WFE_STAGES)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL) $(WFE_FLOW_DIR)/tree_layers.tcl $(WFE_FLOW_DIR)/timing_eco.tcl
