export DESIGN_NAME = cebalrai_roi
# the partition's bank macro is named too, because synthesis reads the partition's RTL as a black box
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

RTL = $(PROJECT_DIR)/rtl
export VERILOG_FILES ?= \
	$(RTL)/roi_pkg.sv \
	$(RTL)/cebalrai_roi.sv \
	$(RTL)/roi_hit_relay.sv \
	$(RTL)/roi_trk_in.sv \
	$(RTL)/roi_extrap.sv \
	$(RTL)/roi_router.sv \
	$(RTL)/roi_merge.sv \
	$(RTL)/roi_readout.sv \
	$(RTL)/roi_readout_ram.sv \
	$(RTL)/roi_regs.sv \
	$(RTL)/roi_shadow.sv \
	$(RTL)/roi_clock_mux.sv \
	$(RTL)/roi_clock_test_mux.sv \
	$(RTL)/roi_mode.sv \
	$(RTL)/roi_async_fifo.sv \
	$(RTL)/roi_sync.sv \
	$(RTL)/roi_reset_sync.sv \
	$(RTL)/roi_clock_gate.sv
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cebalrai_roi.flow.sdc
export FLOW_SDC = $(SDC_FILE)

# partition views, one Liberty file a corner
# Synthesis takes the partition as a black box from its Liberty view. Before the
# partition has views, it reads the partition's RTL as a black box instead, so
# that the early checks can run on the top's netlist. Later stages need the views.
# Every stage reads the views that sign-off reads (scripts/write_sector_view.tcl),
# whose input checks hold the derates and whose parasitics are scaled as sign-off
# scales them; the flow's own views leave both out.
SECTOR_VIEWS = $(abspath $(WORK_HOME)/../roi_sector/results/ihp-sg13g2/roi_sector/base)
ifeq ($(wildcard $(SECTOR_VIEWS)/roi_sector_typ.signoff.lib),)
export SYNTH_BLACKBOXES = roi_sector
export SYNTH_CANONICALIZE_TCL = $(FLOW_BLOCK)/synth_blackbox.tcl
VERILOG_FILES += $(addprefix $(RTL)/,roi_sector.sv roi_hit_writer.sv roi_slot_ctl.sv roi_win_in.sv \
	roi_reader.sv roi_bank_arb.sv roi_matcher.sv roi_doublet_out.sv roi_bank_ram.sv)
endif
export ADDITIONAL_LEFS += $(wildcard $(SECTOR_VIEWS)/roi_sector.lef)
export ADDITIONAL_GDS += $(wildcard $(SECTOR_VIEWS)/6_final.gds)
export ADDITIONAL_LIBS += $(wildcard $(SECTOR_VIEWS)/roi_sector_typ.signoff.lib)
export ADDITIONAL_TYP_LIBS += $(wildcard $(SECTOR_VIEWS)/roi_sector_typ.signoff.lib)
export ADDITIONAL_SLOW_LIBS += $(wildcard $(SECTOR_VIEWS)/roi_sector_slow.signoff.lib)
export ADDITIONAL_FAST_LIBS += $(wildcard $(SECTOR_VIEWS)/roi_sector_fast.signoff.lib)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 8695

# floorplan
# The core holds a 250 um north strip, 200 um side strips and the 2 x 2
# partitions 60 um apart, rounded up to 6,875 sites by 681 rows.
export DIE_AREA = 0 0 3319.20 2589.30
export CORE_AREA = 9.60 7.56 3309.60 2581.74

# power grid
export POST_PDN_TCL = $(FLOW_BLOCK)/clock_stages.tcl

# placement
export PLACE_DENSITY = 0.55
# The global placer can leave a cell over a partition, more than the
# legalizer's default reach of 500 sites from the nearest channel.
export DETAIL_PLACEMENT_ARGS = -max_displacement {800 800}
export POST_DETAIL_PLACE_TCL = $(FLOW_BLOCK)/place.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_BLOCK)/clock_muxes.tcl

# timing repair keeps the buffers that design repair put on long nets, whose
# removal left capacitance misses on the router's links to the partitions
export SKIP_BUFFER_REMOVAL = 1

# global route
export FASTROUTE_TCL = $(FLOW_BLOCK)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_BLOCK)/antennas.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# detailed route
# The route stage leaves antenna repair to the ECO's rounds (eco.tcl), which
# repair and route again in any case. The stage's own rounds added over an
# hour of detailed routing to its four to five hours, and a stage is stamped
# only once it has finished, so a shorter route stage is less often lost.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
