SHELL := /bin/bash
NUM_CORES ?= 4
export NUM_CORES

LEVELS := roi_sector cebalrai_roi

.PHONY: all lint bench check ci early signoff netlist-cebalrai_roi

all: place

include mk/flow.mk
include mk/model.mk
include mk/checks.mk

# rtl lint with the kit's macro and cell models, each waiver with its reason in lint/waivers.vlt
RTL_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	-v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	-v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	-v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v +define+FUNCTIONAL

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module cebalrai_roi lint/waivers.vlt $(RTL_FILES) $(KIT_MODELS)

# function checks of both levels, as run in ci
bench:
	signoff run signoff/roi_sector.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/roi_sector.bench
	signoff run signoff/cebalrai_roi.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/cebalrai_roi.bench

check:
	python3 -m unittest discover -s tests/model

# the top's netlist before its floorplan, which needs no partition views
TOP_NETLIST_HOME = build/cebalrai_roi-netlist
TOP_NETLIST = $(TOP_NETLIST_HOME)/results/ihp-sg13g2/cebalrai_roi/base/1_2_yosys.v

netlist-cebalrai_roi:
	$(call orfs,cebalrai_roi) WORK_HOME=$(abspath $(TOP_NETLIST_HOME)) do-yosys-canonicalize do-yosys

early: place-roi_sector netlist-cebalrai_roi
	signoff run signoff/roi_sector.toml --early $(SECTOR_PLACED_ODB) -j $(NUM_CORES) --out build/signoff/roi_sector.early
	signoff run signoff/cebalrai_roi.toml --early $(TOP_NETLIST) -j $(NUM_CORES) --out build/signoff/cebalrai_roi.early

ci: lint check bench early floorplan-check

# full sign-off from a clean checkout: every level to gds, then the command at each level
# The project's scripts read the command's netlists and parasitics, so they run after it, and every step
# runs even when one before it fails.
PROJECT_CHECKS = check-flat-timing check-clocks check-utilization check-fourstate check-scan check-rateswitch

signoff: finish-roi_sector abstract-roi_sector finish-cebalrai_roi abstract-cebalrai_roi
	@failed=0; \
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml -j $(NUM_CORES) || failed=1; \
	done; \
	for check in $(PROJECT_CHECKS) handoff; do \
		$(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

# hand-off views of each level: gds, lef, liberty by corner, netlist, spef and sdc by mode
HANDOFF = build/handoff
MODES := full reduced shift

.PHONY: handoff $(addprefix handoff-,$(LEVELS))
handoff: $(addprefix handoff-,$(LEVELS))

$(addprefix handoff-,$(LEVELS)): handoff-%: finish-% abstract-%
	@rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$*
	cp $(call results,$*)/6_final.gds $(call results,$*)/6_final.v $(call results,$*)/6_final.spef \
		$(call results,$*)/$*.lef $(HANDOFF)/$*/
	cp $(foreach corner,slow typ fast,$(call results,$*)/$*_$(corner).lib) $(HANDOFF)/$*/
	for mode in $(MODES); do \
		HANDOFF_ODB=$(call results,$*)/6_final.odb HANDOFF_LEVEL=$* HANDOFF_MODE=$$mode \
		$(if $(filter cebalrai_roi,$*),HANDOFF_SECTOR_LIB=$(call results,roi_sector)/roi_sector_typ.lib) \
		HANDOFF_OUT=$(HANDOFF)/$*/$*.$$mode.sdc \
			openroad -no_splash -exit scripts/write_mode_sdc.tcl > $(HANDOFF)/$*/$*.$$mode.sdc.log 2>&1 || exit 1; \
	done
	@ls $(HANDOFF)/$*
