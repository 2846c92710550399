DSV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(DSV_ROOT)/flow/common.mk
DSV_BUILD ?= $(DSV_ROOT)/build/dsv_top

export PLATFORM = asap7
export DESIGN_NAME = dsv_top
export DESIGN_NICKNAME = dsv_top

# synthesis is run beforehand; the flow starts from its netlist
export SYNTH_NETLIST_FILES = $(DSV_BUILD)/synth/dsv_top.v
export SDC_FILE = $(DSV_BUILD)/flow.sdc

# libraries: LVT first, slow and fast corners, the metadata SRAMs' typical view in both,
# and the slice's views from its placed layout
SLICE_VIEWS ?= $(DSV_ROOT)/build/dsv_slice/views
export ASAP7_USE_VT = $(DSV_VT)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(SLICE_VIEWS)/dsv_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(SLICE_VIEWS)/dsv_slice_fast.lib
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/dsv_slice.lef
export ADDITIONAL_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(SLICE_VIEWS)/dsv_slice_slow.lib
export LAYER_PARASITICS_FILE = $(DSV_ROOT)/flow/dsv_top/layer_rc.tcl

# floorplan: outline from flow/floorplan.py, pins from flow/pin_order.py
export FLOORPLAN_DIR = $(DSV_BUILD)/floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(DSV_ROOT)/flow/pins.tcl
export PIN_LAYERS_H = M4 M6
export PIN_LAYERS_V = M5 M7
export IO_PLACER_H = $(PIN_LAYERS_H)
export IO_PLACER_V = $(PIN_LAYERS_V)
export PRE_FLOORPLAN_TCL = $(DSV_ROOT)/flow/dont_use.tcl
# the nets that the metal ECO connects to, which synthesis keeps too, stay as synthesized with their
# drivers: the repair behind the tree had restructured the register file's write strobe (run r155)
export DSV_KEEP_NETS = u_registers.write u_registers.access_read_data[1]
export POST_FLOORPLAN_TCL = $(DSV_ROOT)/flow/scan_swap.tcl

# slices in a 2x2 array under the band, metadata SRAMs at its east end, a keep-out of 2 um around each
export MACRO_PLACEMENT_TCL = $(DSV_ROOT)/flow/dsv_top/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(DSV_ROOT)/flow/dsv_top/pdn.tcl

# placement, then one round of timing repair
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
# timing-driven placement keeps none of its own buffers and sizes: it kept 8,626 buffers, of which the
# repair behind the clock tree took out 3,409 again and 6,415 stayed to the end (run r91)
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DSV_ROOT)/flow/dont_use.tcl

# scan chains stitched by location after global placement, domain first:count; chain 4s+c runs
# through slice s chain c, and the synchronizers' flops stay off the chains
export POST_GLOBAL_PLACE_TCL = $(DSV_ROOT)/flow/post_global_place.tcl
export DSV_SCAN_DOMAINS = core_clk 0:16 apb_clk 16:1
export DSV_SCAN_EXCLUDE = *_sync.* u_*_reset_*.*
export DSV_SCAN_BLOCKS = u_slice0 u_slice1 u_slice2 u_slice3
export DSV_SCAN_BLOCK_CHAINS = 4
# the core chains share their flops once the tree is built, so that each chain runs leaf by leaf
export DSV_SCAN_POOL = 1

# spare clusters on a 24 um grid ahead of the chains, each cell at most 40 um from one
export DSV_SPARE_CELLS
export DSV_SPARE_PITCH = 24
export DSV_SPARE_REACH = 40
export DSV_SPARE_HALO = 2
# no cluster at the channels' crossing: one 27 um east of it, in the mouth of the east row channel, held
# the global route's overflow at 2,476 edges once the gates were placed firm (run r140)
export DSV_SPARE_CROSSING = 30
export DSV_SPARE_CLOCK = core_clk

# clock tree: LVT buffers and a bound on skew; the slices' clock pins stay sinks of the tree, which
# balances them by the clock tree delay of their views. A leaf drives 24 registers at most, because
# one of 46 in the band's north-east corner routed to 105 ps of slew at the slow corner (run r43)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 25 -sink_clustering_size 24

# the metadata SRAMs' clock pins join the register tree once it is built, and timing is repaired
# after the constraints are read again against the tree
export DSV_MACRO_CLOCK_PINS = fakeram_256x64/clk
# each metadata SRAM's clock pin gets a leaf buffer of its own beside the pin, driven by the net above
# the nearest register leaf. Hung on that leaf, a BUFx4 leaf with 17 flops and an SRAM reached 88 ps of
# clock slew at TT (run r89), and a BUFx12f leaf that took both SRAMs, the nearer 5 um and the other
# 30 um from it, 72.5 ps at a spare flop 30 um away on its other side (run r143), against 60 ps
export DSV_MACRO_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
export DSV_FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(DSV_ROOT)/flow/release_macro_clocks.tcl
export POST_CTS_TCL = $(DSV_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hold is repaired to 5 ps: the flow's routed hold slack and sign-off's agreed within 1 ps (runs r91),
# and 15 ps put 2,250 hold buffers in, most on input ports and scan links
export HOLD_SLACK_MARGIN = 5
# hold is repaired with the kit's delay cells, each worth about three of the smallest buffers at the
# fast corner (1,078 hold buffers in run r116, 1,059 hold cells in run r120 with half the input ports'
# count); the repairs before the tree keep the platform's bar on them
export DSV_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# setup is repaired to a margin, because the flow's repair stops at zero and left the top 0.7 ps
# (run r44). With the clock gates the mean arrival, from which the port budgets count, lies about
# 50 ps behind the ungated port registers, and margins of 30 and 25 ps left sign-off 22.3 ps (run r116).
# The kit update's wires, which take about 22 ps off the paths to the far slices, are left to the ECO
export SETUP_SLACK_MARGIN = 35
# the slack beyond the setup margin goes back to area and power once the tree is built
export DSV_RECOVER_POWER = 100
# after routing, hold and setup are repaired again on extracted wires up to these margins, the first
# round giving slack beyond the margin back to area
export DSV_ROUTED_HOLD_MARGIN = 5
export DSV_ROUTED_SETUP_MARGIN = 30
export DSV_ROUTED_RECOVER = 1
# the kit update's ECO repairs setup to this margin, to keep the top 15 ps clear of the clock after it
export DSV_ECO_SETUP_MARGIN = 25

# the flow's own metrics reports are left out, since each kept stage is reported after it
export SKIP_REPORT_METRICS = 1

# signal routing on M2 to M7, M8 and M9 for power; the slices' layout joins the top's in the GDS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export ADDITIONAL_GDS = $(DSV_BUILD)/../dsv_slice/final/dsv_slice.gds

# the repair at global routing buffered 2,568 long wires into the channels and the reroute then
# overflowed, so timing is repaired after detailed routing on extracted wires instead
export SKIP_INCREMENTAL_REPAIR = 1
