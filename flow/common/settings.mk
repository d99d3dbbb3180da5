export PLATFORM = ihp-sg13g2
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export FLOW_COMMON = $(PROJECT_DIR)/flow/common
export FLOW_BLOCK = $(PROJECT_DIR)/flow/$(DESIGN_NAME)

SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# corners
export CORNERS = slow fast
export ADDITIONAL_LEFS += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
export ADDITIONAL_GDS += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
export ADDITIONAL_LIBS += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# floorplan
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_BLOCK)/floorplan.tcl
export PDN_TCL = $(FLOW_BLOCK)/pdn.tcl

# placement
# Repair works from estimated wires. A bank enable that it left just inside
# its slew limit was 11% over it at sign-off, so slews are held to 80% of
# their limits.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_COMMON)/macro_pins.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_checks.tcl

# clock tree
# Liberty's fanout limit of 8 binds the tree's leaves. Left to choose, the
# tree builder takes sg13g2_buf_16 throughout, a sixth of the partition's
# cell area, for 50 ps less skew than with the two smaller buffers.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_BLOCK)/clock.tcl
# Hold is repaired against estimated wires, and sign-off's extraction, with
# its RC spread of about 12% between corners, took up to 30 ps more off
# register paths. The SRAM pins, which lost up to 115 ps, get more in the
# flow's constraints.
export HOLD_SLACK_MARGIN = 0.08

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# reports
export SKIP_REPORT_METRICS ?= 1
