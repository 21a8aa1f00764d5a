# Revision 2 ECO on the released top, included by the project's Makefile after flow/wfe/rules.mk

WFE_ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The released database, and the work folder whose results/ihp-sg13g2/wfe/eco takes the patched one
WFE_ECO_START ?= $(WFE_WORK)/results/ihp-sg13g2/wfe/base/6_final.odb
WFE_ECO_WORK ?= $(WFE_WORK)
WFE_ECO_RESULTS = $(WFE_ECO_WORK)/results/ihp-sg13g2/wfe/eco
WFE_ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(WFE_CONFIG) WORK_HOME=$(WFE_ECO_WORK) \
  FLOW_VARIANT=eco WFE_LANE_VIEWS=$(WFE_LANE_VIEWS) NUM_CORES=4

# Slack of the new paths at each corner in each mode
WFE_ECO_TIMING = $(foreach mode,func shift,$(foreach corner,slow fast,$(WFE_ECO_RESULTS)/timing_$(mode)_$(corner).rpt))

.PHONY: eco-patch
eco-patch: $(WFE_ECO_RESULTS)/1_patched.odb $(WFE_ECO_TIMING)
	@grep -h '^Scan chain\|^Cells\|^Nets' $(WFE_ECO_WORK)/logs/ihp-sg13g2/wfe/eco/1_patch.log
	@grep -h '^new paths' $(WFE_ECO_TIMING)

# Netlist change, placement, clock and reset leaves and the scan splice
$(WFE_ECO_RESULTS)/1_patched.odb: $(WFE_ECO_START) $(WFE_ECO_DIR)/netlist.tcl $(WFE_ECO_DIR)/sites.tcl $(WFE_ECO_DIR)/route_wire.tcl $(WFE_ROOT_DIR)/constraints/wfe_func.sdc
	rm -f $@
	$(WFE_ECO_ORFS) run RUN_SCRIPT=$(WFE_ECO_DIR)/netlist.tcl RUN_LOG_NAME_STEM=1_patch WFE_ECO_START=$(WFE_ECO_START)
	test -f $@

$(WFE_ECO_RESULTS)/timing_%.rpt: $(WFE_ECO_RESULTS)/1_patched.odb $(WFE_ECO_DIR)/timing.tcl
	rm -f $@
	$(WFE_ECO_ORFS) run RUN_SCRIPT=$(WFE_ECO_DIR)/timing.tcl RUN_LOG_NAME_STEM=timing_$* \
	  WFE_ECO_MODE=$(word 1,$(subst _, ,$*)) WFE_ECO_CORNER=$(word 2,$(subst _, ,$*)) WFE_ECO_REPORT=$@
	test -f $@
