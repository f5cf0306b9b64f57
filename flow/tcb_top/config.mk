# Correlator bank top on ASAP7, with the tile as a hardened block
export PLATFORM = asap7
export DESIGN_NAME = tcb_top
export DESIGN_NICKNAME = tcb_top
export TCB_ROOT := $(CURDIR)

# Sources and constraints
# The tile enters as its abstract and timing views, so its RTL is not read here.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TCB_ROOT)/rtl/top/tcb_top_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(TCB_ROOT)/rtl/top/*.sv))) \
  $(sort $(wildcard $(TCB_ROOT)/rtl/lib/*.sv))
export SDC_FILE = $(TCB_ROOT)/constraints/tcb_top_func.sdc
export TCB_SDC = $(SDC_FILE)

# Macros and the tile
MEMORY_NAMES = fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64
MEMORY_LIBS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
TILE_VIEWS = $(TCB_ROOT)/build/flow/tcb_tile/views
export ADDITIONAL_LEFS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) \
  $(TILE_VIEWS)/tcb_tile.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(TILE_VIEWS)/tcb_tile_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_VIEWS)/tcb_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_VIEWS)/tcb_tile_fast.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
export SYNTH_SCRIPT = $(TCB_ROOT)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# West column 136 um, tile array 349.7 um, east column 179 um, with 12 um
# between them; the height holds three tile rows, 21.6 um channels between them,
# and about 14 um below and above.
export DIE_AREA = 0 0 691.2 313.2
export CORE_AREA = 1.08 1.08 690.12 312.12
export FOOTPRINT_TCL = $(TCB_ROOT)/flow/tcb_top/pins.tcl
export POST_FLOORPLAN_TCL = $(TCB_ROOT)/flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TCB_ROOT)/flow/tcb_top/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(TCB_ROOT)/flow/tcb_top/pdn.tcl
export POST_PDN_TCL = $(TCB_ROOT)/flow/tcb_top/pdn_edge_windows.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = clk {4 5 6} pclk {7}
export POST_GLOBAL_PLACE_TCL = $(TCB_ROOT)/flow/common/scan_stitch.tcl

# Clock tree and repair
export PRE_CTS_TCL = $(TCB_ROOT)/flow/tcb_top/cts_pre.tcl
# The spine, the tile tree and the region feeders are placed by cts_pre.tcl, and
# the builder grows the region trees only (it gets -clk_nets from there). SLVT
# buffers, the largest first, and a repeater every 80 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -distance_between_buffers 80
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TCB_ROOT)/flow/tcb_top/cts_post.tcl
export HOLD_SLACK_MARGIN = 5

# Global route
# The tiles leave M4 to M6 partly and M7 wholly to the top; every layer below M4 is
# blocked over them, so their channels carry the low layers. The router may leave
# overflow to detailed routing, and a miss stands in the sign-off record. It is
# resistance-aware and gives the worst tenth of the nets precedence in its rounds;
# flow/tcb_top/global_route.tcl runs the step, with repair on the routed wires.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose \
  -critical_nets_percentage 10 -resistance_aware
export PRE_GLOBAL_ROUTE_TCL = $(TCB_ROOT)/flow/tcb_top/pre_global_route.tcl
export DETAILED_ROUTE_END_ITERATION = 15

# Finish
export PRE_FINAL_REPORT_TCL = $(TCB_ROOT)/flow/tcb_top/final_report.tcl
export ADDITIONAL_GDS = $(TCB_ROOT)/build/flow/tcb_tile/results/asap7/tcb_tile/base/6_final.gds
