# Hold-buffer share, utilization, H-tree layers and TopMetal2 spacing of the final layouts

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON_EXE ?= python3
OPENROAD ?= openroad
LAYOUT_FIGURES_OUT ?= $(LAYOUT_ROOT)/build/layout_figures
LANE_FINAL ?= $(LAYOUT_ROOT)/build/wfe_lane/results/ihp-sg13g2/wfe_lane/route/6_final
TOP_FINAL ?= $(LAYOUT_ROOT)/build/wfe/results/ihp-sg13g2/wfe/base/6_final

.PHONY: layout-figures tm2-spacing tm2-spacing-cases

layout-figures:
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/layout_figures.py --lane $(LANE_FINAL).odb --top $(TOP_FINAL).odb \
	  --openroad $(OPENROAD) --json $(LAYOUT_FIGURES_OUT)/layout_figures.json

# The partition's grid ends at TopMetal1, so only the top must have TopMetal2. Both levels run before the
# result is taken.
tm2-spacing:
	@status=0; \
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/tm2_spacing.py $(LANE_FINAL).gds \
	  --json $(LAYOUT_FIGURES_OUT)/tm2_wfe_lane.json || status=1; \
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/tm2_spacing.py $(TOP_FINAL).gds --require \
	  --json $(LAYOUT_FIGURES_OUT)/tm2_wfe.json || status=1; \
	exit $$status

# Each generated case must pass or fail as the start of its name says
tm2-spacing-cases:
	rm -rf $(LAYOUT_FIGURES_OUT)/tm2_cases
	$(PYTHON_EXE) $(LAYOUT_ROOT)/tests/cases/tm2_spacing_cases.py $(LAYOUT_FIGURES_OUT)/tm2_cases > /dev/null
	@status=0; \
	for gds in $(LAYOUT_FIGURES_OUT)/tm2_cases/*.gds; do \
	  name=$$(basename $$gds .gds); \
	  if $(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/tm2_spacing.py $$gds --require \
	    > $(LAYOUT_FIGURES_OUT)/tm2_cases/$$name.log 2>&1; then result=pass; else result=fail; fi; \
	  case $$name in \
	    $${result}_*) echo "$$name: $$result as expected" ;; \
	    *) echo "$$name: $$result, not as expected"; status=1 ;; \
	  esac; \
	done; \
	exit $$status
