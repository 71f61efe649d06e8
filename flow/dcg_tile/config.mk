export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export TILE_FLOW = $(PROJECT_ROOT)/flow/dcg_tile

export DESIGN_NAME = dcg_tile
export DESIGN_NICKNAME = dcg_tile
export PLATFORM = asap7

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/dcg_pkg.sv \
                       $(PROJECT_ROOT)/rtl/common/dcg_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/dcg_tile/flow.sdc
export TILE_FUNC_SDC = $(PROJECT_ROOT)/constraints/dcg_tile/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833.3

# Synthesis maps at the slow corner. The first flavour gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# The stock adder map (FAx1, HAxp5) and ABC's quick pass give slow carry chains at this period.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/post_floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/post_detail_place.tcl

# CLOCK TREE
# Leaves of up to 30 registers within 40 um on BUFx6f, and no dummy loads. With BUFx12f,
# clusters of 20 and dummy loads (1.0) the tree had 231 buffers and 100 dummy inverters,
# and drew 1.27 mW at SS with placement wires, against 0.71 mW here for 10 ps more insertion.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx6f_ASAP7_75t_L \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 40 -dont_use_dummy_load
export PRE_CTS_TCL = $(TILE_FLOW)/pre_cts.tcl

# Port budgets follow the built tree, so repair waits for POST_CTS_TCL to read the SDC again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export TILE_FLOW_SDC = $(PROJECT_ROOT)/constraints/dcg_tile/flow.sdc

# Hold inside the tile reads 4 to 6 ps worse in flat timing at the top, and placement
# estimates differ a few ps from the extracted wires.
export HOLD_SLACK_MARGIN = 16

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/connect_supplies.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
