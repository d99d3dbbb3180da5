SHELL := /bin/bash
NUM_CORES ?= 8
export NUM_CORES

LEVELS := roi_sector cebalrai_roi

.PHONY: all lint bench check ci early signoff release netlist-cebalrai_roi check-fourstate-rtl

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

ci: lint check check-verdict check-slot-ctl check-fourstate-rtl bench early floorplan-check

# the verdict reader on written last lines of the command: pass.log must give PASS, every other case not
VERDICT_CASES = tests/cases/signoff_verdict
.PHONY: check-verdict
check-verdict:
	@test -f $(VERDICT_CASES)/pass.log -a -f $(VERDICT_CASES)/open.log || { echo "check-verdict: FAIL, no cases in $(VERDICT_CASES)"; exit 1; }
	@failed=0; \
	for case in $(VERDICT_CASES)/*.log; do \
		got=$$($(call signoff_verdict,$$case)); \
		if [ "$$(basename $$case)" = pass.log ]; then want=PASS; else want=other; fi; \
		if { [ $$want = PASS ] && [ "$$got" = PASS ]; } || { [ $$want = other ] && [ "$$got" != PASS ]; }; then \
			echo "$$case: $$got"; \
		else \
			echo "$$case: $$got, expected $$want"; failed=1; \
		fi; \
	done; \
	if [ $$failed = 0 ]; then echo "check-verdict: PASS"; else echo "check-verdict: FAIL"; exit 1; fi

# full sign-off from a clean checkout: every level to gds, then the command at each level
# The project's scripts read the command's netlists and parasitics, so they run after it, and every step
# runs even when one before it fails.
PROJECT_CHECKS = check-flat-timing check-clocks check-utilization check-fourstate check-scan check-rateswitch check-clock-duty check-kit-views

# Each level's sign-off runs once that level is built and keeps its verdict in SIGNOFF_VERDICT, so that
# with `make -j2 signoff` the partition's sign-off runs while the top is built. The top's sign-off waits
# for the partition's, so the two never run together.
SIGNOFF_VERDICT = build/signoff-verdict
# The command exits 0 for SIGNOFF OPEN and SIGNOFF PARTIAL as well, so the verdict is taken from its
# last line, and only SIGNOFF PASS is written as PASS.
signoff_verdict = verdict=$$(tail -n 1 $(1) 2>/dev/null | tr -d '\r'); \
	case "$$verdict" in "SIGNOFF PASS "*) echo PASS ;; *) echo "$${verdict:-no verdict}" ;; esac
# `make release` is the same run with the command's release bars
SIGNOFF_FLAGS ?=
.PHONY: $(addprefix signoff-,$(LEVELS))
$(addprefix signoff-,$(LEVELS)): signoff-%: finish-% abstract-%
	@mkdir -p $(SIGNOFF_VERDICT); rm -f $(SIGNOFF_VERDICT)/$*
	signoff run signoff/$*.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_VERDICT)/$*.log; \
	$(call signoff_verdict,$(SIGNOFF_VERDICT)/$*.log) > $(SIGNOFF_VERDICT)/$*
signoff-cebalrai_roi: | signoff-roi_sector

signoff: $(addprefix signoff-,$(LEVELS))
	@failed=0; \
	for level in $(LEVELS); do \
		echo "signoff $$level: $$(cat $(SIGNOFF_VERDICT)/$$level 2>/dev/null || echo 'no verdict')"; \
		grep -qx PASS $(SIGNOFF_VERDICT)/$$level 2>/dev/null || failed=1; \
	done; \
	for check in $(PROJECT_CHECKS) handoff check-models check-pins; do \
		$(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# Hand-off views of each level: GDS and abstract from its results, netlist and
# parasitics from its sign-off run, and constraints and timing models by mode,
# written from those. HANDOFF, FLOW_BUILD and SIGNOFF_OUT can point elsewhere.
HANDOFF ?= build/handoff
HANDOFF_MODES = full reduced shift
HANDOFF_CORNERS = slow typ fast
corner_name.slow = slow_1p08V_125C
corner_name.typ = typ_1p20V_25C
corner_name.fast = fast_1p32V_m40C

# transition at the clock pins of a timing model, in ns, which is sign-off's limit on clock slew
HANDOFF_CLOCK_SLEW = 0.15

sector_model = $(HANDOFF)/roi_sector/roi_sector.$(1).$(2).lib

define handoff_spef
	cp $(SIGNOFF_OUT)/$(1)/parasitics/$(corner_name.$(2)).spef $(HANDOFF)/$(1)/$(1).$(2).spef

endef

# one session for each mode and corner
define handoff_model
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_CLOCK_SLEW=$(HANDOFF_CLOCK_SLEW) \
	HANDOFF_ODB=$(SIGNOFF_OUT)/$(1)/layout/final.odb \
	HANDOFF_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$(corner_name.$(3)).spef \
	HANDOFF_SECTOR_LIB=$(call sector_model,$(2),$(3)) HANDOFF_OUT=$(HANDOFF)/$(1)/$(1).$(2).$(3).lib \
		openroad -no_splash -threads $(NUM_CORES) -exit scripts/write_timing_model.tcl \
		> $(HANDOFF)/logs/$(1).$(2).$(3).lib.log 2>&1

endef

define handoff_sdc
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_ODB=$(SIGNOFF_OUT)/$(1)/layout/final.odb \
	HANDOFF_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$(corner_name.slow).spef \
	HANDOFF_SECTOR_LIB=$(call sector_model,$(2),slow) HANDOFF_OUT=$(HANDOFF)/$(1)/$(1).$(2).sdc \
		openroad -no_splash -threads $(NUM_CORES) -exit scripts/write_mode_sdc.tcl \
		> $(HANDOFF)/logs/$(1).$(2).sdc.log 2>&1

endef

.PHONY: handoff $(addprefix handoff-,$(LEVELS)) $(addprefix handoff-views-,$(LEVELS))
handoff: handoff-cebalrai_roi

$(addprefix handoff-,$(LEVELS)): handoff-%: finish-% abstract-%
	$(MAKE) --no-print-directory handoff-views-$*

# the top's models hold the partition's of the same mode and corner, so the top's views bring the partition's
handoff-views-cebalrai_roi: handoff-views-roi_sector

$(addprefix handoff-views-,$(LEVELS)): handoff-views-%:
	rm -rf $(HANDOFF)/$* $(HANDOFF)/logs/$*.*
	mkdir -p $(HANDOFF)/$* $(HANDOFF)/logs
	cp $(call results,$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(call results,$*)/$*.lef $(HANDOFF)/$*/$*.lef
	cp $(SIGNOFF_OUT)/$*/layout/final.v $(HANDOFF)/$*/$*.v
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$*,$(corner)))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$*,$(mode)))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$*,$(mode),$(corner))))
	PIN_TABLE_ODB=$(call results,$*)/6_final.odb PIN_TABLE_OUT=$(HANDOFF)/$*/$*.pins.tsv \
		openroad -no_splash -no_init -threads $(NUM_CORES) -exit scripts/pin_table.tcl
	@ls $(HANDOFF)/$*
