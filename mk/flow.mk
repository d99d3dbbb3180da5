FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# the thread count changes results, so it is pinned and part of every stamp
NUM_CORES ?= 8
export NUM_CORES

FLOW_BUILD ?= build
ROI_SECTOR_SDC ?= constraints/roi_sector.flow.sdc
CEBALRAI_ROI_SDC ?= constraints/cebalrai_roi.flow.sdc

FLOW_LEVELS = roi_sector cebalrai_roi
FLOW_STAGES = synth floorplan place cts route eco antenna close finish abstract
stages.roi_sector = synth floorplan place cts route eco finish abstract
stages.cebalrai_roi = synth floorplan place cts route eco antenna close finish abstract

flow_sdc.roi_sector = $(ROI_SECTOR_SDC)
flow_sdc.cebalrai_roi = $(CEBALRAI_ROI_SDC)

orfs_goals.synth = do-yosys-canonicalize do-yosys do-1_synth
orfs_goals.floorplan = do-floorplan
orfs_goals.place = do-place
orfs_goals.cts = do-cts
orfs_goals.route = do-route
orfs_goals.finish = do-finish do-gds
orfs_goals.abstract = $(foreach corner,slow typ fast,do-generate_abstract@$(corner))

output.synth = 1_synth.odb
output.floorplan = 2_floorplan.odb
output.place = 3_place.odb
output.cts = 4_cts.odb
output.route = 5_route.odb
output.eco = 5_4_eco.odb
output.antenna = 5_4_eco3.odb
output.close = 5_4_eco4.odb
output.finish = 6_final.gds
output.abstract = $(1).lef

previous.floorplan = synth
previous.place = floorplan
previous.cts = place
previous.route = cts
previous.eco = route
previous.antenna = eco
previous.finish = eco
previous.close = antenna
previous.finish.cebalrai_roi = close
previous.abstract = finish

# The partition's views for the top's closing pass and sign-off (write_sector_view.tcl), one corner a
# session, beside the flow's own. The capacitance is scaled as sign-off scales it, as in the closing pass.
c_scale.slow = 1.12
c_scale.typ = 1
c_scale.fast = 0.88
sector_view = $(abspath $(call results,roi_sector))/roi_sector_$(1).signoff.lib
stamp_files.roi_sector.abstract = scripts/write_sector_view.tcl scripts/kit_views.tcl
after.roi_sector.abstract = $(foreach corner,slow typ fast,\
	VIEW_CORNER=$(corner) VIEW_C_SCALE=$(c_scale.$(corner)) VIEW_RESULTS=$(abspath $(call results,roi_sector)) \
	VIEW_DESIGN=roi_sector VIEW_OUT=$(call sector_view,$(corner)) \
	openroad -no_splash -no_init -threads $(NUM_CORES) -exit scripts/write_sector_view.tcl \
	> $(abspath $(FLOW_BUILD))/roi_sector/logs/ihp-sg13g2/roi_sector/base/signoff_view_$(corner).log && \
	test -f $(call sector_view,$(corner)) &&) true

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)) \
	SDC_FILE=$(abspath $(flow_sdc.$(1))) \
	NUM_CORES=$(NUM_CORES)

# Each routed level gets a scripted ECO before its finish: its parasitics are
# extracted in a session of their own, then come edits or repair, and at the
# top first the clock matching and the hold of the scan shift mode, one corner
# a session, and the last session routes the changed nets again. The clock
# matching takes three sessions: the groups are measured at fast, the edits
# are decided at slow, and they are replayed and checked at fast. The top's
# last session makes its repairs in one pass (eco_repair.tcl) on the route
# stage's extraction, scaled as sign-off scales it: setup, and the slew and
# capacitance of the nets that routing took round the partitions. Those
# detours are in the route stage's routes already. A second pass on the first
# pass's routes cost another detailed route with its rounds of diodes (about
# an hour on the route 11 top); what the pass's own routes move is left to
# the closing pass, which reads their extraction. ORFS's run
# target does not pass on a script's failure, so each step must leave its
# output behind.
stamp_files.roi_sector.eco = flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/eco_procs.tcl \
	flow/roi_sector/eco_edits.tcl
