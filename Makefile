# Cerredo-WFE build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3
NUM_CORES ?= 4

export FLOW_HOME PYTHON_EXE

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 5
# Checks that CI runs on every landing
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test ci-flow ci-bench ci-bench-wfe ci-bench-lane ci-early

# CI: the bench and its mutants at both levels, the partition through global placement with its
# checks, the early constraint checks of both levels and the four-state reset simulation. make -j4 test runs
# them side by side.
test: ci-bench ci-flow ci-early reset-sim

ci-bench: ci-bench-wfe ci-bench-lane

ci-bench-wfe:
	signoff run signoff/wfe.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/wfe.ci

ci-bench-lane:
	signoff run signoff/wfe_lane.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/wfe_lane.ci

ci-flow: lane-place

ci-early: lane-place
	$(MAKE) --no-print-directory lane-abstract
	$(MAKE) --no-print-directory top-synth WFE_LANE_VIEWS=$(LANE_WORK)/abstract/base
	signoff run signoff/wfe_lane.toml --early $(LANE_PLACED) -j 4 --out $(SIGNOFF_OUT)/wfe_lane.early
	signoff run signoff/wfe.toml -D views=base --early $(WFE_RESULTS)/1_2_yosys.v -j 4 --out $(SIGNOFF_OUT)/wfe.early

include flow/wfe_lane/rules.mk
-include flow/wfe/rules.mk
include scripts/scan_shift.mk scripts/flat_timing.mk scripts/layout_figures.mk
include flow/wfe/htree.mk scripts/handoff.mk

# Full sign-off
# Rebuilds the partition to GDS and its views, then the top to GDS while the partition's sign-off runs beside
# it, then the top's sign-off with every check, mode and corner, and the project's own scripts. Every step runs
# even when an earlier check fails, so that one run lists every miss; the target fails if any did. Results:
# build/signoff/summary.txt.
SIGNOFF_STEPS = signoff-top reset-sim scan-sim flat-timing layout-figures tm2-spacing top-htree handoff-views

.PHONY: signoff signoff-build signoff-lane signoff-top
signoff:
	$(MAKE) --no-print-directory lane-place LANE_VARIANT=$(LANE_ROUTE_VARIANT)
	$(MAKE) --no-print-directory lane-views
	@mkdir -p $(SIGNOFF_OUT); : > $(SIGNOFF_OUT)/summary.txt; rm -f $(SIGNOFF_OUT)/*.status
	@( $(MAKE) --no-print-directory signoff-lane SIGNOFF_JOBS=3 > $(SIGNOFF_OUT)/signoff-lane.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/signoff-lane.status ) & \
	$(MAKE) --no-print-directory top-final; built=$$?; wait; \
	if [ "$$(cat $(SIGNOFF_OUT)/signoff-lane.status)" = 0 ]; then result=pass; else result=FAIL; fi; \
	echo "signoff-lane: $$result ($$(tail -1 $(SIGNOFF_OUT)/signoff-lane.log))" | tee -a $(SIGNOFF_OUT)/summary.txt; \
	test $$built = 0
	@for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_OUT)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  echo "$$step: $$result ($$(tail -1 $(SIGNOFF_OUT)/$$step.log))" | tee -a $(SIGNOFF_OUT)/summary.txt; \
	done; \
	! grep -q ': FAIL' $(SIGNOFF_OUT)/summary.txt

signoff-lane:
	signoff run signoff/wfe_lane.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/wfe_lane

signoff-top:
	signoff run signoff/wfe.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/wfe

# Four-state reset simulation of the whole top in Icarus, with the kit's cell and SRAM models
RESET_SIM ?= $(BUILD)/reset_sim
RESET_SIM_SOURCES ?= $(ROOT)/rtl
RESET_SIM_BENCH ?= $(ROOT)/tb/wfe_reset_tb.sv
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_SIM_RTL = $(RESET_SIM_SOURCES)/wfe_pkg.sv $(filter-out $(RESET_SIM_SOURCES)/wfe_pkg.sv,$(wildcard $(RESET_SIM_SOURCES)/*.sv))

.PHONY: reset-sim
reset-sim:
	@command -v iverilog >/dev/null || { echo "reset-sim: iverilog missing"; exit 1; }
	mkdir -p $(RESET_SIM)
	iverilog -g2012 -DFUNCTIONAL -o $(RESET_SIM)/wfe_reset_tb.vvp -s wfe_reset_tb $(RESET_SIM_RTL) \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(RESET_SIM_BENCH) > $(RESET_SIM)/build.log 2>&1 || { tail -20 $(RESET_SIM)/build.log; exit 1; }
	timeout 600 vvp -n $(RESET_SIM)/wfe_reset_tb.vvp > $(RESET_SIM)/run.log 2>&1 || { tail -20 $(RESET_SIM)/run.log; exit 1; }
	tail -3 $(RESET_SIM)/run.log
	grep -q '^TOP RESET PASS' $(RESET_SIM)/run.log
