# Revision 2: the changed nets routed on the patched top, repair, fill and the final views (variant eco)

ECO_ROUTE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROUTE_ROOT := $(abspath $(ECO_ROUTE_DIR)/../..)
ECO_TOP_WORK ?= $(ECO_ROUTE_ROOT)/build/wfe
ECO_LANE_VIEWS ?= $(ECO_ROUTE_ROOT)/build/wfe_lane/abstract/route
ECO_RESULTS = $(ECO_TOP_WORK)/results/ihp-sg13g2/wfe/eco
ECO_RELEASE_ODB ?= $(ECO_TOP_WORK)/results/ihp-sg13g2/wfe/base/6_final.odb
ECO_MODES = func $(ECO_ROUTE_ROOT)/constraints/wfe_func.sdc shift $(ECO_ROUTE_ROOT)/constraints/wfe_shift.sdc
ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROUTE_ROOT)/flow/wfe/config.mk \
  WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=eco WFE_LANE_VIEWS=$(ECO_LANE_VIEWS) NUM_CORES=4

.PHONY: eco-final
eco-final: $(ECO_RESULTS)/6_final.gds

# Routing rounds, antenna and hold repair, fill, and the comparison with the release
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/1_patched.odb $(ECO_RESULTS)/changed_nets.txt $(ECO_RELEASE_ODB) \
  $(wildcard $(ECO_ROUTE_DIR)/route*) $(ECO_ROUTE_DIR)/sites.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROUTE_DIR)/route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  ECO_MODES="$(ECO_MODES)" ECO_RELEASE_ODB=$(ECO_RELEASE_ODB)

# The flow's final report and GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
