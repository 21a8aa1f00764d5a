# Pixel-lane partition: synthesis to global placement, checks and abstract views

LANE_FLOW := $(ROOT)/flow/wfe_lane
LANE_CONFIG ?= $(LANE_FLOW)/config.mk
LANE_VARIANT ?= base
LANE_WORK := $(BUILD)/wfe_lane
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/wfe_lane/$(LANE_VARIANT)
LANE_REPORTS = $(LANE_WORK)/reports/ihp-sg13g2/wfe_lane/$(LANE_VARIANT)
LANE_PLACED = $(LANE_RESULTS)/3_3_place_gp.odb
LANE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) \
            WORK_HOME=$(LANE_WORK) FLOW_VARIANT=$(LANE_VARIANT) NUM_CORES=$(NUM_CORES)

LANE_DEF = $(LANE_RESULTS)/3_3_place_gp.def
LANE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

.PHONY: lane-synth lane-floorplan lane-place lane-def lane-checks lane-timing lane-view lane-abstract lane-clean

# Flow stages (ORFS reruns only the stages whose inputs changed)
lane-synth:
	$(LANE_ORFS) synth

lane-floorplan:
	$(LANE_ORFS) floorplan

lane-place:
	$(LANE_ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory lane-checks lane-timing

# Checks of the placed partition
lane-def:
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_FLOW)/write_view.tcl RUN_LOG_NAME_STEM=write_view \
	  VIEW_ODB=$(LANE_PLACED) VIEW_DEF=$(LANE_DEF)

lane-checks: lane-def
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_FLOW)/check_place.tcl RUN_LOG_NAME_STEM=check_place_func \
	  CHECK_ODB=$(LANE_PLACED) CHECK_SDC=$(ROOT)/constraints/wfe_lane_func.sdc
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_FLOW)/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift \
	  CHECK_ODB=$(LANE_PLACED) CHECK_SDC=$(ROOT)/constraints/wfe_lane_shift.sdc
	$(PYTHON_EXE) $(ROOT)/scripts/check_floorplan.py --config $(LANE_CONFIG) --def $(LANE_DEF) \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef))

lane-timing:
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_FLOW)/timing_report.tcl RUN_LOG_NAME_STEM=timing_place \
	  TIMING_ODB=$(LANE_PLACED) TIMING_SDC=$(ROOT)/constraints/wfe_lane_func.sdc \
	  TIMING_REPORT=$(LANE_REPORTS)/place_timing.rpt

# Layout picture of the placed partition
lane-view: lane-def
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(LANE_FLOW)/layout_image.py $(LANE_DEF) \
	  $(LANE_REPORTS)/wfe_lane_place.png $(LANE_LEFS)

# Abstract of the placed partition for the top: a LEF, and one Liberty view per corner (the typical one for the
# top's synthesis), each written in a session with only that corner loaded and from the SDC without its driving
# cells. SIGNOFF_ROLE picks the corner's hold budget in the SDC, as at sign-off.
LANE_ABSTRACT = $(LANE_WORK)/abstract/$(LANE_VARIANT)

lane-abstract:
	mkdir -p $(LANE_ABSTRACT)
	grep -v '^set_driving_cell' $(ROOT)/constraints/wfe_lane_func.sdc > $(LANE_ABSTRACT)/wfe_lane_views.sdc
	for view in slow:slow fast:fast typ:typical; do \
	  corner=$${view%%:*}; \
	  SIGNOFF_ROLE=$${view#*:} $(LANE_ORFS) run RUN_SCRIPT=$(LANE_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_ODB=$(LANE_PLACED) ABSTRACT_SDC=$(LANE_ABSTRACT)/wfe_lane_views.sdc \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(LANE_ABSTRACT) || exit 1; \
	done
	$(PYTHON_EXE) $(ROOT)/scripts/check_floorplan.py --config $(LANE_CONFIG) --abstract $(LANE_ABSTRACT) \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef))