stamp_files.cebalrai_roi.eco = flow/common/eco.tcl flow/common/eco_extract.tcl flow/cebalrai_roi/eco_shift.tcl \
	flow/common/eco_procs.tcl constraints/cebalrai_roi.shift.sdc flow/cebalrai_roi/eco_clock.tcl \
	flow/cebalrai_roi/clock_regions.tcl flow/cebalrai_roi/sector_latency.tcl constraints/cebalrai_roi.full.sdc \
	flow/cebalrai_roi/eco_repair.tcl flow/cebalrai_roi/eco_grt.tcl
eco_results = $(abspath $(call results,$(1)))
# A step whose output and marker are there from the same stage fingerprint is
# not run again (flow/common/step_done.sh), so that a stage stopped part way,
# when a session ends, restarts from its first unfinished step.
eco_step = { $(CURDIR)/flow/common/step_done.sh $(call eco_results,$(1))/$(4) && \
	echo "$(1) $(4): finished earlier on the same inputs"; } || \
	{ rm -f $(call eco_results,$(1))/$(4) $(call eco_results,$(1))/$(4).done && \
	ECO_IN=$(call eco_results,$(1))/$(3) ECO_OUT=$(call eco_results,$(1))/$(4) \
	$(5) \
	$(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/$(2) RUN_LOG_NAME_STEM=$(basename $(4)) run > /dev/null && \
	$(CURDIR)/flow/common/step_mark.sh $(call eco_results,$(1))/$(4); }
eco_extract = $(call eco_step,$(1),common/eco_extract.tcl,5_3_fillcell.odb,5_4_eco_in.spef)
eco_spef = ECO_SPEF=$(call eco_results,$(1))/5_4_eco_in.spef
after.roi_sector.eco = $(call eco_extract,roi_sector) && \
	$(call eco_step,roi_sector,common/eco.tcl,5_3_fillcell.odb,5_4_eco.odb,\
		$(call eco_spef,roi_sector) ECO_EDITS=$(CURDIR)/flow/roi_sector/eco_edits.tcl) && \
	cp $(call eco_results,roi_sector)/5_4_eco.odb $(call eco_results,roi_sector)/5_route.odb
shift_edits = $(call eco_results,cebalrai_roi)/5_4_eco_shift_$(1).tcl
clock_edits = $(call eco_results,cebalrai_roi)/5_4_eco_clock.tcl
clock_fast = $(call eco_results,cebalrai_roi)/5_4_eco_clock_fast.tcl
after.cebalrai_roi.eco = $(call eco_extract,cebalrai_roi) && \
	$(call eco_step,cebalrai_roi,cebalrai_roi/eco_clock.tcl,5_3_fillcell.odb,5_4_eco_clock_fast.tcl,\
		$(call eco_spef,cebalrai_roi) ECO_CORNER=fast) && \
	$(call eco_step,cebalrai_roi,cebalrai_roi/eco_clock.tcl,5_3_fillcell.odb,5_4_eco_clock.tcl,\
		$(call eco_spef,cebalrai_roi) ECO_CORNER=slow ECO_CLOCK_FAST=$(clock_fast)) && \
	$(call eco_step,cebalrai_roi,cebalrai_roi/eco_clock.tcl,5_3_fillcell.odb,5_4_eco_clock_check.rpt,\
		$(call eco_spef,cebalrai_roi) ECO_CORNER=fast ECO_CLOCK_FAST=$(clock_fast) ECO_REPLAY="$(clock_edits)") && \
	$(call eco_step,cebalrai_roi,cebalrai_roi/eco_shift.tcl,5_3_fillcell.odb,5_4_eco_shift_fast.tcl,\
		$(call eco_spef,cebalrai_roi) ECO_CORNER=fast ECO_REPLAY="$(clock_edits)") && \
	$(call eco_step,cebalrai_roi,cebalrai_roi/eco_shift.tcl,5_3_fillcell.odb,5_4_eco_shift_slow.tcl,\
		$(call eco_spef,cebalrai_roi) ECO_CORNER=slow ECO_REPLAY="$(clock_edits) $(call shift_edits,fast)") && \
	$(call eco_step,cebalrai_roi,common/eco.tcl,5_3_fillcell.odb,5_4_eco.odb,\
		$(call eco_spef,cebalrai_roi) ECO_EDITS=$(CURDIR)/flow/cebalrai_roi/eco_repair.tcl \
		ECO_REPLAY="$(clock_edits) $(call shift_edits,fast) $(call shift_edits,slow)") && \
	cp $(call eco_results,cebalrai_roi)/5_4_eco.odb $(call eco_results,cebalrai_roi)/5_route.odb

# The top's antenna pass: gates that the ECO's rounds of diodes leave
# over an antenna ratio take a larger input (eco_antenna.tcl), and eco.tcl
# routes them and runs its rounds again.
stamp_files.cebalrai_roi.antenna = flow/common/eco.tcl flow/common/eco_procs.tcl flow/cebalrai_roi/eco_antenna.tcl \
	flow/cebalrai_roi/eco_grt.tcl
after.cebalrai_roi.antenna = $(call eco_step,cebalrai_roi,common/eco.tcl,5_4_eco.odb,5_4_eco3.odb,\
		ECO_SPEF=$(call eco_results,cebalrai_roi)/5_4_eco_in.spef ECO_EDITS=$(CURDIR)/flow/cebalrai_roi/eco_antenna.tcl) && \
	cp $(call eco_results,cebalrai_roi)/5_4_eco3.odb $(call eco_results,cebalrai_roi)/5_route.odb

# The top's closing pass. Sign-off of the clean run's top (run record
# cebalrai_roi route 7) read setup -0.180 ns on a path that took the second
# pass's repeaters after that pass had timed it, and shift-mode hold -0.005 ns
# where eco_shift.tcl, on nominal parasitics, read +0.060 ns. The antenna
# pass's routes are extracted once; the recipe scales that extraction as
# sign-off does (C_UNIT 1.12 PF at slow, 0.88 PF at fast); the scan shift's
# hold is mended one corner a session (eco_close_shift.tcl), and the last
# session replays those edits, repairs full-mode setup by sizing and hold
# (eco_close.tcl), spreads the buffer chains of paths near the margin along
# the channels where they wander (eco_chains.tcl), and routes the changed
# nets with its rounds of diodes.
stamp_files.cebalrai_roi.close = flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/eco_procs.tcl \
	flow/cebalrai_roi/eco_close.tcl flow/cebalrai_roi/eco_close_shift.tcl constraints/cebalrai_roi.shift.sdc \
	flow/cebalrai_roi/eco_grt.tcl flow/cebalrai_roi/eco_chains.tcl
close_results = $(call eco_results,cebalrai_roi)
# close_scale CORNER FACTOR: the extraction with its capacitance unit scaled, which must be found and changed
# (no dollar sign: the recipe is expanded twice)
close_scale = sed 's/^\*C_UNIT 1 PF */*C_UNIT $(2) PF/' $(close_results)/5_4_eco4_in.spef > $(close_results)/5_4_eco4_$(1).spef && \
	grep -qx '\*C_UNIT $(2) PF' $(close_results)/5_4_eco4_$(1).spef
close_shift = $(close_results)/5_4_eco4_shift_$(1).tcl
after.cebalrai_roi.close = $(call eco_step,cebalrai_roi,common/eco_extract.tcl,5_4_eco3.odb,5_4_eco4_in.spef) && \
	$(call close_scale,slow,$(c_scale.slow)) && $(call close_scale,fast,$(c_scale.fast)) && \
	$(call eco_step,cebalrai_roi,cebalrai_roi/eco_close_shift.tcl,5_4_eco3.odb,5_4_eco4_shift_fast.tcl,\
		ECO_SPEF=$(close_results)/5_4_eco4_fast.spef ECO_CORNER=fast) && \
	$(call eco_step,cebalrai_roi,cebalrai_roi/eco_close_shift.tcl,5_4_eco3.odb,5_4_eco4_shift_slow.tcl,\
		ECO_SPEF=$(close_results)/5_4_eco4_slow.spef ECO_CORNER=slow ECO_REPLAY="$(call close_shift,fast)") && \
	$(call eco_step,cebalrai_roi,common/eco.tcl,5_4_eco3.odb,5_4_eco4.odb,\
		ECO_SPEF=$(close_results)/5_4_eco4_in.spef ECO_SPEF_SLOW=$(close_results)/5_4_eco4_slow.spef \
		ECO_SPEF_FAST=$(close_results)/5_4_eco4_fast.spef ECO_REPLAY="$(call close_shift,fast) $(call close_shift,slow)" \
		ECO_EDITS=$(CURDIR)/flow/cebalrai_roi/eco_close.tcl) && \
	cp $(close_results)/5_4_eco4.odb $(close_results)/5_route.odb

stamps = $(FLOW_BUILD)/$(1)/stamps
results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
vars_file = $(FLOW_BUILD)/$(1)/objects/ihp-sg13g2/$(1)/base/vars.sh

# The checkout is laid anew while build/ stays, so a stage reruns when the
# content of its inputs differs from its stamp, never by date. The stamp is
# written once the stage has finished.
define flow_stage
.PHONY: $(2)-$(1)
$(2)-$(1): $(if $(or $(previous.$(2).$(1)),$(previous.$(2))),$(or $(previous.$(2).$(1)),$(previous.$(2)))-$(1)) flow-vars-$(1)
	@mkdir -p $(call stamps,$(1))
	@hash=$$$$(STAMP_STAGES="$(stages.$(1))" STAMP_FILES="$(stamp_files.$(1).$(2))" \
		tclsh flow/common/stamp.tcl $(call vars_file,$(1)) $(call stamps,$(1)) $(2)) && \
	if [ "$$$$hash" = "$$$$(cat $(call stamps,$(1))/$(2) 2>/dev/null)" ] && \
		[ -f $(call results,$(1))/$(call output.$(2),$(1)) ]; then \
		echo "$(1) $(2): up to date"; \
	else \
		if [ -f $(call stamps,$(1))/$(2).inputs ]; then \
			echo "$(1) $(2): inputs changed"; \
			diff $(call stamps,$(1))/$(2).inputs $(call stamps,$(1))/$(2).inputs.new | head -20; \
		fi; \
		rm -f $(call stamps,$(1))/$(2) && export STAGE_HASH="$$$$hash" && \
		$(foreach goal,$(orfs_goals.$(2)),$(call orfs,$(1)) $(subst @, CORNERS=,$(goal)) &&) \
		$(if $(after.$(1).$(2)),$(after.$(1).$(2)) &&) \
		mv $(call stamps,$(1))/$(2).inputs.new $(call stamps,$(1))/$(2).inputs && \
		echo "$$$$hash" > $(call stamps,$(1))/$(2); \
	fi
endef

define flow_vars
.PHONY: flow-vars-$(1)
flow-vars-$(1):
	@test -f $(flow_sdc.$(1)) || { echo "$(flow_sdc.$(1)) is missing"; exit 1; }
	@$(call orfs,$(1)) vars >/dev/null
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_vars,$(level))))
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(stages.$(level)),$(eval $(call flow_stage,$(level),$(stage)))))

# the top reads the partition's abstract. Its variable file, which the stamps read, names the
# partition's views only once they exist, so it too waits for them: with make -j2 it was written
# first, and the next run saw every stage of the top as changed.
synth-cebalrai_roi flow-vars-cebalrai_roi: abstract-roi_sector

floorplan_check = CHECK_WORK=$(abspath $(FLOW_BUILD)/roi_sector) \
	openroad -exit -no_init -threads $(NUM_CORES) tests/floorplan_check.tcl

.PHONY: floorplan-check place ci-place
floorplan-check:
	$(floorplan_check)

place: place-roi_sector

ci-place: place-roi_sector
	$(floorplan_check)

# summary, worst paths and a picture of one stage, in the level's reports
REPORT_STAGE ?= place
.PHONY: $(foreach level,$(FLOW_LEVELS),report-$(level))
$(foreach level,$(FLOW_LEVELS),report-$(level)): report-%:
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl \
		RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) REPORT_STAGE=$(REPORT_STAGE) run

# views that other targets read
SECTOR_PLACED_ODB = $(call results,roi_sector)/3_place.odb
TOP_SYNTH_V = $(call results,cebalrai_roi)/1_2_yosys.v
