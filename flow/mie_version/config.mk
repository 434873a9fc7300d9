# mie_version, the version cache and table walker

export DESIGN_NAME     = mie_version
export DESIGN_NICKNAME = mie_version
export PLATFORM        = asap7

MIE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MIE_BUILD ?= $(MIE_ROOT)/build
MIE_FLOW_SCRIPTS = $(MIE_ROOT)/flow/scripts

# netlist and constraints
export SYNTH_NETLIST_FILES = $(MIE_BUILD)/mie_version/synth/mie_version.v
export SDC_FILE            = $(MIE_ROOT)/constraints/mie_version.func.sdc
export MIE_SDC_FILE        = $(SDC_FILE)
export ASAP7_USE_VT        = RVT LVT SLVT

# corners, with the SRAM's view at both
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: 172.8 x 141.21 um die, see the Floorplan document
export DIE_AREA  = 0 0 172.8 141.21
export CORE_AREA = 1.08 1.08 171.72 140.13

export POST_FLOORPLAN_TCL    = $(MIE_FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(MIE_FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO      = 1 1
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 1
export PDN_TCL               = $(MIE_FLOW_SCRIPTS)/pdn.tcl

# pins and routing
export PRE_IO_PLACEMENT_TCL  = $(MIE_FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

# placement
export PLACE_DENSITY         = 0.62
# Repair keeps slew 15% under the limit: in the version partition the
# extracted wires left one repair buffer's net at 347 ps against 320 ps.
export SLEW_MARGIN           = 15
export POST_GLOBAL_PLACE_TCL = $(MIE_FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(MIE_FLOW_SCRIPTS)/port_buffers.tcl
export SKIP_REPORT_METRICS   = 1

# clock tree: stock builder, SRAM clocks on the register tree, then repair
# with the port budgets read again against the tree
export PRE_CTS_TCL            = $(MIE_FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(MIE_FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
