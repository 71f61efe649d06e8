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

.PHONY: tile-synth tile-floorplan tile-place tile-report tile-check tile-ci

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