lane-clean:
	rm -rf $(LANE_WORK)/*/ihp-sg13g2/wfe_lane/$(LANE_VARIANT) $(LANE_ABSTRACT)

# Clock tree, routing and GDS
# These stages run in a variant of their own, so that the variant that CI places stays as it is. Its placed
# database comes from 'make lane-place LANE_VARIANT=$(LANE_ROUTE_VARIANT)', with the checks.
LANE_ROUTE_VARIANT ?= route
LANE_ROUTE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/wfe_lane/$(LANE_ROUTE_VARIANT)
LANE_ROUTE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) \
                  WORK_HOME=$(LANE_WORK) FLOW_VARIANT=$(LANE_ROUTE_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: lane-route-placed lane-cts lane-grt lane-route lane-final

lane-route-placed:
	@test -f $(LANE_ROUTE_RESULTS)/3_3_place_gp.odb || \
	  { echo "no placed database in variant $(LANE_ROUTE_VARIANT): run make lane-place LANE_VARIANT=$(LANE_ROUTE_VARIANT)"; exit 1; }

lane-cts: lane-route-placed
	$(LANE_ROUTE_ORFS) cts

lane-grt: lane-cts
	$(LANE_ROUTE_ORFS) grt

lane-route: lane-grt
	$(LANE_ROUTE_ORFS) route

# ORFS merges the GDS again at every 'finish' (its merge rule depends on the phony check-klayout), and a merge
# writes new timestamps into the GDS, so a GDS newer than the final database and DEF is kept: sign-off holds the
# top's copy of the partition's GDS to the one that the partition's own sign-off checked.
lane-final: lane-route
	@if [ -s $(LANE_ROUTE_RESULTS)/6_final.gds ] && [ $(LANE_ROUTE_RESULTS)/6_final.gds -nt $(LANE_ROUTE_RESULTS)/6_final.def ] && \
	  [ $(LANE_ROUTE_RESULTS)/6_final.def -nt $(LANE_ROUTE_RESULTS)/5_route.odb ]; then \
	  echo "lane-final: $(LANE_ROUTE_RESULTS)/6_final.gds is newer than the final database, kept"; \
	else \
	  $(LANE_ROUTE_ORFS) finish; \
	fi

# Views of the routed partition for the top: LEF, one Liberty view per corner from the final database and its
# parasitics (each corner in a session of its own, from the SDC without its driving cells), the mean register
# clock arrival per corner, and the GDS. The LEF's Metal5 obstruction is the partition's real Metal5, so that
# the top can route over it.
LANE_ROUTE_VIEWS = $(LANE_WORK)/abstract/$(LANE_ROUTE_VARIANT)

# The views are written again only when the routed partition or their scripts change, since the top's
# stages depend on them and would all run again. ORFS merges the GDS again at every 'finish' (its merge rule
# depends on the phony check-klayout), so the views follow the final database, not the GDS's date: with the
# GDS as a prerequisite, a resumed make signoff wrote the views again and synthesized the top again.
.PHONY: lane-views
lane-views: lane-final
	$(MAKE) --no-print-directory $(LANE_ROUTE_VIEWS)/views.done
	@cmp -s $(LANE_ROUTE_RESULTS)/6_final.gds $(LANE_ROUTE_VIEWS)/6_final.gds || \
	  { echo "lane-views: the partition's GDS was merged again, copied"; \
	    cp $(LANE_ROUTE_RESULTS)/6_final.gds $(LANE_ROUTE_VIEWS)/6_final.gds; }

$(LANE_ROUTE_VIEWS)/views.done: $(LANE_ROUTE_RESULTS)/6_final.odb \
  $(LANE_FLOW)/abstract.tcl $(LANE_FLOW)/open_metal5.py $(ROOT)/constraints/wfe_lane_func.sdc
	mkdir -p $(LANE_ROUTE_VIEWS)
	grep -v '^set_driving_cell' $(ROOT)/constraints/wfe_lane_func.sdc > $(LANE_ROUTE_VIEWS)/wfe_lane_views.sdc
	for view in slow:slow fast:fast typ:typical; do \
	  corner=$${view%%:*}; \
	  SIGNOFF_ROLE=$${view#*:} $(LANE_ROUTE_ORFS) run RUN_SCRIPT=$(LANE_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    ABSTRACT_ODB=$(LANE_ROUTE_RESULTS)/6_final.odb ABSTRACT_SPEF=$(LANE_ROUTE_RESULTS)/6_final.spef \
	    ABSTRACT_SDC=$(LANE_ROUTE_VIEWS)/wfe_lane_views.sdc \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(LANE_ROUTE_VIEWS) || exit 1; \
	done
	cp $(LANE_ROUTE_RESULTS)/6_final.gds $(LANE_ROUTE_VIEWS)/6_final.gds
	$(PYTHON_EXE) $(LANE_FLOW)/open_metal5.py $(LANE_ROUTE_VIEWS)/wfe_lane.lef $(LANE_ROUTE_VIEWS)/6_final.gds
	touch $@
