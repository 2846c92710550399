DSV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(DSV_ROOT)/flow/common.mk
DSV_BUILD ?= $(DSV_ROOT)/build/dsv_slice

export PLATFORM = asap7
export DESIGN_NAME = dsv_slice
export DESIGN_NICKNAME = dsv_slice

# synthesis is run beforehand; the flow starts from its netlist
export SYNTH_NETLIST_FILES = $(DSV_BUILD)/synth/dsv_slice.v
export SDC_FILE = $(DSV_BUILD)/flow.sdc

# libraries: LVT first, slow and fast corners, the banks' typical view in both
export ASAP7_USE_VT = $(DSV_VT)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_LIB_DIR)/fakeram7_128x64.lib

# floorplan: outline from flow/floorplan.py, pins from flow/pin_order.py
export FLOORPLAN_DIR = $(DSV_BUILD)/floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(DSV_ROOT)/flow/pins.tcl
export PIN_LAYERS_H = M4 M6
export PIN_LAYERS_V = M3 M5
export IO_PLACER_H = $(PIN_LAYERS_H)
export IO_PLACER_V = $(PIN_LAYERS_V)
export PRE_FLOORPLAN_TCL = $(DSV_ROOT)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(DSV_ROOT)/flow/scan_swap.tcl

# banks along the south edge, with a keep-out of 2 um around each
export MACRO_PLACEMENT_TCL = $(DSV_ROOT)/flow/dsv_slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(DSV_ROOT)/flow/dsv_slice/pdn.tcl

# placement, then one round of timing repair
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DSV_ROOT)/flow/dont_use.tcl

# scan chains stitched by location after global placement, domain first:count
export POST_GLOBAL_PLACE_TCL = $(DSV_ROOT)/flow/post_global_place.tcl
export DSV_SCAN_DOMAINS = core_clk 0:4

# spare clusters on a 24 um grid ahead of the chains, each cell at most 40 um from one
export DSV_SPARE_CELLS
export DSV_SPARE_PITCH = 24
export DSV_SPARE_REACH = 40
export DSV_SPARE_HALO = 2
export DSV_SPARE_CROSSING = 24
export DSV_SPARE_CLOCK = core_clk

# clock tree: LVT buffers and a bound on skew, since the tree builder otherwise spends skew on
# timing and the registers at the ports must stay within 30 ps of the mean arrival
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 25

# the banks' clock pins join the register tree once it is built, and timing is repaired after the
# constraints are read again against the tree
export DSV_MACRO_CLOCK_PINS = fakeram7_128x64/clk
export DSV_FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(DSV_ROOT)/flow/release_macro_clocks.tcl
export POST_CTS_TCL = $(DSV_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# hold is repaired at both corners, the fast one binding; the margin covers the few picoseconds
# that the slice loses when timed flat inside the top
export HOLD_SLACK_MARGIN = 15
# after routing, hold is repaired again on extracted wires up to this margin
export DSV_ROUTED_HOLD_MARGIN = 10

# the flow's own metrics reports are left out, since each kept stage is reported after it
export SKIP_REPORT_METRICS = 1

# routing on M2 to M6; the block's supply pins are its M6 straps
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
