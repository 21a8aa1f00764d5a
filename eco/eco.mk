# Patched copy of the release's RTL and testbench, and its synthesis

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD := $(ECO_ROOT)/build/eco
ECO_RTL_PATCH ?= $(ECO_ROOT)/eco/rtl.patch
ECO_TB_PATCH ?= $(ECO_ROOT)/eco/tb.patch
ECO_PATCHES = $(ECO_RTL_PATCH) $(wildcard $(ECO_TB_PATCH))

.PHONY: eco-sources eco-synth

# Patched copy of rtl/ and tb/
# The copy is made again from scratch only when the digest of rtl/, tb/ and the patches differs from the one in
# the stamp, so a repeated call keeps the copy's timestamps and the synthesis stays up to date. A hunk that lands
# with an offset or fuzz fails as well, because the patches are made against the frozen release.
eco-sources:
	@test -f $(ECO_RTL_PATCH) || { echo "eco-sources: missing $(ECO_RTL_PATCH)"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	@cd $(ECO_ROOT) && find rtl tb -type f | LC_ALL=C sort | xargs sha256sum > $(ECO_BUILD)/sources.digest
	@sha256sum $(ECO_PATCHES) >> $(ECO_BUILD)/sources.digest
	@if cmp -s $(ECO_BUILD)/sources.digest $(ECO_BUILD)/sources.stamp; then \
	  echo "eco-sources: $(ECO_BUILD) is up to date"; \
	else \
	  rm -rf $(ECO_BUILD)/sources.stamp $(ECO_BUILD)/rtl $(ECO_BUILD)/tb && \
	  cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_BUILD)/ && \
	  for patch_file in $(ECO_PATCHES); do \
	    echo "eco-sources: applying $$patch_file"; \
	    (cd $(ECO_BUILD) && patch -p1 --forward --no-backup-if-mismatch < $$patch_file) > $(ECO_BUILD)/patch.log 2>&1; \
	    applied=$$?; \
	    cat $(ECO_BUILD)/patch.log; \
	    if [ $$applied != 0 ] || grep -q '^Hunk' $(ECO_BUILD)/patch.log; then \
	      echo "eco-sources: $$patch_file does not apply cleanly"; exit 1; \
	    fi; \
	  done && \
	  cp $(ECO_BUILD)/sources.digest $(ECO_BUILD)/sources.stamp; \
	fi

# Synthesis of the patched copy with the release's settings, as variant eco
ECO_LANE_SOURCES = $(addprefix $(ECO_BUILD)/rtl/,wfe_lane.sv lane_%.sv wfe_sram_512x32.sv)
ECO_RTL = $(filter-out $(ECO_LANE_SOURCES),$(patsubst $(ECO_ROOT)/rtl/%,$(ECO_BUILD)/rtl/%,$(sort $(wildcard $(ECO_ROOT)/rtl/*.sv))))

eco-synth: eco-sources
	$(MAKE) --no-print-directory top-synth WFE_VARIANT=eco WFE_RTL="$(ECO_RTL)"
