export DESIGN_NAME = roi_sector
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# The units are synthesized as one, which took 18,000 um2 off the placed cells
# against synthesis unit by unit. The wrappers of SRAMs, clock gates,
# synchronizers and FIFOs are kept as modules (keep_hierarchy in the RTL), so
# that their instance names stay as the constraints and sign-off expect.
export SYNTH_HIERARCHICAL = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_BLOCK)/scan.tcl

RTL = $(PROJECT_DIR)/rtl
export VERILOG_FILES ?= \
	$(RTL)/roi_pkg.sv \
	$(RTL)/roi_sector.sv \
	$(RTL)/roi_hit_writer.sv \
	$(RTL)/roi_slot_ctl.sv \
	$(RTL)/roi_win_in.sv \
	$(RTL)/roi_reader.sv \
	$(RTL)/roi_bank_arb.sv \
	$(RTL)/roi_matcher.sv \
	$(RTL)/roi_doublet_out.sv \
	$(RTL)/roi_bank_ram.sv \
	$(RTL)/roi_async_fifo.sv \
	$(RTL)/roi_sync.sv \
	$(RTL)/roi_reset_sync.sv \
	$(RTL)/roi_clock_gate.sv
export SDC_FILE ?= $(PROJECT_DIR)/constraints/roi_sector.flow.sdc
export FLOW_SDC = $(SDC_FILE)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 8695

# floorplan
# The core is 2,938 sites by 297 rows. Two banks side by side set the width,
# and the height gives 53% utilization of the core less the banks.
export DIE_AREA = 0 0 1419.84 1130.22
export CORE_AREA = 4.80 3.78 1415.04 1126.44

# placement
export PLACE_DENSITY = 0.60
