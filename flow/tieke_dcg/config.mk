export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export TOP_FLOW = $(PROJECT_ROOT)/flow/tieke_dcg

export DESIGN_NAME = tieke_dcg
export DESIGN_NICKNAME = tieke_dcg
export PLATFORM = asap7

# MACROS
# The tile's views come from its own placed or routed database, written one corner a session.
export TILE_VIEW_DIR ?= $(PROJECT_ROOT)/build/flow_top/tile_views
FAKERAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FAKERAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(TILE_VIEW_DIR)/dcg_tile.lef $(FAKERAM_LEF)
export ADDITIONAL_LIBS = $(TILE_VIEW_DIR)/dcg_tile_ss.lib $(FAKERAM_LIB)

# SYNTHESIS
# The tile and the SRAM come in as Liberty cells. With the tile's RTL listed too, its
# localparams reach the blackbox as parameters and elaboration stops.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/dcg_pkg.sv \
                       $(PROJECT_ROOT)/rtl/common/dcg_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/dcg_sync_2ff.sv \
                       $(PROJECT_ROOT)/rtl/common/dcg_reset_sync.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tieke_dcg/flow.sdc
export TOP_FUNC_SDC = $(PROJECT_ROOT)/constraints/tieke_dcg/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833.3
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# CORNERS
# The SRAM has a typical view only, so both corners read it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEW_DIR)/dcg_tile_ss.lib $(FAKERAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEW_DIR)/dcg_tile_ff.lib $(FAKERAM_LIB)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_detail_place.tcl

# LATER STAGES
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

# CLOCK TREE
# The builder balances the tile pins and the clock gate inputs to one arrival, without the
# tiles' own insertion. balance_tree.tcl then delays each group by what lies behind it.
# BUFx6f and no dummy loads, as in the tile: on the placement of Release 1.0 the clock
# group drew 2.61 mW at SS against 3.48 mW with BUFx12f (same balance, estimated wires).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx6f_ASAP7_75t_L -no_insertion_delay \
                  -dont_use_dummy_load
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl

# Port budgets follow the built tree, so repair waits for POST_CTS_TCL to read the SDC again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_FLOW_SDC = $(PROJECT_ROOT)/constraints/tieke_dcg/flow.sdc
# The first routed top lost 12 ps of setup from global route to extraction. A hold
# margin of 20 ps ran out of buffers (RSZ-0060) after 3,000, because every SRAM input
# needs about 50 ps of hold, so the margin stays at 12 ps.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 12

# Repair overfixes slew and capacitance, since routed nets on the scan enable tree and
# clock gate enables came out up to 11% over the limits of the placement estimate.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# GDS
# The tile's own GDS goes into the merge. The SRAM has no layout in the kit.
export TILE_GDS ?= $(PROJECT_ROOT)/build/flow/results/asap7/dcg_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
