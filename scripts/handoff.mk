# Hand-off views of the partition and the top

# The views are made from the final databases and the sign-off extraction as they stand, so that they match
# what was signed off. Nothing is rebuilt here, and a missing input stops the target.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORES ?= 2
HANDOFF_SCRIPT := $(ROOT)/scripts/write_views.tcl

# Corner in the flow, corner at sign-off and the SDC's SIGNOFF_ROLE
HANDOFF_CORNERS := slow:slow_1p08V_125C:slow typ:typ_1p20V_25C:typical fast:fast_1p32V_m40C:fast
HANDOFF_MODES := func shift
# The SDCs are written at each hold corner, since the partition's hop hold budget is 0.70 ns at slow and 0.60 ns
# at fast
HANDOFF_SDC_CORNERS := $(filter slow:% fast:%,$(HANDOFF_CORNERS))

# Each level's final database, GDS and ORFS command, and the top's partition views
HANDOFF_LANE_ODB = $(LANE_ROUTE_RESULTS)/6_final.odb
HANDOFF_LANE_GDS = $(LANE_ROUTE_RESULTS)/6_final.gds
HANDOFF_LANE_ORFS = $(patsubst NUM_CORES=%,NUM_CORES=$(HANDOFF_CORES),$(LANE_ROUTE_ORFS))

HANDOFF_TOP_ODB = $(WFE_RESULTS)/6_final.odb
HANDOFF_TOP_GDS = $(WFE_RESULTS)/6_final.gds
HANDOFF_TOP_ORFS = $(patsubst NUM_CORES=%,NUM_CORES=$(HANDOFF_CORES),$(WFE_ORFS))

HANDOFF_SPEF = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef
HANDOFF_SPEFS = $(foreach view,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF,$(1),$(word 2,$(subst :, ,$(view)))))

