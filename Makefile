FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(CURDIR)/build/flow
NUM_CORES := 8

# The platform sets DONT_USE_CELLS with '=', so ours must come from the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

TILE_CONFIG := $(CURDIR)/flow/dcg_tile/config.mk
TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
TILE_RESULTS := $(FLOW_BUILD)/results/asap7/dcg_tile/base
TILE_LOGS := $(FLOW_BUILD)/logs/asap7/dcg_tile/base
TILE_REPORTS := $(FLOW_BUILD)/reports/asap7/dcg_tile/base

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views
.PHONY: tile-report tile-final-report tile-check tile-ci tile-spare-image hold-classes

# TILE STAGES
tile-synth:
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth

tile-floorplan:
	test -f $(TILE_RESULTS)/1_synth.odb
	$(TILE_ORFS) clean_floorplan
	$(TILE_ORFS) do-floorplan

tile-place:
	test -f $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) clean_place
	$(TILE_ORFS) do-place

tile-cts:
	test -f $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) clean_cts
	$(TILE_ORFS) do-cts
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_clock_tree.tcl RUN_LOG_NAME_STEM=report_cts \
		REPORT_DB=$(TILE_RESULTS)/4_cts.odb REPORT_DIR=$(FLOW_BUILD)/dcg_tile/cts \
		REPORT_SDC=$(CURDIR)/constraints/dcg_tile/func.sdc

# Detailed routing starts only after route_gate.py has passed the global route.
tile-route:
	test -f $(TILE_RESULTS)/4_cts.odb
	$(TILE_ORFS) clean_route
	$(TILE_ORFS) do-5_1_grt
	GATE_JSON=$(TILE_LOGS)/5_1_grt.json GATE_LOG=$(TILE_LOGS)/5_1_grt.log python3 $(CURDIR)/flow/common/route_gate.py
	$(TILE_ORFS) do-5_2_route

tile-final:
	test -f $(TILE_RESULTS)/5_2_route.odb
	$(TILE_ORFS) clean_finish
	$(TILE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds

# VIEWS FOR THE TOP
TILE_VIEWS := $(FLOW_BUILD)/views
VIEW_RUN = $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	VIEW_DB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_RESULTS)/6_final.spef \
	VIEW_SDC=$(CURDIR)/constraints/dcg_tile/views.sdc

tile-views:
	test -f $(TILE_RESULTS)/6_final.odb
	mkdir -p $(TILE_VIEWS)
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_ss VIEW_CORNER=slow VIEW_LIBRARY=dcg_tile_ss \
		VIEW_LIB=$(TILE_VIEWS)/dcg_tile_ss.lib VIEW_LEF=$(TILE_VIEWS)/dcg_tile.lef
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_ff VIEW_CORNER=fast VIEW_LIBRARY=dcg_tile_ff VIEW_EARLY=1 \
		VIEW_LIB=$(TILE_VIEWS)/dcg_tile_ff.lib
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_tt VIEW_CORNER=typical VIEW_LIBRARY=dcg_tile_tt \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' VIEW_LIB=$(TILE_VIEWS)/dcg_tile_tt.lib
	cp $(TILE_RESULTS)/6_final.v $(TILE_VIEWS)/dcg_tile.v

# TILE REPORTS AND CHECKS
tile-report:
	for mode in func flow; do \
		$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_$$mode \
			REPORT_DB=$(TILE_RESULTS)/3_place.odb REPORT_DIR=$(FLOW_BUILD)/dcg_tile/$$mode \
			REPORT_SDC=$(CURDIR)/constraints/dcg_tile/$$mode.sdc || exit 1; \
	done
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/placement_image.tcl RUN_LOG_NAME_STEM=placement_image \
		IMAGE_DB=$(TILE_RESULTS)/3_place.odb IMAGE_CSV=$(FLOW_BUILD)/dcg_tile/placed_cells.csv
	IMAGE_CSV=$(FLOW_BUILD)/dcg_tile/placed_cells.csv IMAGE_PNG=$(FLOW_BUILD)/dcg_tile/placed.png \
		klayout -zz -r $(CURDIR)/flow/common/placement_image.py

