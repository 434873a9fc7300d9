# mie_top, with the four slices and the version partition as hardened blocks

export DESIGN_NAME     = mie_top
export DESIGN_NICKNAME = mie_top
export PLATFORM        = asap7

MIE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MIE_BUILD ?= $(MIE_ROOT)/build
MIE_FLOW_SCRIPTS = $(MIE_ROOT)/flow/scripts
MIE_SLICE_VIEWS = $(MIE_BUILD)/mie_slice/results/asap7/mie_slice/base/mie_slice
MIE_VERSION_VIEWS = $(MIE_BUILD)/mie_version/results/asap7/mie_version/base/mie_version

# netlist and constraints
export SYNTH_NETLIST_FILES = $(MIE_BUILD)/mie_top/synth/mie_top.v
export SDC_FILE            = $(MIE_ROOT)/constraints/mie_top.flow.sdc
export MIE_SDC_FILE        = $(SDC_FILE)
export ASAP7_USE_VT        = RVT LVT SLVT

# corners, with each partition's view of the same corner
export ADDITIONAL_LEFS = $(MIE_SLICE_VIEWS).lef $(MIE_VERSION_VIEWS).lef
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MIE_SLICE_VIEWS)_slow.lib $(MIE_VERSION_VIEWS)_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MIE_SLICE_VIEWS)_fast.lib $(MIE_VERSION_VIEWS)_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MIE_SLICE_VIEWS)_typical.lib $(MIE_VERSION_VIEWS)_typical.lib
export ADDITIONAL_LIBS = $(MIE_SLICE_VIEWS)_slow.lib $(MIE_VERSION_VIEWS)_slow.lib

# floorplan: 220.32 x 467.64 um die, see the Floorplan document
export DIE_AREA  = 0 0 220.32 467.64
export CORE_AREA = 1.08 1.08 219.24 466.56

export POST_FLOORPLAN_TCL    = $(MIE_FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(MIE_FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO      = 1 1
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 1
export PDN_TCL               = $(MIE_FLOW_SCRIPTS)/pdn.tcl

# pins and routing: south and north pins on M7, which alone crosses the
# partitions; M8 and M9 carry power only
export PRE_IO_PLACEMENT_TCL  = $(MIE_FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M7
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY         = 0.62
# Repair keeps slew 15% under the limit: in the version partition the
# extracted wires left one repair buffer's net at 347 ps against 320 ps.
export SLEW_MARGIN           = 15
export PRE_GLOBAL_PLACE_TCL  = $(MIE_ROOT)/tools/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(MIE_FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(MIE_ROOT)/flow/mie_top/repair_pre.tcl
export SKIP_REPORT_METRICS   = 1

# clock tree: stock builder, balanced to the partitions' clock latency from
# their views, then repair with the port budgets read again against the tree
export PRE_CTS_TCL            = $(MIE_FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(MIE_ROOT)/flow/mie_top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired after routing alone, on extracted wires, where the
# routed repair (tools/route_post.tcl) keeps the margin; see
# hold_repair.tcl and the Floorplan document, Clock plan
export HOLD_SLACK_MARGIN      = 0
export MIE_HOLD_BEFORE_ROUTE  = 0

# Power recovery after the global route's repair, with 30 ps of setup kept
# (hold_repair.tcl). It sizes the crossbar's stage flops and repeaters down:
# the top's own cells took 11.86 mW against 12.38 without it (runs
# top-hold-24 and top-hold-18), with setup at +14.9 ps at sign-off. Keeping
# 50 ps gained nothing (run top-hold-22).
export MIE_RECOVER_POWER        = 100
export MIE_RECOVER_SETUP_MARGIN = 30

# global route: repair with the SDC read again on its estimate
export PRE_GLOBAL_ROUTE_TCL   = $(MIE_ROOT)/flow/mie_top/grt_pre.tcl

# routing: the routed repair, hold after setup with the kit's delay cells,
# and the router's finishing pass on the markers that its rounds leave
export POST_DETAIL_ROUTE_TCL  = $(MIE_ROOT)/tools/route_post_mie_top.tcl
# Hold slack that the routed repair keeps in hand, ps. In run top-hold-4
# sign-off's hold slack at the fast corner was at most 0.9 ps under the
# routed repair's on the 4,084 endpoints under 25 ps, and at most 6.4 ps
# under on those from 25 to 35 ps. With 5 ps the repair ended at 5.1 ps
# and sign-off read 2.4 ps (run top-hold-24; see the Floorplan document,
# Port registers and hold).
export MIE_ROUTED_HOLD_MARGIN = 5
# Setup slack that the routed repair keeps in hand, ps, against the goal of
# +13.1 ps at sign-off. With 5 ps the repair ended at +5.6 ps and sign-off
# read -0.3 ps from u_control.key[99] to u_slice0's key pin (run
# top-port-1); with 20 ps it ended at +21.1 ps and sign-off read +18.7 ps,
# with the same hold cells and power (run top-port-2).
export MIE_ROUTED_SETUP_MARGIN = 20