# Views of one level: $(1) design, $(2) ORFS command, $(3) final database, $(4) its GDS, $(5) other views to read
define handoff_level
	@test -n "$(strip $(2))" || { echo "handoff: no flow rules for $(1)"; exit 1; }
	@for input in $(3) $(4) $(5) $(call HANDOFF_SPEFS,$(1)) $(foreach mode,$(HANDOFF_MODES),$(ROOT)/constraints/$(1)_$(mode).sdc); do \
	  test -s $$input || { echo "handoff: missing input $$input"; exit 1; }; \
	done
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)

	$(2) run RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=handoff_layout \
	  VIEWS_DESIGN=$(1) VIEWS_KIND=layout VIEWS_ODB=$(3) VIEWS_DIR=$(HANDOFF)/$(1)
	cp $(4) $(HANDOFF)/$(1)/$(1).gds

	grep -v '^set_driving_cell' $(ROOT)/constraints/$(1)_func.sdc > $(HANDOFF_WORK)/$(1)/$(1)_views.sdc
	for view in $(HANDOFF_CORNERS); do \
	  corner=$${view%%:*}; role=$${view##*:}; extracted=$${view#*:}; extracted=$${extracted%:*}; \
	  SIGNOFF_ROLE=$$role SIGNOFF_CORNER=$$extracted SIGNOFF_MODE=func \
	  $(2) run RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=handoff_$$corner \
	    VIEWS_DESIGN=$(1) VIEWS_KIND=liberty VIEWS_ODB=$(3) VIEWS_CORNER=$$corner \
	    VIEWS_SPEF=$(call HANDOFF_SPEF,$(1),$$extracted) VIEWS_SDC=$(HANDOFF_WORK)/$(1)/$(1)_views.sdc \
	    VIEWS_DIR=$(HANDOFF)/$(1) || exit 1; \
	  cp $(call HANDOFF_SPEF,$(1),$$extracted) $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done

	for mode in $(HANDOFF_MODES); do \
	  for view in $(HANDOFF_SDC_CORNERS); do \
	    corner=$${view%%:*}; role=$${view##*:}; extracted=$${view#*:}; extracted=$${extracted%:*}; \
	    SIGNOFF_ROLE=$$role SIGNOFF_CORNER=$$extracted SIGNOFF_MODE=$$mode \
	    $(2) run RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner \
	      VIEWS_DESIGN=$(1) VIEWS_KIND=sdc VIEWS_ODB=$(3) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	      VIEWS_SPEF=$(call HANDOFF_SPEF,$(1),$$extracted) VIEWS_SDC=$(ROOT)/constraints/$(1)_$$mode.sdc \
	      VIEWS_DIR=$(HANDOFF)/$(1) || exit 1; \
	  done; \
	done
endef

# Every view that a level hands off
HANDOFF_FILES = $(addprefix $(1)/$(1),.gds .lef .v .pg.v $(foreach view,$(HANDOFF_CORNERS),_$(firstword $(subst :, ,$(view))).lib \
  _$(firstword $(subst :, ,$(view))).spef) $(foreach mode,$(HANDOFF_MODES),$(foreach view,$(HANDOFF_SDC_CORNERS),_$(mode)_$(firstword $(subst :, ,$(view))).sdc)))

.PHONY: handoff-views handoff-lane handoff-top handoff-manifest
handoff-views: handoff-lane handoff-top
	$(MAKE) --no-print-directory handoff-manifest

# The partition's LEF gets the same Metal5 obstruction as the one that the top was built with.
handoff-lane:
	$(call handoff_level,wfe_lane,$(HANDOFF_LANE_ORFS),$(HANDOFF_LANE_ODB),$(HANDOFF_LANE_GDS))
	$(PYTHON_EXE) $(LANE_FLOW)/open_metal5.py $(HANDOFF)/wfe_lane/wfe_lane.lef $(HANDOFF)/wfe_lane/wfe_lane.gds

# The top's Liberty views are written with the partition's view of the same corner loaded.
handoff-top:
	$(call handoff_level,wfe,$(HANDOFF_TOP_ORFS),$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_GDS),$(WFE_LANE_FILES))

# Manifest
# One line a file: its name, size in bytes, sha256 and what it was made from. An empty or missing view
# fails here.
handoff_source = $(patsubst $(ROOT)/%,%,$(1))
handoff_made_from = $(strip \
  $(if $(filter %.gds,$(1)),copy of $(call handoff_source,$(3)), \
  $(if $(filter %.lef,$(1)),write_abstract_lef -bloat_occupied_layers on $(call handoff_source,$(2))$(if $(filter wfe_lane,$(4)), with Metal5 obstruction from its GDS (open_metal5.py)), \
  $(if $(filter %.pg.v,$(1)),write_verilog -include_pwr_gnd on $(call handoff_source,$(2)), \
  $(if $(filter %.v,$(1)),write_verilog on $(call handoff_source,$(2)), \
  $(if $(filter %.lib,$(1)),write_timing_model on $(call handoff_source,$(2)) with $(call handoff_source,$(call handoff_spef_of,$(1),$(4))) and constraints/$(4)_func.sdc less set_driving_cell$(if $(filter wfe,$(4)), and $(call handoff_source,$(WFE_LANE_VIEWS))/wfe_lane_$(call handoff_corner_of,$(1)).lib loaded), \
  $(if $(filter %.spef,$(1)),copy of $(call handoff_source,$(call handoff_spef_of,$(1),$(4))), \
  $(if $(filter %.sdc,$(1)),write_sdc of constraints/$(4)_$(word 2,$(subst _, ,$(patsubst $(4)_%,x_%,$(basename $(notdir $(1)))))).sdc read on $(call handoff_source,$(2)) with the $(call handoff_corner_of,$(1)) extraction,))))))))
handoff_corner_of = $(lastword $(subst _, ,$(basename $(notdir $(1)))))
handoff_spef_of = $(call HANDOFF_SPEF,$(2),$(word 2,$(subst :, ,$(filter $(call handoff_corner_of,$(1)):%,$(HANDOFF_CORNERS)))))

handoff-manifest:
	@{ echo "Hand-off views, scripts at $$(git -C $(ROOT) describe --always --dirty)"; echo; \
	  printf '%-28s %12s  %-64s  %s\n' file bytes sha256 "made from"; \
	} > $(HANDOFF)/MANIFEST.txt
	@$(foreach level,wfe_lane:$(HANDOFF_LANE_ODB):$(HANDOFF_LANE_GDS) wfe:$(HANDOFF_TOP_ODB):$(HANDOFF_TOP_GDS), \
	  $(foreach file,$(call HANDOFF_FILES,$(firstword $(subst :, ,$(level)))), \
	    test -s $(HANDOFF)/$(file) || { echo "handoff: empty or missing view $(HANDOFF)/$(file)"; exit 1; }; \
	    printf '%-28s %12s  %-64s  %s\n' $(file) $$(stat -c %s $(HANDOFF)/$(file)) \
	      $$(sha256sum $(HANDOFF)/$(file) | cut -d' ' -f1) \
	      "$(call handoff_made_from,$(file),$(word 2,$(subst :, ,$(level))),$(word 3,$(subst :, ,$(level))),$(firstword $(subst :, ,$(level))))" \
	      >> $(HANDOFF)/MANIFEST.txt;))
	cat $(HANDOFF)/MANIFEST.txt
