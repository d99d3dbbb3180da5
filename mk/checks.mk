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
