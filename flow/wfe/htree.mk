# The top's H-tree on its own: the tree's database from the placed top, and the tap arrivals per corner

WFE_HTREE := $(WFE_WORK)/htree
WFE_HTREE_PLACED := $(WFE_RESULTS)/3_5_place_dp.odb
WFE_HTREE_CORNERS = slow typ fast
WFE_HTREE_CORES ?= 4
WFE_HTREE_SCRIPTS = $(addprefix $(WFE_ROOT_DIR)/flow/wfe/,htree.tcl clock_tree.tcl plan.tcl clock_split.tcl \
  clock_balance.tcl join_regions.tcl parasitics.tcl config.mk) $(WFE_ROOT_DIR)/constraints/wfe_func.sdc
WFE_HTREE_VIEWS = $(addprefix $(WFE_LANE_VIEWS)/,wfe_lane.lef wfe_lane_slow.latency \
  $(foreach corner,$(WFE_HTREE_CORNERS),wfe_lane_$(corner).lib))

# One openroad session per corner in the flow's environment, logged beside the results
WFE_HTREE_RUN = $(subst NUM_CORES=4,NUM_CORES=$(WFE_HTREE_CORES),$(WFE_ORFS)) run \
  RUN_SCRIPT=$(WFE_ROOT_DIR)/flow/wfe/htree.tcl LOG_DIR=$(WFE_HTREE)

.PHONY: top-htree
top-htree: $(WFE_HTREE)/summary.txt
	cat $<

# The placed database is built by the top's flow when it is missing
$(WFE_HTREE_PLACED):
	$(MAKE) --no-print-directory top-detail-place

# Tree at the slow corner, where the tap balance is measured
$(WFE_HTREE)/htree.odb: $(WFE_HTREE_PLACED) $(WFE_HTREE_SCRIPTS)
	@for view in $(WFE_HTREE_VIEWS); do test -f $$view || { echo "top-htree: missing partition view $$view"; exit 1; }; done
	rm -f $@
	mkdir -p $(WFE_HTREE)
	$(WFE_HTREE_RUN) RUN_LOG_NAME_STEM=htree WFE_HTREE_CORNER=slow WFE_HTREE_INPUT=$< WFE_HTREE_OUTPUT=$@
	test -f $@

$(WFE_HTREE)/taps_%.rpt: $(WFE_HTREE)/htree.odb
	rm -f $@
	$(WFE_HTREE_RUN) RUN_LOG_NAME_STEM=taps_$* WFE_HTREE_CORNER=$* WFE_HTREE_INPUT=$< WFE_HTREE_REPORT=$@
	test -f $@

# Each report must hold an arrival for every partition pin and its closing line
$(WFE_HTREE)/summary.txt: $(foreach corner,$(WFE_HTREE_CORNERS),$(WFE_HTREE)/taps_$(corner).rpt)
	rm -f $@
	@for report in $^; do \
	  test "$$(grep -cE '^u_lane[0-3]/clk +-?[0-9]+\.[0-9]+ +-?[0-9]+\.[0-9]+$$' $$report)" = 4 || \
	    { echo "top-htree: $$report lacks an arrival at a partition pin"; exit 1; }; \
	  grep -q '^corner ' $$report || { echo "top-htree: $$report has no closing line"; exit 1; }; \
	done
	for report in $^; do sed -n '/^pin /,/^spread /p' $$report | sed "s/^/$$(basename $$report .rpt) /"; done > $@.partial
	grep -h '^corner ' $^ >> $@.partial
	echo "top-htree: partition pin spread (late) $$(grep -h '^corner ' $^ | sed -E 's/^corner ([a-z]+):.*spread ([0-9.]+) ns late.*/\1 \2 ns/' | paste -sd, | sed 's/,/, /g')" >> $@.partial
	mv $@.partial $@
