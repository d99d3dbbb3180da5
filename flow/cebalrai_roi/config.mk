export DESIGN_NAME = cebalrai_roi
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist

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
SECTOR_VIEWS = $(abspath $(WORK_HOME)/../roi_sector/results/ihp-sg13g2/roi_sector/base)
export ADDITIONAL_LEFS += $(SECTOR_VIEWS)/roi_sector.lef
export ADDITIONAL_GDS += $(SECTOR_VIEWS)/6_final.gds
export ADDITIONAL_LIBS += $(SECTOR_VIEWS)/roi_sector_typ.lib
export ADDITIONAL_TYP_LIBS += $(SECTOR_VIEWS)/roi_sector_typ.lib
export ADDITIONAL_SLOW_LIBS += $(SECTOR_VIEWS)/roi_sector_slow.lib
export ADDITIONAL_FAST_LIBS += $(SECTOR_VIEWS)/roi_sector_fast.lib

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 8695

# floorplan
# The core holds a 250 um north strip, 200 um side strips and the 2 x 2
# partitions 60 um apart, rounded up to 6,875 sites by 681 rows.
export DIE_AREA = 0 0 3319.20 2589.30
export CORE_AREA = 9.60 7.56 3309.60 2581.74

# placement
export PLACE_DENSITY = 0.55

# clock tree
export PRE_CTS_TCL = $(FLOW_BLOCK)/clock_muxes.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_BLOCK)/antennas.tcl
