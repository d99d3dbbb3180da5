CHECKS_WORK ?= build/checks
SIGNOFF_OUT ?= build/signoff
export SIGNOFF_OUT

CHECK_TIMING_MODES = full reduced shift
CHECK_CLOCK_MODES = full reduced
CHECK_CORNERS = slow fast

FINAL_NETLISTS = $(SIGNOFF_OUT)/cebalrai_roi/layout/final.v $(SIGNOFF_OUT)/roi_sector/layout/final.v

.PHONY: check-flat-timing check-clocks check-utilization check-fourstate check-scan check-rateswitch

# one sta session for each mode and corner, as sign-off times them
define sta_sessions
	@mkdir -p $(CHECKS_WORK)
	@failed=0; \
	for mode in $(2); do \
		for corner in $(CHECK_CORNERS); do \
			log=$(CHECKS_WORK)/$(1).$$mode.$$corner.log; \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner \
				sta -no_splash -threads $(NUM_CORES) -exit scripts/$(1).tcl > $$log 2>&1 || failed=1; \
			grep -E '^(PASS|FAIL)' $$log | sed "s/^/$$mode $$corner: /"; \
		done; \
	done; \
	if [ $$failed = 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL, logs in $(CHECKS_WORK)"; exit 1; fi
endef

check-flat-timing:
	$(call sta_sessions,flat_timing,$(CHECK_TIMING_MODES))

check-clocks:
	$(call sta_sessions,clock_tree,$(CHECK_CLOCK_MODES))

check-utilization:
	@mkdir -p $(CHECKS_WORK)
	openroad -no_splash -threads $(NUM_CORES) -exit scripts/utilization.tcl 2>&1 | \
		tee $(CHECKS_WORK)/utilization.log | grep -E '^(PASS|FAIL|utilization)'; \
		exit $${PIPESTATUS[0]}

check-fourstate:
	@failed=0; \
	python3 tests/fourstate/run.py --work $(CHECKS_WORK)/fourstate/rtl || failed=1; \
	python3 tests/fourstate/run.py --work $(CHECKS_WORK)/fourstate/netlist $(FINAL_NETLISTS) || failed=1; \
	exit $$failed

# The RTL run alone, then the same run on a copy whose hit relay leaves its drop flags out of
# reset. That copy must fail on HIT_DROPS, which the flags' first count turns unknown.
FOURSTATE_WORK = $(CHECKS_WORK)/fourstate_rtl
FOURSTATE_CASE = tests/cases/roi_hit_relay.drop_reset.patch

check-fourstate-rtl:
	@rm -rf $(FOURSTATE_WORK) && mkdir -p $(FOURSTATE_WORK)/case/tests
	@python3 tests/fourstate/run.py --work $(FOURSTATE_WORK)/rtl > $(FOURSTATE_WORK)/rtl.log 2>&1; \
	rtl_status=$$?; \
	sed 's/^/rtl: /' $(FOURSTATE_WORK)/rtl.log; \
	cp -r design.json rtl scripts $(FOURSTATE_WORK)/case/ && cp -r tests/fourstate $(FOURSTATE_WORK)/case/tests/ && \
	patch -s -N -p1 -d $(FOURSTATE_WORK)/case < $(FOURSTATE_CASE) || { echo "check-fourstate-rtl: FAIL, $(FOURSTATE_CASE) does not apply"; exit 1; }; \
	python3 $(FOURSTATE_WORK)/case/tests/fourstate/run.py --work $(FOURSTATE_WORK)/case/work > $(FOURSTATE_WORK)/case.log 2>&1; \
	case_status=$$?; \
	grep -E '^FAIL' $(FOURSTATE_WORK)/case.log | sed 's/^/drop reset case: /'; \
	if [ $$rtl_status = 0 ] && grep -q '^PASS fourstate' $(FOURSTATE_WORK)/rtl.log && \
		[ $$case_status = 1 ] && grep -q '^FAIL fourstate: HIT_DROPS ' $(FOURSTATE_WORK)/case.log; then \
		echo "check-fourstate-rtl: PASS"; \
	else \
		echo "check-fourstate-rtl: FAIL, logs in $(FOURSTATE_WORK)"; exit 1; \
	fi

check-scan:
	python3 tests/scan/run.py --top cebalrai_roi --work $(CHECKS_WORK)/scan/top $(FINAL_NETLISTS)

# the RTL run comes first because it takes seconds and finds faults of the bench
check-rateswitch:
	@failed=0; \
	python3 tests/rateswitch/run.py --work $(CHECKS_WORK)/rateswitch/rtl || failed=1; \
	for corner in $(CHECK_CORNERS); do \
		python3 tests/rateswitch/run.py --corner $$corner --work $(CHECKS_WORK)/rateswitch/$$corner || failed=1; \
	done; \
	exit $$failed

# The checks above read the copy of the kit's standard-cell views that the flow and sign-off
# read (revision 0.1.3). These three read the kit's own views (revision 0.1.4), whose input
# pins carry capacitance ranges, with their logs in a folder of their own.
.PHONY: check-kit-views
check-kit-views:
	@failed=0; \
	for check in check-flat-timing check-clock-duty check-rateswitch; do \
		CELL_VIEWS=kit $(MAKE) --no-print-directory $$check CHECKS_WORK=$(CHECKS_WORK)/kit-views || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "check-kit-views: PASS"; else echo "check-kit-views: FAIL"; exit 1; fi

# clk_core phase at the partition pins and group roots, and inversions below every tree root
# The sign-off netlists are read by default. With CHECK_ODB the check reads a flow database
# of the top instead, with CHECK_SPEF, or else with estimates from its placement or, with
# CHECK_ESTIMATE=global_routing, its global route. The partitions then stand as their timing
# views. This judges the tree stage and the ECO.
clock_duty_session = CHECK_MODE=full CHECK_CORNER=$(1) \
	$(if $(2),CHECK_ODB=$(abspath $(2)) $(if $(3),CHECK_SPEF=$(abspath $(3))) $(if $(CHECK_ESTIMATE),CHECK_ESTIMATE=$(CHECK_ESTIMATE)) \
		CHECK_SECTOR_LIB=$(SECTOR_RESULTS)/roi_sector_$(1).lib openroad,sta) \
	-no_splash -threads $(NUM_CORES) -exit scripts/clock_duty.tcl

.PHONY: check-clock-duty check-clock-duty-cases
check-clock-duty:
	@mkdir -p $(CHECKS_WORK)
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
		log=$(CHECKS_WORK)/clock_duty.$$corner.log; \
		$(call clock_duty_session,$$corner,$(CHECK_ODB),$(CHECK_SPEF)) > $$log 2>&1 || failed=1; \
		grep -q '^PASS' $$log || failed=1; \
		grep -E '^(PASS|FAIL)' $$log || echo "FAIL $$corner: no verdict in $$log"; \
	done; \
	if [ $$failed = 0 ]; then echo "check-clock-duty: PASS"; else echo "check-clock-duty: FAIL, logs in $(CHECKS_WORK)"; exit 1; fi

# Each bad case must bring a fault that the same database lacks without it. The cases run at
# the slow corner, where the partition pins' window is narrowest. At fast the pin buffer's
# -37 ps stays inside the window.
CLOCK_DUTY_CASE_ODB ?= $(call results,cebalrai_roi)/4_cts.odb
CLOCK_DUTY_CASES = clock_duty_extra_inverter clock_duty_pin_buffer
clock_duty_fault.clock_duty_extra_inverter = sinks with an odd inversion count
clock_duty_fault.clock_duty_pin_buffer = fault: u_sector2/clk_core .* outside

define clock_duty_case
	@CHECK_CASE=tests/cases/$(1).tcl $(call clock_duty_session,slow,$(CLOCK_DUTY_CASE_ODB)) > $(CHECKS_WORK)/$(1).log 2>&1; \
	if grep -q '^FAIL' $(CHECKS_WORK)/$(1).log && grep -qE '$(clock_duty_fault.$(1))' $(CHECKS_WORK)/$(1).log && \
		! grep -qE '$(clock_duty_fault.$(1))' $(CHECKS_WORK)/clock_duty_base.log; then \
		echo "$(1): $$(grep -E '^FAIL' $(CHECKS_WORK)/$(1).log), as it must"; \
	else \
		echo "$(1): no fault of its own"; touch $(CHECKS_WORK)/clock_duty_cases.failed; \
	fi

endef

check-clock-duty-cases:
	@mkdir -p $(CHECKS_WORK)
	@rm -f $(CHECKS_WORK)/clock_duty_cases.failed
	@$(call clock_duty_session,slow,$(CLOCK_DUTY_CASE_ODB)) > $(CHECKS_WORK)/clock_duty_base.log 2>&1; \
		echo "without a case: $$(grep -E '^(PASS|FAIL)' $(CHECKS_WORK)/clock_duty_base.log || \
			{ touch $(CHECKS_WORK)/clock_duty_cases.failed; echo no verdict; })"
	$(foreach case,$(CLOCK_DUTY_CASES),$(call clock_duty_case,$(case)))
	@if [ -f $(CHECKS_WORK)/clock_duty_cases.failed ]; then echo "check-clock-duty-cases: FAIL"; exit 1; fi
	@echo "check-clock-duty-cases: PASS"

# The top's clock trees start each partition's clock pins earlier by the
# partition's own mean insertion, which this writes from its final database.
SECTOR_RESULTS = $(call results,roi_sector)
.PHONY: sector-latency
sector-latency:
	@{ echo "# generated by scripts/sector_latency.tcl from roi_sector's final database and parasitics (make sector-latency)"; \
	echo "set block::sector_latency {"; \
	for corner in slow fast; do \
		CHECK_ODB=$(SECTOR_RESULTS)/6_final.odb CHECK_SPEF=$(SECTOR_RESULTS)/6_final.spef CHECK_MODE=full CHECK_CORNER=$$corner \
			openroad -no_splash -threads $(NUM_CORES) -exit scripts/sector_latency.tcl | \
			sed -n 's/^latency \([a-z]*\) \(.*\)$$/  \1 {\2}/p' | grep . || exit 1; \
	done; \
	echo "}"; } > flow/cebalrai_roi/sector_latency.tcl.new
	mv flow/cebalrai_roi/sector_latency.tcl.new flow/cebalrai_roi/sector_latency.tcl
	cat flow/cebalrai_roi/sector_latency.tcl

# Each hand-off timing model against the final database and parasitics at
# its own mode and corner, then the top's full-mode paths against its
# reduced-mode model, which must fail. The partition's full and reduced
# models are alike, so the top's pair is the one that can show a wrong mode.
# Last, the partition's full-mode paths at slow against its model as
# write_timing_model wrote it, without the derates in its input checks,
# which must fail too.
MODEL_CHECK_WORK = $(CHECKS_WORK)/models
WRONG_MODE_WORK = $(MODEL_CHECK_WORK)/cebalrai_roi.full.slow
WRONG_MODE_MODEL = $(HANDOFF)/cebalrai_roi/cebalrai_roi.reduced.slow.lib
UNFOLDED_WORK = $(MODEL_CHECK_WORK)/roi_sector.full.slow
UNFOLDED_MODEL = $(HANDOFF)/logs/roi_sector.full.slow.lib.unshifted

# model_bad_case LEVEL WORK MODEL LOG LABEL: the paths in WORK against MODEL, which must fail
model_bad_case = CHECK_LEVEL=$(1) CHECK_WORK=$(2) CHECK_MODEL=$(3) \
		sta -no_splash -threads $(NUM_CORES) -exit scripts/model_check.tcl > $(MODEL_CHECK_WORK)/$(4).log 2>&1; \
	if [ $$? = 1 ] && grep -q '^FAIL ' $(MODEL_CHECK_WORK)/$(4).log; then \
		echo "$(5): $$(tail -n 1 $(MODEL_CHECK_WORK)/$(4).log), as it must"; \
	else \
		echo "$(5): $(3) passed paths that it must fail"; failed=1; \
	fi;

.PHONY: check-models check-pins
check-models:
	@failed=0; \
	for level in $(LEVELS); do \
		for mode in $(HANDOFF_MODES); do \
			for corner in $(HANDOFF_CORNERS); do \
				work=$(MODEL_CHECK_WORK)/$$level.$$mode.$$corner; \
				rm -rf $$work && mkdir -p $$work; \
				CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_WORK=$$work \
				CHECK_CLOCK_SLEW=$(HANDOFF_CLOCK_SLEW) CHECK_SECTOR_LIB=$(HANDOFF)/roi_sector/roi_sector.$$mode.$$corner.lib \
					openroad -no_splash -threads $(NUM_CORES) -exit scripts/model_paths.tcl > $$work/paths.log 2>&1 && \
				CHECK_LEVEL=$$level CHECK_WORK=$$work CHECK_MODEL=$(HANDOFF)/$$level/$$level.$$mode.$$corner.lib \
					sta -no_splash -threads $(NUM_CORES) -exit scripts/model_check.tcl > $$work/check.log 2>&1 || failed=1; \
				echo "$$level $$mode $$corner: $$(tail -n 1 $$work/check.log 2>/dev/null || tail -n 1 $$work/paths.log)"; \
			done; \
		done; \
	done; \
	$(call model_bad_case,cebalrai_roi,$(WRONG_MODE_WORK),$(WRONG_MODE_MODEL),wrong_mode,wrong mode) \
	$(call model_bad_case,roi_sector,$(UNFOLDED_WORK),$(UNFOLDED_MODEL),without_derates,without derates) \
	if [ $$failed = 0 ]; then echo "check-models: PASS"; else echo "check-models: FAIL, logs in $(MODEL_CHECK_WORK)"; exit 1; fi

# pin order of both levels' routed databases, then a swapped pair, which must fail
check-pins:
	@mkdir -p $(CHECKS_WORK)
	@failed=0; \
	for odb in $(foreach level,$(LEVELS),$(call results,$(level))/6_final.odb); do \
		CHECK_ODB=$$odb openroad -no_splash -no_init -threads $(NUM_CORES) -exit tests/pin_check.tcl 2>&1 | \
			grep -E '^(ok|FAIL|pin check)'; \
		[ $${PIPESTATUS[0]} = 0 ] || failed=1; \
	done; \
	CHECK_ODB=$(call results,cebalrai_roi)/6_final.odb CHECK_CASE=tests/cases/pin_swap_north.tcl \
		openroad -no_splash -no_init -threads $(NUM_CORES) -exit tests/pin_check.tcl > $(CHECKS_WORK)/pin_swap.log 2>&1; \
	if [ $$? = 1 ] && grep -q '^FAIL north order' $(CHECKS_WORK)/pin_swap.log; then \
		echo "swapped pair: $$(grep '^FAIL' $(CHECKS_WORK)/pin_swap.log), as it must"; \
	else \
		echo "swapped pair: not found"; failed=1; \
	fi; \
	if [ $$failed = 0 ]; then echo "check-pins: PASS"; else echo "check-pins: FAIL"; exit 1; fi

# The slot control alone against a reference with unbounded event numbers: streams
# thousands of events ahead of the track link, lost records, skipped events, a ring
# clear, two core resets with the streams 130 to 900 events ahead, and a start. The case moves the writers' hold to 240 events, past the
# window that 8-bit tags can name, and must fail.
SLOT_CTL_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
SLOT_CTL_CASE = tests/cases/roi_pkg.late_hold.patch
# slot_ctl_unit RTL_DIR WORK: PASS only when every seed passes
slot_ctl_unit = mkdir -p $(2) && \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) -Mdir $(2)/obj \
		$(1)/roi_pkg.sv $(1)/roi_slot_ctl.sv tests/slot_ctl/slot_ctl_test.sv --top-module slot_ctl_test \
		> $(2)/build.log 2>&1 || { echo "FAIL: build, $(2)/build.log"; exit 0; }; \
	failed=0; \
	for seed in $(SLOT_CTL_SEEDS); do \
		$(2)/obj/Vslot_ctl_test +seed=$$seed > $(2)/seed$$seed.log 2>&1; \
		grep -qx 'UNIT PASS' $(2)/seed$$seed.log || { failed=1; echo "seed $$seed: $$(grep -m1 -E 'ERROR|UNIT FAIL' $(2)/seed$$seed.log)"; }; \
	done; \
	if [ $$failed = 0 ]; then echo PASS; else echo FAIL; fi

