TOP_CONFIG := $(CURDIR)/flow/tieke_dcg/config.mk
TOP_BUILD := $(CURDIR)/build/flow_top
# The sign-off layout is built on six threads, since the router's result depends on the count.
TOP_CORES := 6

# The top is built on the routed tile's views. CI starts it early on the abstract of the
# placed tile (top-views).
TOP_TILE_VIEWS ?= $(CURDIR)/build/flow/views
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) TILE_VIEW_DIR=$(abspath $(TOP_TILE_VIEWS)) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
TOP_RESULTS := $(TOP_BUILD)/results/asap7/tieke_dcg/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/tieke_dcg/base

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-eco top-eco-again top-eco-swap top-eco-aim top-final
.PHONY: top-report top-image top-spare-image top-check top-final-report top-scan-enable top-grid-study top-classes

# TILE VIEWS
# The newest database of the tile flow is abstracted, one corner a session.
TILE_VIEW_DB ?= $(firstword $(wildcard $(addprefix $(TILE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
ABSTRACT_VIEWS := $(TOP_BUILD)/tile_views

top-views:
	test -f "$(TILE_VIEW_DB)"
	rm -f $(ABSTRACT_VIEWS)/dcg_tile.lef $(ABSTRACT_VIEWS)/dcg_tile_*.lib
	for corner in slow typical fast; do \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
			WORK_HOME=$(TOP_BUILD)/tile_session NUM_CORES=$(TOP_CORES) CORNERS=$$corner \
			TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
			run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/tile_views.tcl RUN_LOG_NAME_STEM=tile_views_$$corner \
			VIEW_DB=$(TILE_VIEW_DB) VIEW_SDC=$(CURDIR)/constraints/dcg_tile/flow.sdc VIEW_DIR=$(ABSTRACT_VIEWS) || exit 1; \
	done
	test -s $(ABSTRACT_VIEWS)/dcg_tile.lef
	test -s $(ABSTRACT_VIEWS)/dcg_tile_ss.lib
	test -s $(ABSTRACT_VIEWS)/dcg_tile_tt.lib
	test -s $(ABSTRACT_VIEWS)/dcg_tile_ff.lib
	echo "$(TILE_VIEW_DB)" > $(ABSTRACT_VIEWS)/source.txt

# TOP STAGES
top-synth:
	test -s $(TOP_TILE_VIEWS)/dcg_tile_ss.lib
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

top-floorplan:
	test -f $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan

top-place:
	test -f $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place

top-cts:
	test -f $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_clock_tree.tcl RUN_LOG_NAME_STEM=report_cts \
		REPORT_DB=$(TOP_RESULTS)/4_cts.odb REPORT_DIR=$(TOP_BUILD)/tieke_dcg/cts \
		REPORT_SDC=$(CURDIR)/constraints/tieke_dcg/func.sdc

# Detailed routing starts only after route_gate.py has passed the global route. The top
# lost 27 ps of setup from global route to the routed database in runs/025, so its floor
# is +15 ps and repair after routing only has to win back that loss.
TOP_GATE_SETUP_PS := 15

top-route:
	test -f $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt
	GATE_JSON=$(TOP_LOGS)/5_1_grt.json GATE_LOG=$(TOP_LOGS)/5_1_grt.log GATE_SETUP_FLOOR_PS=$(TOP_GATE_SETUP_PS) \
		python3 $(CURDIR)/flow/common/route_gate.py
	$(TOP_ORFS) do-5_2_route

# The routed database is kept as 5_2_route_pre_eco.odb and the repaired one takes its
# place. clean_route removes both, so a new route starts the ECO afresh.
top-eco:
	test -f $(TOP_RESULTS)/5_2_route_pre_eco.odb || mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco1.odb $(TOP_LOGS)/5_2_eco_2.log
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
		ECO_INPUT=$(TOP_RESULTS)/5_2_route_pre_eco.odb ECO_OUTPUT=$(TOP_RESULTS)/5_2_route.odb
	test -f $(TOP_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory top-eco-swap
	cp $(TOP_LOGS)/5_2_eco_swap.log $(TOP_LOGS)/5_2_eco_swap_1.log
	$(MAKE) --no-print-directory top-eco-again
	$(MAKE) --no-print-directory top-eco-aim

# Routing the whole die again moves hold on the long SRAM input nets by up to 17 ps (runs/013),
# and on scan inputs by 14 ps (runs/024). Where the first round leaves hold under the base's
# aim of 10 ps, a second round repairs its routed result with a 22 ps margin. The reroute
# can also cost setup, so the second round's database is kept only if the smaller of its
# setup and hold slacks is above the first round's; otherwise the first round's stays.
ECO_HOLD_AIM_PS := 10
# The smaller of setup and hold, in ps, from the last figures of a swap log (after the
# swap, or before it where setup was met and nothing was swapped). An unread log stops make.
ECO_ROUND_SLACK = awk '/^eco swap: (before|after), setup at SS/ { s = $$7; h = $$(NF - 3) } \
	END { if (s == "") exit 1; print (s + 0 < h + 0 ? s + 0 : h + 0) }'

top-eco-again:
	if awk '/^eco: after,/ { for (i = 1; i < NF; i++) if ($$i == "FF") hold = $$(i + 1) } \
		END { exit !(hold != "" && hold + 0 < $(ECO_HOLD_AIM_PS)) }' $(TOP_LOGS)/5_2_eco.log; then \
		mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco1.odb && \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_2 ECO_HOLD_MARGIN=22 \
			ECO_INPUT=$(TOP_RESULTS)/5_2_route_eco1.odb ECO_OUTPUT=$(TOP_RESULTS)/5_2_route.odb && \
		test -f $(TOP_RESULTS)/5_2_route.odb && \
		$(MAKE) --no-print-directory top-eco-swap && \
		first=$$($(ECO_ROUND_SLACK) $(TOP_LOGS)/5_2_eco_swap_1.log) && \
		second=$$($(ECO_ROUND_SLACK) $(TOP_LOGS)/5_2_eco_swap.log) && \
		if awk "BEGIN { exit !($$second > $$first) }"; then \
			echo "eco: second round kept, worst slack $$second ps against $$first ps after the first" | tee $(TOP_LOGS)/5_2_eco_choice.log; \
		else \
			echo "eco: first round kept, worst slack $$first ps against $$second ps after the second" | tee $(TOP_LOGS)/5_2_eco_choice.log && \
			cp $(TOP_RESULTS)/5_2_route_eco1.odb $(TOP_RESULTS)/5_2_route.odb; \
		fi; \
	fi

# A threshold swap in place on the routed database after each round: where setup is
# below ECO_SWAP_BELOW_PS, to a margin of ECO_SWAP_MARGIN_PS.
ECO_SWAP_STEM ?= 5_2_eco_swap
ECO_SWAP_BELOW_PS ?= 0
ECO_SWAP_MARGIN_PS ?= 4

top-eco-swap:
	rm -f $(TOP_RESULTS)/$(ECO_SWAP_STEM).txt
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/eco_swap.tcl RUN_LOG_NAME_STEM=$(ECO_SWAP_STEM) \
		ECO_OUTPUT=$(TOP_RESULTS)/5_2_route.odb ECO_SWAPS=$(TOP_RESULTS)/$(ECO_SWAP_STEM).txt \
		ECO_SWAP_BELOW=$(ECO_SWAP_BELOW_PS) ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN_PS)
	grep -q "^eco swap: after\|^eco swap: setup met" $(TOP_LOGS)/$(ECO_SWAP_STEM).log
	ECO_OUTPUT=$(TOP_RESULTS)/5_2_route.odb ECO_SWAPS=$(TOP_RESULTS)/$(ECO_SWAP_STEM).txt \
		openroad -no_init -no_splash -exit $(CURDIR)/flow/tieke_dcg/eco_swap_apply.tcl

# Setup that the chosen round leaves under the base's aim of 10 ps is taken to 12 ps by
# threshold swaps alone, which keep every wire, so nothing is lost to a reroute.
top-eco-aim:
	test -f $(TOP_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory top-eco-swap ECO_SWAP_STEM=5_2_eco_swap_aim ECO_SWAP_BELOW_PS=10 ECO_SWAP_MARGIN_PS=12

top-final:
	test -f $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

# TOP REPORTS
TOP_REPORT_DIR := $(TOP_BUILD)/tieke_dcg

top-report:
	rm -f $(TOP_REPORT_DIR)/func/summary.txt $(TOP_REPORT_DIR)/congestion.rpt
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/report_place.tcl RUN_LOG_NAME_STEM=report_func \
		REPORT_DB=$(TOP_RESULTS)/3_place.odb REPORT_DIR=$(TOP_REPORT_DIR)/func \
		REPORT_SDC=$(CURDIR)/constraints/tieke_dcg/func.sdc
	test -s $(TOP_REPORT_DIR)/func/summary.txt
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/congestion.tcl RUN_LOG_NAME_STEM=congestion \
		CONGESTION_DB=$(TOP_RESULTS)/3_place.odb CONGESTION_DIR=$(TOP_REPORT_DIR)
	grep -q GRT-0096 $(TOP_LOGS)/congestion.log

top-image:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/placement_image.tcl RUN_LOG_NAME_STEM=image \
		IMAGE_DB=$(TOP_RESULTS)/3_place.odb IMAGE_CSV=$(TOP_REPORT_DIR)/placed_cells.csv
	IMAGE_CSV=$(TOP_REPORT_DIR)/placed_cells.csv IMAGE_PNG=$(TOP_REPORT_DIR)/placed.png \
		python3 $(CURDIR)/flow/common/placement_image.py

# The top with its spare islands outlined; TOP_SPARE_IMAGE_DB picks the stage.
TOP_SPARE_IMAGE_DB ?= $(TOP_RESULTS)/6_final.odb

top-spare-image:
	mkdir -p $(TOP_REPORT_DIR)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/spare_image.tcl RUN_LOG_NAME_STEM=spare_image \
		IMAGE_DB=$(TOP_SPARE_IMAGE_DB) IMAGE_CSV=$(TOP_REPORT_DIR)/spare_cells.csv
	IMAGE_CSV=$(TOP_REPORT_DIR)/spare_cells.csv IMAGE_PNG=$(TOP_REPORT_DIR)/spares.png \
		IMAGE_WIDTH=500 IMAGE_HEIGHT=1600 python3 $(CURDIR)/flow/common/placement_image.py

top-check:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/check_chains.tcl RUN_LOG_NAME_STEM=check_chains \
		CHECK_DB=$(TOP_RESULTS)/3_place.odb
	grep -q "^chains: pass" $(TOP_LOGS)/check_chains.log

top-final-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_clock_tree.tcl RUN_LOG_NAME_STEM=report_final \
		REPORT_DB=$(TOP_RESULTS)/6_final.odb REPORT_SPEF=$(TOP_RESULTS)/6_final.spef \
		REPORT_DIR=$(TOP_BUILD)/tieke_dcg/final REPORT_SDC=$(CURDIR)/constraints/tieke_dcg/func.sdc
	sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_LOGS)/5_1_grt.log \
		> $(TOP_BUILD)/tieke_dcg/final/congestion.txt
	IMAGE_GDS=$(TOP_RESULTS)/6_final.gds IMAGE_LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		IMAGE_PNG=$(TOP_BUILD)/tieke_dcg/routed.png klayout -zz -r $(CURDIR)/flow/common/layout_image.py

# The scan enable tree, timed as a signal in shift on the routed top
top-scan-enable:
	rm -f $(TOP_LOGS)/scan_enable.log
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/report_scan_enable.tcl RUN_LOG_NAME_STEM=scan_enable \
		REPORT_DB=$(TOP_RESULTS)/6_final.odb REPORT_SPEF=$(TOP_RESULTS)/6_final.spef \
		REPORT_SDC=$(CURDIR)/constraints/tieke_dcg/shift.sdc
	grep -q "^scan enable: pass" $(TOP_LOGS)/scan_enable.log

# The top grid's drop at the tiles for M8 and M9 pitches, on the floorplan.
STUDY_PITCHES ?= 21.6 21.6 10.8 21.6 10.8 10.8
top-grid-study:
	test -f $(TOP_RESULTS)/2_floorplan.odb
	mkdir -p $(TOP_REPORT_DIR)/grid_study
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/grid_study.tcl RUN_LOG_NAME_STEM=grid_study \
		STUDY_DB=$(TOP_RESULTS)/2_floorplan.odb STUDY_DIR=$(TOP_REPORT_DIR)/grid_study \
		STUDY_TILE_MW=13.52 STUDY_PITCHES='$(STUDY_PITCHES)'
	grep "^grid study:" $(TOP_LOGS)/grid_study.log

# Worst setup of each class of top path (DWA stages, table read-back and commands, the
# lane table path, I/Q inputs, cell codes) on the placed top, with CLASS_STAGE=grt on the
# global route of the clock-tree database, and with CLASS_STAGE=grt_repaired on that of
# the database repaired after global route (the route gate's figures).
CLASS_STAGE ?= place
CLASS_DB = $(TOP_RESULTS)/$(if $(filter grt_repaired,$(CLASS_STAGE)),5_1_grt.odb,$(if $(filter grt,$(CLASS_STAGE)),4_cts.odb,3_place.odb))

top-classes:
	rm -f $(TOP_REPORT_DIR)/classes_$(CLASS_STAGE).txt
	mkdir -p $(TOP_REPORT_DIR)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/report_classes.tcl RUN_LOG_NAME_STEM=classes_$(CLASS_STAGE) \
		REPORT_DB=$(CLASS_DB) REPORT_PARASITICS=$(if $(filter place,$(CLASS_STAGE)),placement,global_route) \
		REPORT_SDC=$(CURDIR)/constraints/tieke_dcg/func.sdc REPORT_OUT=$(TOP_REPORT_DIR)/classes_$(CLASS_STAGE).txt
	test -s $(TOP_REPORT_DIR)/classes_$(CLASS_STAGE).txt