tile-final-report:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_clock_tree.tcl RUN_LOG_NAME_STEM=report_final \
		REPORT_DB=$(TILE_RESULTS)/6_final.odb REPORT_SPEF=$(TILE_RESULTS)/6_final.spef \
		REPORT_DIR=$(FLOW_BUILD)/dcg_tile/final REPORT_SDC=$(CURDIR)/constraints/dcg_tile/func.sdc
	sed -n '/Final congestion report/,/Total wirelength/p' $(TILE_LOGS)/5_1_grt.log \
		> $(FLOW_BUILD)/dcg_tile/final/congestion.txt
	IMAGE_GDS=$(TILE_RESULTS)/6_final.gds IMAGE_LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		IMAGE_PNG=$(FLOW_BUILD)/dcg_tile/routed.png klayout -zz -r $(CURDIR)/flow/common/layout_image.py

# Every mode's SDC is read against the placed tile, and the session logs are searched
# for names that match nothing, since OpenSTA only warns about those.
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift every
# gated register reads as unconstrained. Shift is searched for unmatched names only.
UNMATCHED := STA-0[0-9]+\] .*(not found|no valid objects)
UNCONSTRAINED := unconstrained endpoints|missing set_

tile-check:
	for mode in func flow shift; do \
		$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=check_$$mode \
			CHECK_DB=$(TILE_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/constraints/dcg_tile/$$mode.sdc || exit 1; \
	done
	! grep -E "$(UNMATCHED)|$(UNCONSTRAINED)" $(TILE_LOGS)/check_func.log $(TILE_LOGS)/check_flow.log
	! grep -E "$(UNMATCHED)" $(TILE_LOGS)/check_shift.log
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_DB=$(TILE_RESULTS)/3_place.odb SYNTH_STAT=$(TILE_REPORTS)/synth_stat.txt CHAINS=8

tile-ci: tile-synth tile-floorplan tile-place tile-check

# The tile with its spare islands outlined; SPARE_IMAGE_DB picks the stage.
SPARE_IMAGE_DB ?= $(TILE_RESULTS)/6_final.odb

tile-spare-image:
	mkdir -p $(FLOW_BUILD)/dcg_tile
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/spare_image.tcl RUN_LOG_NAME_STEM=spare_image \
		IMAGE_DB=$(SPARE_IMAGE_DB) IMAGE_CSV=$(FLOW_BUILD)/dcg_tile/spare_cells.csv
	IMAGE_CSV=$(FLOW_BUILD)/dcg_tile/spare_cells.csv IMAGE_PNG=$(FLOW_BUILD)/dcg_tile/spares.png \
		IMAGE_WIDTH=1600 IMAGE_HEIGHT=860 python3 $(CURDIR)/flow/common/placement_image.py

# HOLD BUFFERS BY PATH
# Each level's hold buffers on its final database, counted by the kinds of pin that
# launch and capture the paths that they pad.
hold-classes:
	CLASS_DB=$(TILE_RESULTS)/6_final.odb CLASS_PATTERN='^hold[0-9]+$$' \
		openroad -no_init -no_splash -exit $(CURDIR)/flow/common/hold_classes.tcl > $(FLOW_BUILD)/hold_classes_tile.txt
	CLASS_DB=$(TOP_RESULTS)/6_final.odb CLASS_PATTERN='^(hold[0-9]+|eco_hold_buffer_[0-9]+)$$' \
		openroad -no_init -no_splash -exit $(CURDIR)/flow/common/hold_classes.tcl > $(FLOW_BUILD)/hold_classes_top.txt
	grep "^hold class" $(FLOW_BUILD)/hold_classes_tile.txt $(FLOW_BUILD)/hold_classes_top.txt

include flow/tieke_dcg/top.mk
include flow/eco/eco.mk
include ci.mk
include signoff.mk
include scripts/scan_shift.mk
include scripts/flat_timing.mk
include scripts/power.mk
include scripts/pins.mk
include scripts/activity.mk
include scripts/views.mk
include scripts/spares.mk
include scripts/fourstate_netlist.mk
include scripts/mask.mk
include scripts/mutant_proof.mk