.PHONY: check-slot-ctl
check-slot-ctl:
	@rm -rf $(CHECKS_WORK)/slot_ctl && mkdir -p $(CHECKS_WORK)/slot_ctl/case/rtl
	@result=$$($(call slot_ctl_unit,rtl,$(CHECKS_WORK)/slot_ctl/rtl)); echo "$$result" | sed 's/^/rtl: /'; \
	cp rtl/roi_pkg.sv rtl/roi_slot_ctl.sv $(CHECKS_WORK)/slot_ctl/case/rtl/ && \
	patch -s -p1 -d $(CHECKS_WORK)/slot_ctl/case < $(SLOT_CTL_CASE) || { echo "check-slot-ctl: FAIL, $(SLOT_CTL_CASE) does not apply"; exit 1; }; \
	case_result=$$($(call slot_ctl_unit,$(CHECKS_WORK)/slot_ctl/case/rtl,$(CHECKS_WORK)/slot_ctl/case/work)); \
	echo "$$case_result" | sed 's/^/late hold case: /' | tail -3; \
	if [ "$$(echo "$$result" | tail -1)" = PASS ] && [ "$$(echo "$$case_result" | tail -1)" = FAIL ]; then \
		echo "check-slot-ctl: PASS"; \
	else \
		echo "check-slot-ctl: FAIL, logs in $(CHECKS_WORK)/slot_ctl"; exit 1; \
	fi
